#!/usr/bin/env python3
# ============================================================================
# view_clocks.py
# Related clocks of the pins of a Liberty view
# ============================================================================
"""Passes when every timing arc of the view relates to the clock that owns
its pin: cfg_clk for the control port's pins (cfg_*) in func and mbist, and
clk for every other pin, and for every pin in shift, where the test clock
mux puts the cfg_clk flops on clk."""

import argparse
import re
import sys

CONTROL = re.compile(r"^cfg_")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib", required=True)
    parser.add_argument("--mode", required=True, choices=["func", "mbist", "shift"])
    args = parser.parse_args()
    try:
        text = open(args.lib).read()
    except OSError as error:
        print(f"FAIL {error}")
        return 1
    pin = None
    arcs = 0
    wrong = []
    for line in text.splitlines():
        match = re.match(r'\s*pin\("([^"]+)"\)', line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'\s*related_pin\s*:\s*"([^"]+)"', line)
        if not match:
            continue
        if pin is None:
            print(f"FAIL related_pin outside a pin group in {args.lib}")
            return 1
        arcs += 1
        owner = "cfg_clk" if args.mode != "shift" and CONTROL.match(pin) else "clk"
        if match.group(1) != owner:
            wrong.append(f"{pin} relates to {match.group(1)}, not {owner}")
    if not arcs:
        print(f"FAIL no timing arc in {args.lib}")
        return 1
    for line in sorted(set(wrong)):
        print(f"FAIL {line}")
    if wrong:
        print(f"FAIL {len(wrong)} of {arcs} arcs of {args.lib} relate to the wrong clock")
        return 1
    print(f"PASS {arcs} arcs of {args.lib} relate to their pins' clocks ({args.mode})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
