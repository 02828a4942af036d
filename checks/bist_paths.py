#!/usr/bin/env python3
# ============================================================================
# bist_paths.py
# BIST mux level and read path of every SRAM macro
# ============================================================================

import argparse
import itertools
import os
import re
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist as gates  # noqa: E402

SELECT_PORT       = "mbist_mode"
MUX_CELLS_LIMIT   = 2
PASS_LEVELS_LIMIT = 2
CAPTURE_REGISTER  = "capture_q[{bit}]"
COMMAND_REGISTERS = {
    "addr_in": "row_access_q[{bit}]",
    "wd_in":   "data_access_q",
    "we_in":   "write_access_q",
    "ce_in":   "access_q",
}
X = None

RULES = """\
Rules, for each macro input pin (addr_in, wd_in, we_in, ce_in) and its
command register in the collar (row_access_q[i], data_access_q,
write_access_q, access_q of the same bank):
  select    with mbist_mode 1 the pin equals the command register, or its
            complement, for every value of the other inputs of its cone
  function  with mbist_mode 0 the pin does not depend on the command register
            for any value of the other inputs of its cone
  bist leg  the command register reaches the pin through at most 2 cells that
            are not buffers or inverters (one 2:1 mux, drawn as one cell or
            as two)
  levels    no path from a functional input to the pin passes more than 2
            cells that mbist_mode 0 reduces to a buffer or inverter, that is
            cells whose other inputs it holds constant (one 2:1 mux, as one
            cell or as two)
and for each bit of rd_out:
  read      every load reached through buffers and inverters is the D pin of
            a flop, and the bit reaches the capture_q flop of its bank
Select and function are proved from ternary values where these suffice and
by the z3 SMT solver otherwise. A question that z3 cannot answer fails.
The cone of a pin stops at flops, latches, clock gates, macros and ports."""


class Cells:
    """Truth tables of the combinational cells, from Liberty."""

    def __init__(self, directions, functions):
        self.directions = directions
        self.functions = functions
        self.tables = {}

    def kind(self, cell):
        if cell.startswith("fakeram"):
            return "macro"
        pins = self.directions.get(cell, {})
        outputs = [pin for pin, direction in pins.items() if direction == "output"]
        inputs = [pin for pin, direction in pins.items() if direction == "input"]
        functions = self.functions.get(gates.base_name(cell), {})
        for pin in outputs:
            names = set(re.findall(r"[A-Za-z_]\w*", functions.get(pin, "IQ")))
            if not names <= set(inputs):
                return "sequential"
        return "logic"

    def table(self, cell, output):
        key = (gates.base_name(cell), output)
        if key not in self.tables:
            expression = self.functions[key[0]][output]
            inputs = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
            rows = []
            for values in itertools.product((0, 1), repeat=len(inputs)):
                rows.append(gates.evaluate(expression, dict(zip(inputs, values))))
            self.tables[key] = (inputs, rows)
        return self.tables[key]

    def is_buffer(self, cell):
        if self.kind(cell) != "logic":
            return False
        outputs = self.functions.get(gates.base_name(cell), {})
        if len(outputs) != 1:
            return False
        inputs, rows = self.table(cell, next(iter(outputs)))
        return len(inputs) == 1 and rows in ([0, 1], [1, 0])


def ternary(inputs, rows, values):
    """Output of a truth table with some inputs unknown."""
    unknown = [index for index, value in enumerate(values) if value is X]
    seen = set()
    for fill in itertools.product((0, 1), repeat=len(unknown)):
        row = list(values)
        for index, value in zip(unknown, fill):
            row[index] = value
        seen.add(rows[int("".join(str(bit) for bit in row), 2)] if row else rows[0])
        if len(seen) > 1:
            return X
    return seen.pop()


