#!/usr/bin/env python3
# ============================================================================
# gating.py
# Macro clock gates against the accesses of each macro
# ============================================================================

import argparse
import os
import re
import sys
from collections import namedtuple

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist as gates  # noqa: E402

# Macro order of the BIST result registers
TABLES = ["gtc", "ltc", "lht", "chooser"]
MACROS = [f"u_{table}.u_bank{bank}" for table in TABLES for bank in range(4)]

MACRO_PATH = re.compile(r"u_(gtc|ltc|lht|chooser)\.u_bank([0-3])\.g_sram\.u_sram\.u_macro\b")
PROBE_LINE = re.compile(r"GATING macro (\S+(?: \S+)?) accessed (\d+) pulses (\d+) cycles (\d+) "
                        r"stray_cycles (\d+) unknown_enables (\d+) unknown_clocks (\d+) "
                        r"shifted (\d+) shift_idle (\d+) shift_misses (\d+)")


# ----------------------------------------------------------------------------
# Cell views
# ----------------------------------------------------------------------------

def views(arguments):
    """Views that send every LVT and SLVT cell to the RVT model."""
    design = gates.read_verilog(arguments.netlist)
    if design.module != "itp":
        raise gates.Unreadable(f"netlist top is {design.module}, not itp")
    directions = gates.read_pin_directions()

    used = sorted({cell for cell, _ in design.instances.values()})
    macros = [name for name, (cell, _) in design.instances.items() if cell.startswith("fakeram")]
    if len(macros) != len(MACROS):
        raise gates.Unreadable(f"{len(macros)} SRAM macros in the netlist instead of {len(MACROS)}")

    written = 0
    with open(arguments.out, "w") as out:
        for cell in used:
            if cell.startswith("fakeram") or cell == gates.ASSIGN:
                continue
            pins = directions.get(cell)
            if pins is None:
                raise gates.Unreadable(f"no LEF view of {cell}")
            if gates.is_physical(pins):
                out.write(f"module {cell};\nendmodule\n\n")
                written += 1
                continue
            if cell.endswith("_ASAP7_75t_R"):
                continue
            written += 1
            signals = [pin for pin in pins if pin not in ("VDD", "VSS")]
            rvt = gates.VT_SUFFIX.sub("_ASAP7_75t_R", cell)
            out.write(f"module {cell} ({', '.join(signals)});\n")
            for pin in signals:
                out.write(f"  {pins[pin]} {pin};\n")
            connections = ", ".join(f".{pin}({pin})" for pin in signals)
            out.write(f"  {rvt} u_rvt ({connections});\nendmodule\n\n")
    print(f"{len(design.instances)} instances of {len(used)} cell types, {len(macros)} macros, "
          f"{written} views")
    return 0


# ----------------------------------------------------------------------------
# Planted gate
# ----------------------------------------------------------------------------

# Netlist pin and value of each planted fault
NETLIST_FAULTS = {"open": ("ENA", "1'b1"), "stopped": ("CLK", "1'b0"), "scan_low": ("SE", "1'b0")}

# The collar knows its table only by its parameters, which single out the
# LHT (32 data bits) and the chooser (128 rows).
RTL_TABLES = {"lht": "DATA_BITS == 32", "chooser": "ADDR_BITS == 7"}
RTL_FAULTS = {
    "open":     (".enable    (macro_ce),", ".enable    (PLANTED ? 1'b1 : macro_ce),"),
    "stopped":  (".clk       (clk),", ".clk       (PLANTED ? 1'b0 : clk),"),
    "scan_low": (".scan_en   (scan_en),", ".scan_en   (PLANTED ? 1'b0 : scan_en),"),
}


def replace_once(text, old, new, where):
    if text.count(old) != 1:
        raise gates.Unreadable(f"{where}: '{old}' found {text.count(old)} times instead of once")
    return text.replace(old, new)


def plant_netlist(arguments):
    """A copy of the netlist with one pin of one macro clock gate tied."""
    try:
        text = open(arguments.netlist).read()
    except OSError as error:
        raise gates.Unreadable(f"netlist: {error}")
    pin, value = NETLIST_FAULTS[arguments.fault]

    name = f"{arguments.macro}.u_macro_gate.u_icg"
    header = re.compile(r"^\s*(\w+)\s+\\" + re.escape(name) + r"\s+\(", re.M)
    found = list(header.finditer(text))
    if len(found) != 1:
        raise gates.Unreadable(f"{len(found)} instances named {name} in {arguments.netlist}")
    cell = found[0].group(1)
    if not cell.startswith("ICG"):
        raise gates.Unreadable(f"{name} is {cell}, not a clock gate")

    start = found[0].end()
    end = text.index(");", start)
    body, count = re.subn(r"\." + pin + r"\s*\([^()]*\)", f".{pin}({value})", text[start:end])
    if count != 1:
        raise gates.Unreadable(f"{name} has {count} pins {pin}")
    try:
        with open(arguments.out, "w") as out:
            out.write(text[:start] + body + text[end:])
    except OSError as error:
        raise gates.Unreadable(f"planted netlist: {error}")
    print(f"{name} ({cell}) pin {pin} tied to {value}")
    return 0


