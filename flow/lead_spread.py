#!/usr/bin/env python3
# ============================================================================
# lead_spread.py
# SRAM leads of the router against sign-off
# ============================================================================
"""Reads the lead trim report of a layout (the router's leads after the
trim) and the clock figures report of its sign-off inputs, and prints for
each macro the FF lead by which the router exceeds sign-off and the SS lead
by which sign-off exceeds the router, with the worst of each. These are the
directions in which a lead moves toward the window's bounds."""

import argparse
import sys


def router_leads(path):
    leads = {}
    for line in open(path):
        words = line.split()
        if len(words) >= 5 and words[0].endswith(".u_macro"):
            leads[words[0]] = (float(words[3]), float(words[4]))
    return leads


def signoff_leads(path):
    leads = {}
    for line in open(path):
        words = line.split()
        if len(words) == 5 and words[0].endswith(".u_macro"):
            leads[words[0]] = (float(words[3]), float(words[1]))
    return leads


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--trim", required=True, help="sram_lead_trim.txt of the layout")
    parser.add_argument("--figures", required=True, help="clock_figures.txt of its sign-off inputs")
    parser.add_argument("--name", default="layout")
    args = parser.parse_args()
    router = router_leads(args.trim)
    signoff = signoff_leads(args.figures)
    if len(router) != 16 or set(router) != set(signoff):
        print(f"FAIL {len(router)} macros in {args.trim}, {len(signoff)} in {args.figures}, 16 of each expected")
        return 1
    print(f"{'macro':44s} {'router_ff':>9s} {'signoff_ff':>10s} {'router_ss':>9s} {'signoff_ss':>10s}")
    for name in sorted(router):
        print(f"{name:44s} {router[name][0]:9.1f} {signoff[name][0]:10.1f} {router[name][1]:9.1f} {signoff[name][1]:10.1f}")
    ff = [router[name][0] - signoff[name][0] for name in router]
    ss = [signoff[name][1] - router[name][1] for name in router]
    print(f"{args.name}: FF router minus sign-off {min(ff):+.1f} to {max(ff):+.1f} ps, "
          f"SS sign-off minus router {min(ss):+.1f} to {max(ss):+.1f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