class Design:
    def __init__(self, path):
        self.netlist = gates.load(path)
        directions = gates.read_pin_directions()
        functions = gates.read_functions()
        directions[gates.ASSIGN] = {"A": "input", "Y": "output"}
        functions[gates.ASSIGN] = {"Y": "A"}
        self.cells = Cells(directions, functions)
        self.memo = {}
        sys.setrecursionlimit(20000)

    def driver(self, net):
        drivers = self.netlist.drivers.get(net, [])
        if len(drivers) > 1:
            raise gates.Unreadable(f"net {net} has {len(drivers)} drivers")
        return drivers[0] if drivers else None

    def logic_driver(self, net):
        driver = self.driver(net)
        if driver is None or driver[0] == "PORT":
            return None
        cell, pins = self.netlist.instances[driver[0]]
        if self.cells.kind(cell) != "logic":
            return None
        return driver[0], driver[1], cell, pins

    def value(self, net, scenario, forced, region=None, base=None):
        """Ternary value of a net with the forced nets held.

        Nets outside region take their value from the base scenario, which
        forces the same nets apart from those inside the region.
        """
        if net in forced:
            return forced[net]
        if net.startswith("const:"):
            return {"const:0": 0, "const:1": 1}.get(net, X)
        if region is not None and net not in region:
            return self.value(net, *base)
        memo = self.memo.setdefault(scenario, {})
        if net in memo:
            return memo[net]
        memo[net] = X
        found = self.logic_driver(net)
        result = X
        if found:
            _, output, cell, pins = found
            inputs, rows = self.cells.table(cell, output)
            result = ternary(inputs, rows, [self.value(pins[pin], scenario, forced, region, base)
                                            for pin in inputs])
        memo[net] = result
        return result

    def forward(self, source):
        """Nets reached from a net through logic cells, with the pins passed."""
        reached = {source}
        edges = []
        queue = [source]
        while queue:
            net = queue.pop()
            for instance, pin in self.netlist.loads.get(net, []):
                if instance == "PORT":
                    continue
                cell, pins = self.netlist.instances[instance]
                if self.cells.kind(cell) != "logic":
                    continue
                for output in self.cells.functions[gates.base_name(cell)]:
                    target = pins.get(output)
                    if target is None:
                        continue
                    edges.append((net, instance, pin, output, target))
                    if target not in reached:
                        reached.add(target)
                        queue.append(target)
        return reached, edges


# ----------------------------------------------------------------------------
# Solver queries
# ----------------------------------------------------------------------------

class Queries:
    """Questions on pin cones, answered together by one SMT solver run."""

    def __init__(self, design, select):
        self.design = design
        self.select = select
        self.texts = []

    def cone(self, net):
        nets = []
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen or current.startswith("const:"):
                continue
            seen.add(current)
            nets.append(current)
            found = self.design.logic_driver(current)
            if found:
                _, output, cell, pins = found
                stack.extend(pins[pin] for pin in self.design.cells.table(cell, output)[0])
        return nets

    def define(self, nets, copy, held, lines, names):
        for current in nets:
            names[(copy, current)] = f"{copy}{len(names)}"
            lines.append(f"(declare-const {names[(copy, current)]} Bool)")
        for current in nets:
            name = names[(copy, current)]
            if current in held:
                lines.append(f"(assert (= {name} {'true' if held[current] else 'false'}))")
                continue
            found = self.design.logic_driver(current)
            if not found:
                continue
            _, output, cell, pins = found
            expression = self.design.cells.functions[gates.base_name(cell)][output]
            operands = {}
            for pin in self.design.cells.table(cell, output)[0]:
                operand = pins[pin]
                if operand.startswith("const:"):
                    operands[pin] = {"const:0": "false", "const:1": "true"}.get(operand)
                    if operands[pin] is None:
                        operands[pin] = f"free{len(names)}"
                        names[("free", operand, len(names))] = operands[pin]
                        lines.append(f"(declare-const {operands[pin]} Bool)")
                else:
                    operands[pin] = names.get((copy, operand)) or names[("shared", operand)]
            lines.append(f"(assert (= {name} {gates.to_smt(gates.parse_function(expression), operands)}))")

    def function(self, net, register_net, reached):
        """Index of the answer: unsat when mbist_mode 0 keeps the register off the pin."""
        nets = self.cone(net)
        lines = ["(push)"]
        names = {}
        shared = [current for current in nets if current not in reached]
        copied = [current for current in nets if current in reached]
        self.define(shared, "shared", {self.select: 0}, lines, names)
        self.define(copied, "low", {register_net: 0}, lines, names)
        self.define(copied, "high", {register_net: 1}, lines, names)
        if net not in reached:
            lines.append("(assert false)")
        else:
            lines.append(f"(assert (distinct {names[('low', net)]} {names[('high', net)]}))")
        lines += ["(check-sat)", "(pop)"]
        self.texts.append("\n".join(lines))
        return len(self.texts) - 1

    def copy(self, net, register_net, inverted):
        """Index of the answer: unsat when mbist_mode 1 makes the pin a copy of the register."""
        nets = self.cone(net)
        lines = ["(push)"]
        names = {}
        self.define(nets, "shared", {self.select: 1}, lines, names)
        if ("shared", register_net) in names:
            relation = "=" if inverted else "distinct"
            lines.append(f"(assert ({relation} {names[('shared', net)]} {names[('shared', register_net)]}))")
        else:
            lines.append("(assert true)")
        lines += ["(check-sat)", "(pop)"]
        self.texts.append("\n".join(lines))
        return len(self.texts) - 1

    def run(self, folder, seconds):
        if not self.texts:
            return []
        solver = shutil.which("z3")
        if solver is None:
            raise gates.Unreadable("the SMT solver z3 is not installed")
        os.makedirs(folder, exist_ok=True)
        path = os.path.join(folder, "bist_paths.smt2")
        with open(path, "w") as handle:
            handle.write("(set-logic QF_UF)\n" + "\n".join(self.texts) + "\n")
        try:
            run = subprocess.run([solver, "-smt2", f"-T:{seconds}", path], capture_output=True,
                                 text=True, timeout=seconds + 30)
        except subprocess.TimeoutExpired:
            raise gates.Unreadable(f"z3 ran over {seconds} s on {path}")
        answers = run.stdout.split()
        if len(answers) != len(self.texts) or not set(answers) <= {"sat", "unsat", "unknown"}:
            raise gates.Unreadable(f"z3 gave {len(answers)} answers to {len(self.texts)} questions "
                                   f"on {path}: {(run.stdout + run.stderr)[:200]}")
        return answers