def plant_sources(arguments):
    """One collar of a copy of the sources gets a fault in its macro gate."""
    table, bank = re.fullmatch(r"u_(\w+)\.u_bank(\d)", arguments.macro).groups()
    if table not in RTL_TABLES:
        raise gates.Unreadable(f"{arguments.macro}: only the LHT and chooser collars can be told apart")
    collar_path = os.path.join(arguments.sources, "rtl", "itp_collar.sv")
    table_path = os.path.join(arguments.sources, "rtl", "itp_table.sv")
    try:
        collar = open(collar_path).read()
        table_text = open(table_path).read()
    except OSError as error:
        raise gates.Unreadable(f"sources: {error}")

    collar = replace_once(collar, "    parameter int ADDR_BITS = 8\n) (",
                          "    parameter int ADDR_BITS = 8,\n    parameter bit PLANTED   = 1'b0\n) (", collar_path)
    gate_start = collar.index("itp_clock_gate u_macro_gate (")
    gate_end = collar.index(");", gate_start)
    old, new = RTL_FAULTS[arguments.fault]
    collar = collar[:gate_start] + replace_once(collar[gate_start:gate_end], old, new, collar_path) + collar[gate_end:]
    table_text = replace_once(table_text, f"        .ADDR_BITS (ADDR_BITS)\n    ) u_bank{bank} (",
                              f"        .ADDR_BITS (ADDR_BITS),\n        .PLANTED   ({RTL_TABLES[table]})\n"
                              f"    ) u_bank{bank} (", table_path)

    with open(collar_path, "w") as out:
        out.write(collar)
    with open(table_path, "w") as out:
        out.write(table_text)
    print(f"{arguments.macro}: macro gate {arguments.fault} in {arguments.sources}")
    return 0


# ----------------------------------------------------------------------------
# Judge
# ----------------------------------------------------------------------------

Counts = namedtuple("Counts", "accessed pulses cycles stray_cycles unknown_enables unknown_clocks "
                              "shifted shift_idle shift_misses")


class Verdicts:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def report(self, ok, text):
        print(f"{'PASS' if ok else 'FAIL'} {text}")
        self.passed += ok
        self.failed += not ok


def judge(arguments):
    label = arguments.run
    try:
        lines = open(arguments.log, errors="replace").read().splitlines()
    except OSError as error:
        print(f"FAIL gating {label}: cannot read the run: {error}")
        return 2

    exit_code = None
    passes = 0
    bench_failures = []
    shift_lengths = []
    counts = {}
    problems = []
    for line in lines:
        line = line.strip()
        if match := re.fullmatch(r"EXIT (\d+)", line):
            exit_code = int(match.group(1))
        elif line == "BENCH PASS":
            passes += 1
        elif line.startswith("BENCH FAIL"):
            bench_failures.append(line)
        elif match := re.fullmatch(r"SHIFT CYCLES (\d+)", line):
            shift_lengths.append(int(match.group(1)))
        elif line.startswith("GATING"):
            match = PROBE_LINE.fullmatch(line)
            path = MACRO_PATH.search(match.group(1).replace("\\", "")) if match else None
            if not path:
                problems.append(f"unparsed line '{line}'")
                continue
            macro = f"u_{path.group(1)}.u_bank{path.group(2)}"
            if macro in counts:
                problems.append(f"{macro} reported twice")
            counts[macro] = Counts(*(int(match.group(index)) for index in range(2, 11)))

    missing = [macro for macro in MACROS if macro not in counts]
    if exit_code != 0 or problems or missing:
        reasons = [f"exit {exit_code}" if exit_code is not None else "no exit code",
                   f"{len(counts)} of {len(MACROS)} macros reported"] + problems[:3]
        print(f"FAIL gating {label}: the run did not finish ({', '.join(reasons)}, see {arguments.log})")
        return 2

    every_cycles = {count.cycles for count in counts.values()}
    if len(every_cycles) != 1 or 0 in every_cycles:
        print(f"FAIL gating {label}: clk cycles differ between the macros or are zero ({sorted(every_cycles)})")
        return 2
    cycles = every_cycles.pop()

    verdicts = Verdicts()
    if arguments.shift:
        judge_shift(verdicts, counts, cycles, shift_lengths, bench_failures)
        totals = (f"shifted {sum(count.shifted for count in counts.values())}, "
                  f"pulses {sum(count.pulses for count in counts.values())}")
    else:
        judge_function(verdicts, counts, cycles, passes, bench_failures)
        accessed_total = sum(count.accessed for count in counts.values())
        totals = (f"accessed {accessed_total}, pulses {sum(count.pulses for count in counts.values())}, "
                  f"mean share {100.0 * accessed_total / (cycles * len(counts)):.2f} %")
    print(f"SUMMARY {label}: {len(counts)} macros, {cycles} cycles, {totals}")
    print(f"{verdicts.passed} passed, {verdicts.failed} failed")
    return 1 if verdicts.failed else 0


