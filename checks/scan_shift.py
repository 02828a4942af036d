#!/usr/bin/env python3
# ============================================================================
# scan_shift.py
# Scan shift simulation of every chain
# ============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist as gates  # noqa: E402

CHAIN_COUNT = 16
PAD_BITS    = 64


def read_chains(path):
    chains = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise gates.Unreadable(f"chain file: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
            raise gates.Unreadable(f"{path}:{number}: unparsed line '{line}'")
        chain, position = int(fields[0]), int(fields[1])
        name = re.sub(r"\\(.)", r"\1", fields[2])
        members = chains.setdefault(chain, [])
        if position != len(members):
            raise gates.Unreadable(f"{path}:{number}: chain {chain} position {position} out of order")
        members.append(name)
    if sorted(chains) != list(range(CHAIN_COUNT)):
        raise gates.Unreadable(f"{path}: chains {sorted(chains)} instead of 0 to {CHAIN_COUNT - 1}")
    return chains


# ----------------------------------------------------------------------------
# Prepare
# ----------------------------------------------------------------------------

def prepare(arguments):
    chains = read_chains(arguments.chains)
    design = gates.read_verilog(arguments.netlist)
    directions = gates.read_pin_directions()
    if design.module != "itp":
        raise gates.Unreadable(f"netlist top is {design.module}, not itp")

    # Every listed member must be a scan flop of the netlist
    for chain, members in chains.items():
        for name in members:
            cell = design.instances.get(name, (None,))[0]
            if cell is None or not gates.base_name(cell).startswith("SDFH"):
                raise gates.Unreadable(f"chain {chain} member {name} is {cell or 'missing'} in the netlist")

    # Views of the L and SL cells call the RVT model, and physical cells are empty
    os.makedirs(arguments.out, exist_ok=True)
    used = sorted({cell for cell, _ in design.instances.values()})
    with open(os.path.join(arguments.out, "cell_views.v"), "w") as views:
        for cell in used:
            pins = directions.get(cell)
            if pins is None:
                if cell.startswith("fakeram") or cell == gates.ASSIGN:
                    continue
                raise gates.Unreadable(f"no LEF view of {cell}")
            if gates.is_physical(pins):
                views.write(f"module {cell};\nendmodule\n\n")
                continue
            if cell.startswith("fakeram") or cell.endswith("_ASAP7_75t_R"):
                continue
            signals = [pin for pin in pins if pin not in ("VDD", "VSS")]
            rvt = gates.VT_SUFFIX.sub("_ASAP7_75t_R", cell)
            views.write(f"module {cell} ({', '.join(signals)});\n")
            for pin in signals:
                views.write(f"  {pins[pin]} {pin};\n")
            connections = ", ".join(f".{pin}({pin})" for pin in signals)
            views.write(f"  {rvt} u_rvt ({connections});\nendmodule\n\n")

    # Every chain stage drives QN, so an odd chain inverts
    longest = max(len(members) for members in chains.values())
    with open(os.path.join(arguments.out, "chains.svh"), "w") as header:
        header.write(f"localparam int CHAIN_COUNT = {CHAIN_COUNT};\n")
        header.write(f"localparam int SHIFT_BITS  = {longest + PAD_BITS};\n")
        header.write(f"localparam int CYCLES      = {2 * longest + PAD_BITS};\n")
    with open(os.path.join(arguments.out, "chains.txt"), "w") as table:
        for chain in range(CHAIN_COUNT):
            table.write(f"{chain} {len(chains[chain])} {len(chains[chain]) % 2}\n")
    print(f"{len(chains)} chains of {min(len(m) for m in chains.values())} to {longest} flops, "
          f"{len(used)} cell types")
    return 0


# ----------------------------------------------------------------------------
# Judge
# ----------------------------------------------------------------------------

def measure(sent, seen, limit):
    """Delay and inversion at which the output repeats the input exactly."""
    for delay in range(1, limit + 1):
        for invert in (0, 1):
            window = range(delay - 1, delay - 1 + len(sent))
            if all(index < len(seen) and seen[index] == str(int(sent[index - delay + 1]) ^ invert)
                   for index in window):
                return delay, invert
    return None


def judge(arguments):
    expected = {}
    try:
        for line in open(arguments.table):
            chain, length, invert = (int(word) for word in line.split())
            expected[chain] = (length, invert)
        log = open(arguments.log).read().splitlines()
    except (OSError, ValueError) as error:
        print(f"FAIL scan shift: cannot read the run: {error}")
        return 2

    sent = {}
    seen = {}
    done = False
    exit_code = None
    for line in log:
        match = re.match(r"^SCAN_(IN|OUT) (\d+) ([01xz]+)$", line.strip())
        if match:
            (sent if match.group(1) == "IN" else seen)[int(match.group(2))] = match.group(3)
        elif line.strip() == "SCAN DONE":
            done = True
        elif re.fullmatch(r"EXIT \d+", line.strip()):
            exit_code = int(line.split()[1])
    if exit_code != 0 or not done or sorted(sent) != sorted(expected) or sorted(seen) != sorted(expected):
        print(f"FAIL scan shift: the simulation did not finish with {len(expected)} chains "
              f"(exit {exit_code}, see {arguments.log})")
        return 2

    failed = 0
    for chain, (length, invert) in sorted(expected.items()):
        bits_in, bits_out = sent[chain], seen[chain]
        window = range(length - 1, length - 1 + len(bits_in))
        wrong = [index for index in window
                 if index >= len(bits_out) or bits_out[index] != str(int(bits_in[index - length + 1]) ^ invert)]
        unknown = sum(1 for index in window if index < len(bits_out) and bits_out[index] in "xz")
        if not wrong:
            print(f"PASS chain {chain}: {len(bits_in)} bits out after {length} cycles, "
                  f"{'inverted' if invert else 'true'}")
            continue
        failed += 1
        limit = len(bits_out) - len(bits_in) + 1
        found = measure(bits_in, bits_out, limit)
        if found:
            seen_as = f"the output repeats the input after {found[0]} cycles, {'inverted' if found[1] else 'true'}"
        elif unknown == len(bits_in):
            seen_as = "the output stays unknown"
        else:
            seen_as = f"the output repeats the input at no delay from 1 to {limit} cycles"
        print(f"FAIL chain {chain}: {len(wrong)} of {len(bits_in)} bits wrong ({unknown} unknown), "
              f"first at cycle {wrong[0]}; chain file gives {length} flops, "
              f"{'inverted' if invert else 'true'}; {seen_as}")
    print(f"{len(expected) - failed} passed, {failed} failed")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of the itp chains.")
    commands = parser.add_subparsers(dest="command", required=True)
    setup = commands.add_parser("prepare", help="chain table and cell views for the run")
    setup.add_argument("--netlist", required=True)
    setup.add_argument("--chains", required=True)
    setup.add_argument("--out", required=True)
    verdict = commands.add_parser("judge", help="compare the run with the chain table")
    verdict.add_argument("--table", required=True)
    verdict.add_argument("--log", required=True)
    arguments = parser.parse_args()

    try:
        return prepare(arguments) if arguments.command == "prepare" else judge(arguments)
    except (gates.Unreadable, KeyError, ValueError, IndexError) as error:
        print(f"FAIL scan shift: unreadable input: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