# ----------------------------------------------------------------------------
# Macro inputs
# ----------------------------------------------------------------------------

def find_register(design, bank, register):
    pattern = re.compile(re.escape(f"{bank}.{register}") + r"(\$.*)?$")
    found = [name for name, (cell, _) in design.netlist.instances.items()
             if pattern.match(name) and design.cells.kind(cell) == "sequential"]
    if len(found) != 1:
        return None, f"{len(found)} flops named {bank}.{register}"
    cell, pins = design.netlist.instances[found[0]]
    outputs = [pin for pin, direction in design.cells.directions[cell].items()
               if direction == "output" and pin in pins]
    if len(outputs) != 1:
        return None, f"{found[0]} has {len(outputs)} connected outputs"
    return pins[outputs[0]], found[0]


def mux_depth(design, edges, source, target):
    """Most non-buffer cells on a path from source to target."""
    incoming = {}
    for net, instance, _, _, reached in edges:
        incoming.setdefault(reached, []).append((net, instance))
    depth = {}

    def longest(net):
        if net == source:
            return 0
        if net in depth:
            return depth[net]
        depth[net] = -1
        best = -1
        for previous, instance in incoming.get(net, []):
            before = longest(previous)
            if before >= 0:
                cell = design.netlist.instances[instance][0]
                best = max(best, before + (0 if design.cells.is_buffer(cell) else 1))
        depth[net] = best
        return best

    return longest(target)


def pass_levels(design, net, memo, select):
    """Most cells on a path to the net that mbist_mode 0 turns into a wire."""
    if net in memo:
        return memo[net]
    memo[net] = 0
    found = design.logic_driver(net)
    if not found:
        return 0
    _, output, cell, pins = found
    inputs, _ = design.cells.table(cell, output)
    held = [design.value(pins[pin], "function", {select: 0}) for pin in inputs]
    free = [design.value(pins[pin], "free", {}) for pin in inputs]
    passes = (held.count(X) == 1 and design.value(net, "function", {select: 0}) is X
              and free.count(X) > 1)
    result = max((pass_levels(design, pins[pin], memo, select) for pin in inputs), default=0) + int(passes)
    memo[net] = result
    return result


