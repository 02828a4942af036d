#!/usr/bin/env python3
# ============================================================================
# slvt_share.py
# Share of SLVT cells in a netlist or DEF
# ============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist as gates  # noqa: E402

LIMIT_PCT = 35.0
VT_NAMES  = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def masters_of_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise gates.Unreadable(f"DEF: {error}")
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise gates.Unreadable(f"{path}: no COMPONENTS section")
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(2), re.M)
    if len(masters) != int(section.group(1)):
        raise gates.Unreadable(f"{path}: {len(masters)} components read, {section.group(1)} declared")
    return masters


def main():
    parser = argparse.ArgumentParser(description="Hold the SLVT share of a layout to its limit.")
    parser.add_argument("--design", required=True, help="gate netlist (.v) or DEF (.def)")
    parser.add_argument("--limit-pct", type=float, default=LIMIT_PCT)
    arguments = parser.parse_args()

    try:
        if arguments.design.endswith(".def"):
            masters = masters_of_def(arguments.design)
        else:
            masters = [cell for cell, _ in gates.read_verilog(arguments.design).instances.values()]
        directions = gates.read_pin_directions()
    except gates.Unreadable as error:
        print(f"FAIL unreadable: {error}")
        return 2

    # Fillers, taps and decaps have supply pins only and are left out
    counts = {vt: 0 for vt in VT_NAMES}
    physical = 0
    macros = 0
    strange = set()
    for master in masters:
        if master == gates.ASSIGN:
            continue
        if master.startswith("fakeram"):
            macros += 1
            continue
        if master not in directions:
            strange.add(master)
            continue
        if gates.is_physical(directions[master]):
            physical += 1
            continue
        match = gates.VT_SUFFIX.search(master)
        if not match:
            strange.add(master)
            continue
        counts[match.group(1)] += 1
    if strange:
        print(f"FAIL unreadable: {len(strange)} cell types of no known Vt, first {sorted(strange)[0]}")
        return 2

    total = sum(counts.values())
    if total == 0:
        print("FAIL unreadable: no logic cells read")
        return 2
    share = 100.0 * counts["SL"] / total
    shares = ", ".join(f"{VT_NAMES[vt]} {counts[vt]}" for vt in VT_NAMES)
    ok = share <= arguments.limit_pct
    print(f"{'PASS' if ok else 'FAIL'} SLVT share: {counts['SL']} of {total} cells, {share:.2f}% "
          f"(limit {arguments.limit_pct:g}%); {shares}; left out {physical} physical cells and {macros} macros")
    print(f"{int(ok)} passed, {int(not ok)} failed")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
