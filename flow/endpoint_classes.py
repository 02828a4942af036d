#!/usr/bin/env python3
# ==============================================================================
# endpoint_classes.py
# Failing endpoints of the endpoint lists, sorted by class
# ==============================================================================
"""Sort the failing endpoints of flow/endpoints.tcl by class.

Port paths go by interface, SRAM paths by macro pin, and register paths by
the unit of their endpoint. Each list is one mode at one corner; the table
gives the count and the worst slack of each class in each list.
"""

import argparse
import csv
import re
import sys

INTERFACES = [
    ("lookup port (north)", re.compile(r"^lu_")),
    ("redirect port (south)", re.compile(r"^redir_")),
    ("retire port (south)", re.compile(r"^rt_")),
    ("control port (west)", re.compile(r"^cfg_")),
    ("test and BIST ports (west)", re.compile(r"^(scan_|test_mode|mbist_)")),
]


def interface(name):
    for label, pattern in INTERFACES:
        if pattern.match(name):
            return label
    return None


def unit(name):
    match = re.match(r"^(u_[a-z0-9_]+)\.", name)
    return match.group(1) if match else None


def classify(start, end):
    """Class of one endpoint from its startpoint and endpoint names."""
    if "/" not in end:
        label = interface(end)
        if label is None:
            raise ValueError(f"output port of no interface: {end}")
        return f"output, {label}"
    if "/" not in start:
        label = interface(start)
        if label is None:
            raise ValueError(f"input port of no interface: {start}")
        return f"input, {label}"
    pin = end.split("/")[-1]
    if "u_macro/" in end:
        kind = "address" if pin.startswith("addr_in") else "write enable" if pin.startswith("we_in") else "data"
        return f"SRAM {kind}, {unit(end)}"
    if "u_macro/" in start:
        return f"SRAM read data into {unit(end) or 'top'}"
    if pin == "ENA":
        return f"clock gate enable, from {unit(start) or 'top'}"
    owner = unit(end)
    if owner is None:
        raise ValueError(f"register endpoint of no unit: {end}")
    return f"register, {owner}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lists", nargs="+", help="LABEL=FILE, one list a mode and corner")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    table = {}
    labels = []
    for item in args.lists:
        label, path = item.split("=", 1)
        labels.append(label)
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
        for row in rows:
            slack = float(row["slack_ps"])
            if slack >= 0:
                raise ValueError(f"{path}: endpoint with slack {slack} in a failing list")
            key = classify(row["startpoint"], row["endpoint"])
            count, worst = table.setdefault(key, {}).get(label, (0, 0.0))
            table[key][label] = (count + 1, min(worst, slack))

    width = max([len(key) for key in table] + [5])
    lines = [f"{'class':<{width}}" + "".join(f"  {label:>22}" for label in labels)]
    totals = {label: [0, 0.0] for label in labels}
    for key in sorted(table, key=lambda k: min(v[1] for v in table[k].values())):
        cells = []
        for label in labels:
            count, worst = table[key].get(label, (0, 0.0))
            cells.append(f"{count:>8} {worst:>8.1f} ps" if count else f"{'-':>22}")
            if count:
                totals[label][0] += count
                totals[label][1] = min(totals[label][1], worst)
        lines.append(f"{key:<{width}}" + "".join(f"  {c:>22}" for c in cells))
    lines.append(f"{'all':<{width}}" + "".join(
        f"  {totals[l][0]:>8} {totals[l][1]:>8.1f} ps" for l in labels))
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
