#!/usr/bin/env python3
# ============================================================================
# scan_description.py
# STIL scan structures of the routed netlist
# ============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "checks"))
import netlist as gates  # noqa: E402

SCAN_FLOP = "SDFH"
PASSING = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTING = re.compile(r"^(INV|CKINV)")


class ChainError(Exception):
    pass


def read_chains(path):
    chains = {}
    for number, line in enumerate(open(path).read().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
            raise ChainError(f"{path}:{number}: unparsed line '{line}'")
        members = chains.setdefault(int(fields[0]), [])
        if int(fields[1]) != len(members):
            raise ChainError(f"{path}:{number}: position {fields[1]} out of order")
        members.append(re.sub(r"\\(.)", r"\1", fields[2]))
    return chains


def next_stop(design, net, chain):
    """The one scan input or scan_out port that a net reaches through
    buffers and inverters, with the number of inverters passed."""
    stops = []
    queue = [(net, 0)]
    seen = {net}
    while queue:
        current, inverted = queue.pop()
        for instance, pin in design.loads.get(current, []):
            if instance == "PORT":
                if pin.startswith("scan_out["):
                    stops.append((pin, inverted))
                continue
            cell, pins = design.instances[instance]
            if cell == gates.ASSIGN:
                output, count = pins["Y"], inverted
            elif pin == "SI" and gates.base_name(cell).startswith(SCAN_FLOP):
                stops.append((instance, inverted))
                continue
            elif pin == "A" and PASSING.match(cell):
                output, count = pins.get("Y"), inverted + (1 if INVERTING.match(cell) else 0)
            else:
                continue
            if output is not None and output not in seen:
                seen.add(output)
                queue.append((output, count))
    if len(stops) != 1:
        names = ", ".join(stop for stop, _ in stops[:3]) or "nothing"
        raise ChainError(f"chain {chain}: net {net} reaches {names}")
    return stops[0]


def trace(design, chain, members):
    """Inversions before each flop and before scan_out, checked against the
    order of the chain file."""
    gaps = []
    net = f"scan_in[{chain}]"
    for position, name in enumerate(members):
        stop, inverted = next_stop(design, net, chain)
        if stop != name:
            raise ChainError(f"chain {chain} position {position}: netlist reaches {stop}, chain file gives {name}")
        gaps.append(inverted)
        net = design.instances[name][1].get("QN")
        if net is None:
            raise ChainError(f"chain {chain}: QN of {name} is unconnected")
    stop, inverted = next_stop(design, net, chain)
    if stop != f"scan_out[{chain}]":
        raise ChainError(f"chain {chain} ends at {stop}")
    gaps.append(inverted)
    return gaps


def quoted(name):
    return '"' + name.replace('"', '\\"') + '"'


def main():
    parser = argparse.ArgumentParser(description="Write the scan chains of the routed netlist as STIL.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--shift-period-ns", default="10")
    arguments = parser.parse_args()

    try:
        chains = read_chains(arguments.chains)
        design = gates.load(arguments.netlist)
        if sorted(chains) != list(range(len(chains))):
            raise ChainError(f"chains {sorted(chains)} are not numbered from 0")
        traced = {chain: trace(design, chain, members) for chain, members in sorted(chains.items())}
    except (gates.Unreadable, ChainError, OSError, KeyError) as error:
        print(f"scan_description: {error}", file=sys.stderr)
        return 1

    # Each stage leaves through QN, which inverts, so the parity of a chain is
    # its length plus the inverters on the way.
    summary = []
    for chain, members in sorted(chains.items()):
        gaps = traced[chain]
        inverters = sum(gaps)
        parity = (len(members) + inverters) % 2
        summary.append((chain, len(members), inverters, parity))

    lines = [
        "STIL 1.0;",
        "",
        "// " + "=" * 76,
        f"// {os.path.basename(arguments.out)}",
        "// Scan chains of the routed itp netlist",
        "// " + "=" * 76,
        "",
        "// Shift with test_mode = 1 and scan_en = 1, one bit per rising clk edge at a",
        f"// {arguments.shift_period_ns} ns period. ScanCells runs from scan_in to scan_out, and a '!'",
        "// marks an inversion between two cells or before scan_out. Inversion 1 means",
        "// scan_out gives the complement of the bit that entered at scan_in.",
        "//",
        "// Chain  scan_in       scan_out       Length  Inverters  Inversion",
    ]
    for chain, length, inverters, parity in summary:
        lines.append(f"// {chain:5d}  {f'scan_in[{chain}]':12s}  {f'scan_out[{chain}]':13s}  "
                     f"{length:6d}  {inverters:9d}  {parity:9d}")
    lengths = [length for _, length, _, _ in summary]
    lines += [
        f"// Total  {sum(lengths)} flops, spread {100.0 * (max(lengths) - min(lengths)) / max(lengths):.2f}%",
        "",
        "Signals {",
        '  "clk" In;',
        '  "test_mode" In;',
        '  "scan_en" In;',
    ]
    lines += [f'  "scan_in[{chain}]" In;' for chain in sorted(chains)]
    lines += [f'  "scan_out[{chain}]" Out;' for chain in sorted(chains)]
    lines += ["}", "", "ScanStructures {"]
    for chain, length, _, parity in summary:
        gaps = traced[chain]
        cells = ["!"] if gaps[0] % 2 else []
        for position, name in enumerate(chains[chain]):
            cells.append(quoted(name) + (" !" if (1 + gaps[position + 1]) % 2 else ""))
        lines += [
            f'  ScanChain "chain{chain}" {{',
            f"    ScanLength {length};",
            f'    ScanIn "scan_in[{chain}]";',
            f'    ScanOut "scan_out[{chain}]";',
            f"    ScanInversion {parity};",
            '    ScanMasterClock "clk";',
            '    ScanEnable "scan_en";',
            "    ScanCells",
        ]
        lines += [f"      {cell}" for cell in cells]
        lines += ["    ;", "  }"]
    lines.append("}")

    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    inverting = sum(parity for _, _, _, parity in summary)
    print(f"{arguments.out}: {len(chains)} chains of {min(lengths)} to {max(lengths)} flops, "
          f"{inverting} inverting, traced in {arguments.netlist}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
