#!/usr/bin/env python3
# ==============================================================================
# ir_bound.py
# Bound on the static IR drop at a higher clock, from sign-off runs
# ==============================================================================
"""Scale the static IR drop of sign-off runs by a frequency ratio.

The sign-off IR check takes the macro powers of the specification, which
are given at 900 MHz. A bound on the drop at 1.0 GHz follows from taking
every current as growing with frequency, leakage and macro currents too:
the drop then grows by the same ratio. The result is an estimate written
beside the runs, not a run.
"""

import argparse
import json
import sys
from fractions import Fraction


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="WORKLOAD=report.json of a sign-off run with the ir check")
    parser.add_argument("--scale", required=True, help="frequency ratio, such as 1000/900")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    scale = Fraction(args.scale)
    if scale < 1:
        print(f"ir_bound: a scale under 1 ({args.scale}) gives no bound", file=sys.stderr)
        return 1
    lines = [f"Static IR drop scaled by {args.scale} (every current taken to grow with frequency).",
             "An estimate from the runs named, not a run.",
             f"{'workload':<10} {'run':<44} {'drop %':>8} {'drop mV':>8} {'bound %':>8} {'bound mV':>9}"]
    for item in args.runs:
        workload, path = item.split("=", 1)
        with open(path) as handle:
            report = json.load(handle)
        figures = report.get("figures", {})
        if "ir_drop_pct" not in figures or "ir_drop_mv" not in figures:
            print(f"ir_bound: {path} has no IR drop figures", file=sys.stderr)
            return 1
        status = report.get("checks", {}).get("ir", {}).get("status")
        if status != "pass":
            print(f"ir_bound: the ir check of {path} did not pass ({status})", file=sys.stderr)
            return 1
        pct = figures["ir_drop_pct"]
        mv = figures["ir_drop_mv"]
        lines.append(f"{workload:<10} {path:<44} {pct:>8.3f} {mv:>8.2f} "
                     f"{float(pct * scale):>8.3f} {float(mv * scale):>9.2f}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
