#!/usr/bin/env python3
# ============================================================================
# clock_figures.py
# Port register skew and SRAM clock lead at every corner
# ============================================================================

import argparse
import concurrent.futures
import os
import subprocess
import sys

CORNERS = ("SS", "TT", "FF")
PORT_LIMIT_PS = 25.0
LEAD_LEAST_PS = 30.0
LEAD_MOST_PS = 60.0
MACRO_COUNT = 16
MEAN_AGREEMENT_PS = 0.05
SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_figures.tcl")


class Unmeasured(Exception):
    pass


# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

def run_session(arguments, corner):
    table = os.path.join(arguments.work, f"{corner}.txt")
    log = os.path.join(arguments.work, f"{corner}.log")
    if os.path.exists(table):
        os.remove(table)
    environment = dict(os.environ, CLOCK_SIGNOFF=arguments.run, CLOCK_CORNER=corner, CLOCK_MODE=arguments.mode,
                       CLOCK_TABLE=table, CLOCK_THREADS=str(arguments.threads))
    command = [arguments.timer, "-threads", str(arguments.threads), "-no_splash", "-exit", SCRIPT]
    with open(log, "w") as output:
        try:
            finished = subprocess.run(command, env=environment, stdout=output, stderr=subprocess.STDOUT,
                                      timeout=arguments.timeout)
        except subprocess.TimeoutExpired:
            return corner, f"stopped after {arguments.timeout} s"
        except OSError as error:
            return corner, f"{arguments.timer}: {error.strerror}"
    if finished.returncode != 0:
        errors = [line.strip() for line in open(log, errors="replace") if "rror" in line]
        return corner, f"exit {finished.returncode}" + (f", {errors[-1]}" if errors else "")
    if not os.path.exists(table):
        return corner, "wrote no table"
    return corner, None


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def read_table(path):
    figures = {"ports": [], "unheld": [], "macros": {}, "mean": None}
    for line in open(path):
        words = line.split()
        if not words:
            continue
        kind = words[0]
        if kind == "mean":
            figures["mean"] = float(words[2])
            figures["signoff_mean"] = float(words[3])
            figures["sinks"] = int(words[4])
        elif kind == "port":
            figures["ports"].append((words[1], words[2], float(words[3]), float(words[4]), words[5]))
        elif kind in ("macro", "gate", "none"):
            figures["unheld"].append((kind, words[1], words[2], words[5]))
        elif kind == "sram" and words[1] != "none":
            lead = None if words[5] == "none" else float(words[5])
            figures["macros"][words[1]] = (lead, words[2], words[3], int(words[4]), int(words[6]))
    if figures["mean"] is None:
        raise Unmeasured(f"{path} holds no mean arrival")
    return figures