def blocked(design, register_net, net, edges, select):
    """Quick proof that mbist_mode 0 keeps the register off the pin.

    A cell passes the register on when some values of its other unknown
    inputs let the output follow it. Reconvergent paths can make this say
    no proof where the solver finds one.
    """
    tainted = {register_net}
    changed = True
    while changed:
        changed = False
        for source, instance, input_pin, output, target in edges:
            if source not in tainted or target in tainted:
                continue
            cell, pins = design.netlist.instances[instance]
            inputs, rows = design.cells.table(cell, output)
            values = [X if pin == input_pin else design.value(pins[pin], "function", {select: 0})
                      for pin in inputs]
            position = inputs.index(input_pin)
            others = [index for index, value in enumerate(values) if value is X and index != position]
            for fill in itertools.product((0, 1), repeat=len(others)):
                row = list(values)
                for index, value in zip(others, fill):
                    row[index] = value
                row[position] = 0
                low = rows[int("".join(map(str, row)), 2)]
                row[position] = 1
                if rows[int("".join(map(str, row)), 2)] != low:
                    tainted.add(target)
                    changed = True
                    break
    return net not in tainted


def check_inputs(design, macros, results, work_dir):
    select = SELECT_PORT
    if select not in design.netlist.ports:
        raise gates.Unreadable(f"no {select} port in the netlist")
    registers = {}
    pending = []
    queries = Queries(design, select)
    counts = {}

    # Quick proofs, and solver questions for the rest
    for macro, (cell, pins) in sorted(macros.items()):
        bank = macro.split(".g_sram")[0]
        for pin, net in sorted(pins.items()):
            kind = pin.split("[")[0]
            if kind not in COMMAND_REGISTERS:
                continue
            counts[kind] = counts.get(kind, 0) + 1
            bit = pin[len(kind) + 1:-1] if "[" in pin else ""
            register = COMMAND_REGISTERS[kind].format(bit=bit)
            where = f"{macro} {pin}"
            if net.startswith("const:"):
                results.append((False, "select", f"{where} is tied to a constant"))
                continue

            key = f"{bank}.{register}"
            if key not in registers:
                register_net, name = find_register(design, bank, register)
                reach = design.forward(register_net) if register_net else (set(), [])
                registers[key] = (register_net, name, reach)
            register_net, name, (reached, edges) = registers[key]
            if register_net is None:
                results.append((False, "select", f"{where}: command register not found ({name})"))
                continue

            base = ("select", {select: 1})
            low = design.value(net, f"select:{key}:0", {select: 1, register_net: 0}, reached, base)
            high = design.value(net, f"select:{key}:1", {select: 1, register_net: 1}, reached, base)
            if low is not X and high is not X and low != high:
                copy = True
            else:
                copy = (queries.copy(net, register_net, False), queries.copy(net, register_net, True))
            off = True if blocked(design, register_net, net, edges, select) \
                else queries.function(net, register_net, reached)
            pending.append((where, net, name, register_net, edges, copy, off))

    answers = queries.run(work_dir, 600)
    level_memo = {}
    worst_depth = 0
    worst_levels = 0
    for where, net, name, register_net, edges, copy, off in pending:

        # Select and function
        if copy is not True and "unsat" not in (answers[copy[0]], answers[copy[1]]):
            unknown = "unknown" in (answers[copy[0]], answers[copy[1]])
            results.append((False, "select", f"{where}: with {select} 1 the pin "
                            f"{'could not be shown to be' if unknown else 'is not'} a copy of {name}"))
            continue
        if off is not True and answers[off] != "unsat":
            results.append((False, "function", f"{where}: with {select} 0 a path "
                            f"{'may carry' if answers[off] == 'unknown' else 'still carries'} {name}"))
            continue

        # BIST leg
        depth = mux_depth(design, edges, register_net, net)
        worst_depth = max(worst_depth, depth)
        if depth < 0 or depth > MUX_CELLS_LIMIT:
            results.append((False, "bist leg", f"{where}: {name} reaches the pin through {depth} cells "
                            f"besides buffers and inverters (limit {MUX_CELLS_LIMIT})"))
            continue

        # Levels
        levels = pass_levels(design, net, level_memo, select)
        worst_levels = max(worst_levels, levels)
        if levels > PASS_LEVELS_LIMIT:
            results.append((False, "levels", f"{where}: a functional path passes {levels} cells that "
                            f"{select} 0 reduces to a wire (limit {PASS_LEVELS_LIMIT})"))
            continue
        results.append((True, "input", where))
    return counts, worst_depth, worst_levels, len(answers)


