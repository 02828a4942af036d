#!/usr/bin/env python3
# ============================================================================
# chain_ends.py
# Scan chain ends against the cfg_clk flops
# ============================================================================
"""check: passes when no scan chain of the chain file starts or ends on a
flop that cfg_clk clocks in the netlist. The cfg_clk flops are found from
the cfg_clk port forward through buffers, inverters, the test clock mux and
the clock input of clock gates.

plant: writes a copy of the chain file in which one chain's head changes
places with a named flop, for the failure case."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist as gates  # noqa: E402

PASSING = re.compile(r"^(BUF|INV|HB|AO22)")
FLOP = re.compile(r"^(SDFH|DFF)")


def cfg_clk_flops(netlist):
    flops = set()
    front = ["cfg_clk"]
    seen = set()
    while front:
        net = front.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in netlist.loads.get(net, []):
            if name == "PORT":
                continue
            cell, pins = netlist.instances[name]
            if FLOP.match(cell):
                if pin == "CLK":
                    flops.add(name)
            elif PASSING.match(cell) or cell == gates.ASSIGN or (cell.startswith("ICG") and pin == "CLK"):
                front += [out for out_pin, out in pins.items()
                          if (name, out_pin) in netlist.drivers.get(out, [])]
    return flops


def read_chains(path):
    chains = {}
    for number, line in enumerate(open(path).read().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
            raise gates.Unreadable(f"{path}:{number}: unparsed line '{line}'")
        chains.setdefault(int(fields[0]), []).append((int(fields[1]), re.sub(r"\\(.)", r"\1", fields[2])))
    if not chains:
        raise gates.Unreadable(f"{path}: no chains")
    return {chain: [name for _, name in sorted(flops)] for chain, flops in chains.items()}


def check(args):
    netlist = gates.load(args.netlist)
    flops = cfg_clk_flops(netlist)
    if not flops:
        print(f"FAIL no flop clocked by cfg_clk in {args.netlist}")
        return 1
    chains = read_chains(args.chains)
    failures = 0
    for chain in sorted(chains):
        order = chains[chain]
        for end, name in (("head", order[0]), ("tail", order[-1])):
            if name not in netlist.instances:
                print(f"FAIL chain {chain} {end} {name} is not in {args.netlist}")
                failures += 1
            elif name in flops:
                print(f"FAIL chain {chain} {end} {name} is clocked by cfg_clk")
                failures += 1
    if failures:
        print(f"FAIL {failures} chain ends on cfg_clk flops or unknown cells, of {2 * len(chains)}")
        return 1
    print(f"PASS {len(chains)} chains: no head or tail among the {len(flops)} cfg_clk flops")
    return 0


def plant(args):
    lines = open(args.chains).read().splitlines()
    rows = [line.split("\t") for line in lines]
    head = next((row for row in rows if row[0] == str(args.chain) and row[1] == "0"), None)
    other = next((row for row in rows if re.sub(r"\\(.)", r"\1", row[2]) == args.flop), None)
    if head is None or other is None:
        print(f"FAIL chain {args.chain} or flop {args.flop} is not in {args.chains}")
        return 1
    head[2], other[2] = other[2], head[2]
    with open(args.out, "w") as handle:
        handle.write("".join("\t".join(row) + "\n" for row in rows))
    print(f"planted {args.flop} at the head of chain {args.chain} in {args.out}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    one = commands.add_parser("check")
    one.add_argument("--netlist", required=True)
    one.add_argument("--chains", required=True)
    two = commands.add_parser("plant")
    two.add_argument("--chains", required=True)
    two.add_argument("--chain", type=int, required=True)
    two.add_argument("--flop", required=True)
    two.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        return check(args) if args.command == "check" else plant(args)
    except (gates.Unreadable, OSError) as error:
        print(f"FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