class Summary:
    def __init__(self):
        self.lines = []
        self.passed = 0
        self.failed = 0

    def add(self, text=""):
        self.lines.append(text)

    def verdict(self, name, ok, detail):
        self.add(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def judge(summary, tables):
    # Port registers
    summary.add(f"Port registers of the lookup, retire and redirect ports against the mean clock arrival "
                f"(limit {PORT_LIMIT_PS:.0f} ps)")
    summary.add("")
    summary.add(f"  {'corner':6} {'mean_ps':>8} {'sinks':>6} {'ports':>6} {'over':>5} {'worst_ps':>9}  register")
    verdicts = []
    for corner, figures in tables.items():
        ports = figures["ports"]
        if not ports:
            verdicts.append((f"port registers {corner}", False, "no port register found"))
            continue
        group, register, arrival, offset, port = max(ports, key=lambda row: abs(row[3]))
        over = sorted({row[1] for row in ports if abs(row[3]) > PORT_LIMIT_PS})
        registers = len({row[1] for row in ports})
        summary.add(f"  {corner:6} {figures['mean']:8.1f} {figures['sinks']:6d} {registers:6d} {len(over):5d} "
                    f"{offset:+9.1f}  {register}")
        apart = abs(figures["mean"] - figures["signoff_mean"])
        if apart > MEAN_AGREEMENT_PS:
            verdicts.append((f"mean arrival {corner}", False,
                             f"{figures['mean']:.3f} ps over the sinks read, {figures['signoff_mean']:.3f} ps "
                             "by the sign-off helper"))
        for kind, group_name, cell, first in figures["unheld"]:
            if kind == "none":
                verdicts.append((f"port registers {corner}", False,
                                 f"{cell} ({group_name}, {first}) has no clk arrival"))
        detail = (f"worst {register} ({group}, {port}) {offset:+.1f} ps from the mean of {figures['mean']:.1f} ps, "
                  f"{len(over)} of {registers} over {PORT_LIMIT_PS:.0f} ps")
        verdicts.append((f"port registers {corner}", not over, detail))
    unheld = {(kind, cell) for figures in tables.values() for kind, _, cell, _ in figures["unheld"] if kind != "none"}
    if unheld:
        kinds = sorted({kind for kind, _ in unheld})
        summary.add("")
        summary.add(f"  Not held to the mean: {len(unheld)} port endpoints on "
                    f"{' and '.join({'gate': 'clock gates', 'macro': 'macros'}[kind] for kind in kinds)}, "
                    f"first {sorted(unheld)[0][1]}")
    summary.add("")

    # SRAM clock leads
    summary.add(f"SRAM clock leads over the registers that launch into each macro (ps), at least "
                f"{LEAD_LEAST_PS:.0f} at FF and at most {LEAD_MOST_PS:.0f} at SS")
    summary.add("")
    names = sorted({name for figures in tables.values() for name in figures["macros"]})
    columns = list(tables)
    summary.add(f"  {'macro':44} " + " ".join(f"{corner:>7}" for corner in columns) + f" {'registers':>9}")
    for name in names:
        cells = []
        count = 0
        for corner in columns:
            entry = tables[corner]["macros"].get(name)
            cells.append("-" if entry is None or entry[0] is None else f"{entry[0]:.1f}")
            count = max(count, entry[3] if entry else 0)
        summary.add(f"  {name:44} " + " ".join(f"{cell:>7}" for cell in cells) + f" {count:9d}")
    summary.add("")

    for corner, figures in tables.items():
        macros = figures["macros"]
        if len(macros) != MACRO_COUNT:
            verdicts.append((f"SRAM leads {corner}", False, f"{len(macros)} macros found, {MACRO_COUNT} expected"))
        for name, (lead, pin_time, _, count, _) in sorted(macros.items()):
            if pin_time == "none":
                verdicts.append((f"SRAM lead {corner}", False, f"{name} has no clk arrival at its clock pin"))
            elif count == 0:
                verdicts.append((f"SRAM lead {corner}", False, f"{name} has no launching register"))
        measured = {name: entry[0] for name, entry in macros.items() if entry[0] is not None}
        if not measured:
            continue
        if corner == "FF":
            outside = {name: lead for name, lead in measured.items() if lead < LEAD_LEAST_PS}
            bound = f"at least {LEAD_LEAST_PS:.0f} ps"
            edge = min(measured, key=measured.get)
        elif corner == "SS":
            outside = {name: lead for name, lead in measured.items() if lead > LEAD_MOST_PS}
            bound = f"at most {LEAD_MOST_PS:.0f} ps"
            edge = max(measured, key=measured.get)
        else:
            low, high = min(measured, key=measured.get), max(measured, key=measured.get)
            summary.add(f"INFO SRAM leads {corner}: {measured[low]:.1f} ps at {low} to "
                        f"{measured[high]:.1f} ps at {high}, not held")
            continue
        for name, lead in sorted(outside.items()):
            verdicts.append((f"SRAM lead {corner}", False, f"{name} leads by {lead:.1f} ps ({bound})"))
        if not outside:
            verdicts.append((f"SRAM leads {corner}", True,
                             f"all {len(measured)} {bound}, nearest {edge} at {measured[edge]:.1f} ps"))

    for name, ok, detail in verdicts:
        summary.verdict(name, ok, detail)


def main():
    parser = argparse.ArgumentParser(description="Port register offsets and SRAM clock leads of a sign-off run.")
    parser.add_argument("--run", default="build/signoff/itp-2.0", help="sign-off run folder")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=CORNERS)
    parser.add_argument("--work", default="build/r20/checks-work/clock_figures", help="tables and session logs")
    parser.add_argument("--summary", help="summary file, besides standard output")
    parser.add_argument("--timer", default="openroad")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--jobs", type=int, default=3, help="sessions at a time")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for each session")
    arguments = parser.parse_args()

    summary = Summary()
    summary.add(f"Clock figures of {arguments.run}, {arguments.mode} mode")
    summary.add("")
    missing = [path for path in (os.path.join(arguments.run, "layout", "final.odb"),)
               + tuple(os.path.join(arguments.run, "timing", arguments.mode, corner, "sta.tcl")
                       for corner in arguments.corners)
               + tuple(os.path.join(arguments.run, "parasitics", f"{corner}.spef") for corner in arguments.corners)
               if not os.path.exists(path)]
    tables = {}
    if missing:
        summary.verdict("inputs", False, f"{len(missing)} missing, first {missing[0]}")
    else:
        os.makedirs(arguments.work, exist_ok=True)
        with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            outcomes = list(pool.map(lambda corner: run_session(arguments, corner), arguments.corners))
        for corner, problem in outcomes:
            if problem:
                summary.verdict(f"session {corner}", False,
                                f"{problem} (log {os.path.join(arguments.work, corner + '.log')})")
                continue
            try:
                tables[corner] = read_table(os.path.join(arguments.work, f"{corner}.txt"))
            except (Unmeasured, ValueError, IndexError) as error:
                summary.verdict(f"table {corner}", False, str(error))
        if tables:
            judge(summary, tables)

    summary.add(f"{summary.passed} passed, {summary.failed} failed")
    text = "\n".join(summary.lines) + "\n"
    sys.stdout.write(text)
    if arguments.summary:
        os.makedirs(os.path.dirname(arguments.summary) or ".", exist_ok=True)
        with open(arguments.summary, "w") as output:
            output.write(text)
    return 0 if summary.failed == 0 and tables else 1


if __name__ == "__main__":
    sys.exit(main())