def judge_function(verdicts, counts, cycles, passes, bench_failures):
    """Pulses against accessed cycles in a run of the locked testbench."""
    if bench_failures:
        verdicts.report(False, f"testbench: {bench_failures[0]}")
    else:
        verdicts.report(passes == 1, "testbench: BENCH PASS" if passes == 1
                        else f"testbench: {passes} BENCH PASS lines")

    for macro in MACROS:
        count = counts[macro]
        figures = (f"{macro:<17} accessed {count.accessed:6d} pulses {count.pulses:6d} cycles {cycles:6d} "
                   f"share {100.0 * count.accessed / cycles:6.2f} %")
        if count.unknown_enables or count.unknown_clocks:
            verdicts.report(False, f"{figures}: {count.unknown_enables} edges with an unknown chip enable "
                                   f"or scan_en, {count.unknown_clocks} unknown levels on the macro clock")
        elif count.shifted:
            verdicts.report(False, f"{figures}: scan_en high in {count.shifted} cycles")
        elif count.accessed == 0:
            verdicts.report(False, f"{figures}: never accessed")
        elif count.pulses > count.accessed:
            verdicts.report(False, f"{figures}: {count.pulses - count.accessed} more pulses than accessed cycles")
        elif count.pulses < count.accessed:
            verdicts.report(False, f"{figures}: {count.accessed - count.pulses} accessed cycles without a pulse")
        elif count.stray_cycles:
            verdicts.report(False, f"{figures}: {count.stray_cycles} cycles in which the pulses and the access differ")
        else:
            verdicts.report(True, figures)


def judge_shift(verdicts, counts, cycles, shift_lengths, bench_failures):
    """One pulse in every cycle of scan shift, whatever the chip enable."""
    if bench_failures:
        verdicts.report(False, f"testbench: {bench_failures[0]}")
    elif len(shift_lengths) != 1:
        verdicts.report(False, f"testbench: {len(shift_lengths)} SHIFT CYCLES lines")
    else:
        verdicts.report(shift_lengths[0] == cycles, f"testbench: {shift_lengths[0]} shift cycles, {cycles} counted")

    # Every fault of a macro is listed, the missed pulses first. A gate that
    # stays closed in shift also leaves unknown clock levels on a netlist,
    # where the chip enable is unknown until the chains have filled.
    for macro in MACROS:
        count = counts[macro]
        figures = (f"{macro:<17} shifted {count.shifted:6d} pulses {count.pulses:6d} cycles {cycles:6d} "
                   f"enable not high {count.shift_idle:6d}")
        faults = []
        if count.shift_misses:
            faults.append(f"{count.shift_misses} shift cycles without a pulse")
        if count.pulses > count.shifted:
            faults.append(f"{count.pulses - count.shifted} more pulses than shift cycles")
        if count.stray_cycles > count.shift_misses:
            faults.append(f"{count.stray_cycles - count.shift_misses} further cycles with a wrong pulse count")
        if count.unknown_clocks:
            faults.append(f"{count.unknown_clocks} unknown levels on the macro clock")
        if count.unknown_enables:
            faults.append(f"{count.unknown_enables} edges with an unknown scan_en")
        if count.shifted != cycles:
            faults.append(f"{cycles - count.shifted} cycles out of shift")
        if count.shift_idle == 0:
            faults.append("the chip enable was high in every shift cycle, so the scan input went untested")
        verdicts.report(not faults, f"{figures}: {', '.join(faults)}" if faults else figures)


def main():
    parser = argparse.ArgumentParser(description="Macro clock gate check of itp.")
    commands = parser.add_subparsers(dest="command", required=True)
    setup = commands.add_parser("views", help="LVT and SLVT cell views for a netlist run")
    setup.add_argument("--netlist", required=True)
    setup.add_argument("--out", required=True)
    case = commands.add_parser("plant", help="an open, stopped or scan-blind gate on one macro")
    case.add_argument("--macro", required=True, choices=MACROS)
    case.add_argument("--fault", required=True, choices=sorted(NETLIST_FAULTS))
    target = case.add_mutually_exclusive_group(required=True)
    target.add_argument("--netlist", help="netlist to copy, with --out")
    target.add_argument("--sources", help="copy of the sources, changed in place")
    case.add_argument("--out")
    verdict = commands.add_parser("judge", help="pulses against accesses in a run")
    verdict.add_argument("--log", required=True)
    verdict.add_argument("--run", required=True, help="name of the run in the report")
    verdict.add_argument("--shift", action="store_true", help="a run of the shift testbench")
    arguments = parser.parse_args()

    try:
        if arguments.command == "views":
            return views(arguments)
        if arguments.command == "plant" and arguments.netlist:
            if not arguments.out:
                raise gates.Unreadable("--netlist needs --out")
            return plant_netlist(arguments)
        if arguments.command == "plant":
            return plant_sources(arguments)
        return judge(arguments)
    except (gates.Unreadable, KeyError, ValueError) as error:
        print(f"FAIL gating: unreadable input: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
