#!/usr/bin/env python3
# ============================================================================
# bist_description.py
# Memory BIST description for the top's test program
# ============================================================================

import argparse
import re
import sys

# Register index n of each table's banks and the rows that the run visits
TABLES = [
    ("GTC", "u_gtc", 0, 256),
    ("LTC", "u_ltc", 4, 256),
    ("LHT", "u_lht", 8, 256),
    ("Chooser", "u_chooser", 12, 128),
]
BANKS = 4
MACRO_PATH = "{unit}.u_bank{bank}.g_sram.u_sram.u_macro"
CYCLE_LIMIT = 8000

ALGORITHM = "up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)"

REGISTERS = [
    ("0x004", "BIST_CONTROL", "WO", "[0] start: write 1 in MBIST mode while not busy"),
    ("0x005", "BIST_STATUS", "RO", "[0] busy, [1] done, [2] fail, [31:16] fail of macro 0 to 15"),
    ("0x006", "BIST_CYCLES", "RO", "cycles from the start write to done of the last run"),
    ("0x010+n", "BIST_RESULT_n", "RO", "[8] fail, [7:0] first failing row of macro n"),
]


def read_macros(path):
    """Master of every macro instance in the netlist, by instance name."""
    macros = {}
    pattern = re.compile(r"^\s*(fakeram\w+)\s+\\?(\S+)\s*\(", re.M)
    for match in pattern.finditer(open(path).read()):
        macros[match.group(2)] = match.group(1)
    return macros


def read_cycles(path):
    lines = [line.strip() for line in open(path) if not line.startswith("- ")]
    if not lines or lines[-1] != "BENCH PASS" or "BENCH FAIL" in lines:
        raise ValueError(f"{path} does not end in BENCH PASS")
    figures = {}
    for line in lines:
        match = re.fullmatch(r"FIGURE (mbist_cycles|bist_cycles_register) (\d+)", line)
        if match:
            figures.setdefault(match.group(1), int(match.group(2)))
    if "mbist_cycles" not in figures:
        raise ValueError(f"{path} has no mbist_cycles figure")
    return figures["mbist_cycles"], figures.get("bist_cycles_register")


def main():
    parser = argparse.ArgumentParser(description="Write the memory BIST description of itp.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--bench-log", required=True, help="log of the testbench run 'mbist'")
    parser.add_argument("--period-ns", type=float, default=1.111)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        macros = read_macros(arguments.netlist)
        cycles, register_cycles = read_cycles(arguments.bench_log)
    except (OSError, ValueError) as error:
        print(f"bist_description: {error}", file=sys.stderr)
        return 1

    rows = []
    for table, unit, first, depth in TABLES:
        for bank in range(BANKS):
            instance = MACRO_PATH.format(unit=unit, bank=bank)
            if instance not in macros:
                print(f"bist_description: {instance} is not in {arguments.netlist}", file=sys.stderr)
                return 1
            rows.append((first + bank, table, bank, instance, macros[instance], depth))
    if len(macros) != len(rows):
        extra = sorted(set(macros) - {row[3] for row in rows})
        print(f"bist_description: macros outside the BIST map: {', '.join(extra[:3])}", file=sys.stderr)
        return 1

    rule = "=" * 78
    lines = [
        rule,
        "itp memory BIST",
        rule,
        "",
        "1 Run",
        "",
        "The BIST runs March C- on solid backgrounds (all zeros, then all ones) on all",
        "16 macros at once, at the full clk rate. Each read compares the whole word.",
        "The elements below run over the rows in the order given.",
        "",
        f"    {ALGORITHM}",
        "",
        "The 128-row chooser macros visit rows 0 to 127 and idle while the others",
        "visit rows 128 to 255. A macro's fail flag is set on its first mismatch,",
        "which also records the row. Results stay until the next start or reset.",
        "",
        "2 Sequence",
        "",
        "The steps below run the BIST from the control port (cfg_clk domain).",
        "",
        "    1. Hold rst_n low, set mbist_mode = 1 and test_mode = 0, release rst_n.",
        "    2. Write 0x00000001 to BIST_CONTROL (0x004).",
        "    3. Wait for mbist_done = 1, or poll BIST_STATUS (0x005) until done is set.",
        "    4. Read mbist_fail, or BIST_STATUS [2] and [31:16] for the failing macros.",
        "    5. Read BIST_RESULT_n (0x010 + n) for the first failing row of macro n.",
        "    6. Leave MBIST mode through a reset, which clears the tables again.",
        "",
        "3 Registers",
        "",
        "The BIST registers of the control port are listed below. Addresses are word",
        "addresses.",
        "",
        f"    {'Address':9s} {'Name':15s} {'Access':7s} Fields",
    ]
    lines += [f"    {address:9s} {name:15s} {access:7s} {fields}" for address, name, access, fields in REGISTERS]
    lines += [
        "",
        "4 Macros",
        "",
        "The macros and their register index n are listed below, as instantiated in",
        "the routed netlist.",
        "",
        f"    {'n':>2s}  {'Table':8s} {'Bank':4s}  {'Rows':>4s}  {'Master':16s} Instance",
    ]
    lines += [f"    {n:2d}  {table:8s} {bank:4d}  {depth:4d}  {master:16s} {instance}"
              for n, table, bank, instance, master, depth in rows]
    lines += [
        "",
        "5 Run length",
        "",
        f"The testbench measured {cycles:,} clk cycles from the start write to",
        f"mbist_done, {cycles * arguments.period_ns / 1000:.2f} us at {arguments.period_ns} ns. The limit is "
        f"{CYCLE_LIMIT:,} cycles.",
    ]
    # Benches that read BIST_CYCLES give the run from the start write's
    # access on the clk side, without the request's crossing.
    if register_cycles is not None:
        lines[-2:] = [
            f"BIST_CYCLES reads {register_cycles:,} clk cycles from the start write to done,",
            f"{register_cycles * arguments.period_ns / 1000:.2f} us at {arguments.period_ns} ns. The testbench saw "
            f"mbist_done {cycles:,} cycles after it raised the start request. The limit is {CYCLE_LIMIT:,} cycles.",
        ]

    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{arguments.out}: {len(rows)} macros, {cycles} cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