# ----------------------------------------------------------------------------
# Read data
# ----------------------------------------------------------------------------

def check_reads(design, macros, results):
    checked = 0
    for macro, (cell, pins) in sorted(macros.items()):
        bank = macro.split(".g_sram")[0]
        for pin, net in sorted(pins.items()):
            if not pin.startswith("rd_out"):
                continue
            checked += 1
            bit = pin[len("rd_out") + 1:-1]
            capture = re.compile(re.escape(f"{bank}.{CAPTURE_REGISTER.format(bit=bit)}") + r"(\$.*)?$")
            where = f"{macro} {pin}"
            queue = [net]
            seen = set()
            wrong = []
            captured = False
            while queue:
                current = queue.pop()
                if current in seen:
                    continue
                seen.add(current)
                for instance, load_pin in design.netlist.loads.get(current, []):
                    if instance == "PORT":
                        wrong.append(f"port {load_pin}")
                        continue
                    load_cell, load_pins = design.netlist.instances[instance]
                    if design.cells.is_buffer(load_cell):
                        output = next(iter(design.cells.functions[gates.base_name(load_cell)]))
                        queue.append(load_pins[output])
                    elif design.cells.kind(load_cell) == "sequential" and load_pin == "D" \
                            and re.match(r"^(SDF|DFF)", load_cell):
                        captured = captured or bool(capture.match(instance))
                    else:
                        wrong.append(f"{load_cell} {instance} pin {load_pin}")
            if wrong:
                results.append((False, "read", f"{where} reaches {wrong[0]}, which is neither a buffer, "
                                "an inverter nor a flop D pin"))
            elif not captured:
                results.append((False, "read", f"{where} does not reach the D pin of "
                                f"{bank}.{CAPTURE_REGISTER.format(bit=bit)}"))
            else:
                results.append((True, "read", where))
    return checked


def main():
    parser = argparse.ArgumentParser(description="BIST mux levels and read paths of the itp macros.",
                                     epilog=RULES, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--expect-macros", type=int, default=16)
    parser.add_argument("--work-dir", default="build/checks/bist_paths")
    arguments = parser.parse_args()

    results = []
    try:
        design = Design(arguments.netlist)
        macros = {name: entry for name, entry in design.netlist.instances.items()
                  if design.cells.kind(entry[0]) == "macro"}
        if len(macros) != arguments.expect_macros:
            raise gates.Unreadable(f"{len(macros)} macros instead of {arguments.expect_macros}")
        counts, depth, levels, questions = check_inputs(design, macros, results, arguments.work_dir)
        reads = check_reads(design, macros, results)
    except (gates.Unreadable, KeyError, ValueError, IndexError, RecursionError) as error:
        print(f"FAIL unreadable: {error}")
        return 2

    failures = [result for result in results if not result[0]]
    for _, rule, text in failures[:20]:
        print(f"FAIL {rule}: {text}")
    if len(failures) > 20:
        print(f"... and {len(failures) - 20} more")
    inputs = sum(counts.values())
    input_failures = sum(1 for ok, rule, _ in results if not ok and rule != "read")
    read_failures = sum(1 for ok, rule, _ in results if not ok and rule == "read")
    summary = ", ".join(f"{kind} {count}" for kind, count in sorted(counts.items()))
    print(f"{'PASS' if not input_failures else 'FAIL'} macro inputs: {inputs - input_failures} of {inputs} "
          f"({summary}) selected once by {SELECT_PORT}; command register through at most {depth} cells, "
          f"at most {levels} pass cells on a functional path ({questions} solver questions)")
    print(f"{'PASS' if not read_failures else 'FAIL'} read data: {reads - read_failures} of {reads} rd_out bits "
          "reach only flop D pins through buffers and inverters")
    if failures:
        print(RULES)
    print(f"{int(not input_failures) + int(not read_failures)} passed, "
          f"{int(bool(input_failures)) + int(bool(read_failures))} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
