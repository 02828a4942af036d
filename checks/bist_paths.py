#!/usr/bin/env python3
# ============================================================================
# bist_paths.py
# BIST mux level and read path of every SRAM macro
# ============================================================================

import argparse
import itertools
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist as gates  # noqa: E402

SELECT_PORT = "mbist_mode"
MUX_CELLS_LIMIT = 2
PASS_LEVELS_LIMIT = 2
COMMAND_REGISTERS = {"addr_in": "row_access_q[{bit}]", "wd_in": "data_access_q",
                     "we_in": "write_access_q", "ce_in": "access_q"}
CAPTURE_REGISTER = "capture_q[{bit}]"
X = None

RULES = """\
Rules, for each macro input pin (addr_in, wd_in, we_in, ce_in) and its
command register in the collar (row_access_q[i], data_access_q,
write_access_q, access_q of the same bank):
  select    with mbist_mode 1 and every other input of the pin's logic cone
            unknown, the pin is a known copy (true or inverted) of the
            command register
  function  with mbist_mode 0, no path carries the command register to the pin
  bist leg  the command register reaches the pin through at most 2 cells that
            are not buffers or inverters (one 2:1 mux, drawn as one cell or
            as two)
  levels    with mbist_mode 0, no path from a functional input to the pin
            passes more than 2 cells that mbist_mode reduces to a buffer or
            inverter of that path (one 2:1 mux, as one cell or as two)
and for each bit of rd_out:
  read      every load reached through buffers and inverters is the D pin of
            a flop, and the bit reaches the capture_q flop of its bank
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
        self.cells = Cells(gates.read_pin_directions(), gates.read_functions())
        self.memo = {}
        sys.setrecursionlimit(100000)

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

        Outside region the value is that of the base scenario, which holds
        the same nets but those of the region.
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
# Decision diagrams
# ----------------------------------------------------------------------------

class Diagram:
    """Reduced ordered decision diagrams, with 0 and 1 as the leaves."""

    def __init__(self, limit=400000):
        self.nodes = [None, None]
        self.unique = {}
        self.cache = {}
        self.limit = limit

    def node(self, variable, low, high):
        if low == high:
            return low
        key = (variable, low, high)
        if key not in self.unique:
            if len(self.nodes) > self.limit:
                raise gates.Unreadable(f"decision diagram over {self.limit} nodes")
            self.unique[key] = len(self.nodes)
            self.nodes.append(key)
        return self.unique[key]

    def variable(self, index):
        return self.node(index, 0, 1)

    def top(self, f):
        return self.nodes[f][0] if f > 1 else float("inf")

    def branch(self, f, variable, value):
        if f <= 1 or self.nodes[f][0] != variable:
            return f
        return self.nodes[f][2] if value else self.nodes[f][1]

    def ite(self, f, g, h):
        if f == 1:
            return g
        if f == 0:
            return h
        if g == h:
            return g
        if g == 1 and h == 0:
            return f
        key = (f, g, h)
        if key in self.cache:
            return self.cache[key]
        variable = min(self.top(f), self.top(g), self.top(h))
        low = self.ite(*(self.branch(x, variable, 0) for x in (f, g, h)))
        high = self.ite(*(self.branch(x, variable, 1) for x in (f, g, h)))
        result = self.node(variable, low, high)
        self.cache[key] = result
        return result

    def negate(self, f):
        return self.ite(f, 0, 1)


def exact(design, net, register_net, reached, select, mode, reach_depth):
    """Pin as a decision diagram of its cone, cut reach_depth cells back.

    Nets past the cut, flops and ports become free variables. Nets that the
    command register reaches are never cut, so no free variable depends on it.
    Gives the pin with the register at 0 and at 1 and the register variable.
    """
    diagram = Diagram()
    variables = {}

    def free(name):
        if name not in variables:
            variables[name] = diagram.variable(len(variables))
        return variables[name]

    def build(current, depth, register_value, memo):
        if current == select:
            return mode
        if current == register_net:
            return free(register_net) if register_value is None else register_value
        if current.startswith("const:"):
            return {"const:0": 0, "const:1": 1}.get(current, free(current))
        if current in memo:
            return memo[current]
        found = design.logic_driver(current)
        if not found or (depth >= reach_depth and current not in reached):
            return free(current)
        _, output, cell, pins = found
        inputs, rows = design.cells.table(cell, output)
        operands = [build(pins[pin], depth + 1, register_value, memo) for pin in inputs]

        def expand(index, first, count):
            if count == 1 or len(set(rows[first:first + count])) == 1:
                return rows[first]
            half = count // 2
            return diagram.ite(operands[index], expand(index + 1, first + half, half),
                               expand(index + 1, first, half))

        memo[current] = expand(0, 0, len(rows))
        return memo[current]

    free(register_net)
    low = build(net, 0, 0, {})
    high = build(net, 0, 1, {})
    both = build(net, 0, None, {})
    return diagram, low, high, both, variables[register_net]


def simulate(design, net, register_net, select, mode, lanes=4096, seed=1):
    """Pin over random values of its whole cone, register at 0 and at 1."""
    generator = random.Random(seed)
    ones = (1 << lanes) - 1
    leaves = {}

    def value(current, register_value, memo):
        if current == select:
            return ones if mode else 0
        if current == register_net:
            return register_value
        if current.startswith("const:"):
            return {"const:0": 0, "const:1": ones}.get(current, 0)
        if current in memo:
            return memo[current]
        found = design.logic_driver(current)
        if not found:
            if current not in leaves:
                leaves[current] = generator.getrandbits(lanes)
            return leaves[current]
        _, output, cell, pins = found
        expression = design.cells.functions[gates.base_name(cell)][output]
        inputs = design.cells.table(cell, output)[0]
        memo[current] = gates.evaluate(expression, {pin: value(pins[pin], register_value, memo)
                                                    for pin in inputs}, ones)
        return memo[current]

    return value(net, 0, {}), value(net, ones, {}), ones


def decide(design, net, register_net, reached, select, key):
    """Select and function rules: proved, refuted or undecided.

    Ternary values and decision diagrams of a cut cone can only prove a rule.
    Random values of the whole cone can only refute one. A rule that neither
    settles is undecided and fails.
    """
    base = ("select", {select: 1})
    low = design.value(net, f"select:{key}:0", {select: 1, register_net: 0}, reached, base)
    high = design.value(net, f"select:{key}:1", {select: 1, register_net: 1}, reached, base)
    verdicts = {"select": "proved" if low is not X and high is not X and low != high else None,
                "function": None}

    for reach_depth in (4, 8, 16):
        try:
            if verdicts["select"] is None:
                diagram, _, _, both, variable = exact(design, net, register_net, reached, select, 1,
                                                      reach_depth)
                if both in (variable, diagram.negate(variable)):
                    verdicts["select"] = "proved"
            if verdicts["function"] is None:
                _, low, high, _, _ = exact(design, net, register_net, reached, select, 0, reach_depth)
                if low == high:
                    verdicts["function"] = "proved"
        except gates.Unreadable:
            break

    if verdicts["select"] is None:
        low, high, ones = simulate(design, net, register_net, select, 1)
        follows = (low ^ high) == ones and low in (0, ones)
        verdicts["select"] = "undecided" if follows else "refuted"
    if verdicts["function"] is None:
        low, high, _ = simulate(design, net, register_net, select, 0)
        verdicts["function"] = "undecided" if low == high else "refuted"
    return verdicts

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


def check_inputs(design, macros, results):
    select = SELECT_PORT
    if select not in design.netlist.ports:
        raise gates.Unreadable(f"no {select} port in the netlist")
    registers = {}
    level_memo = {}
    worst_depth = 0
    worst_levels = 0
    counts = {}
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
                reach = design.forward(register_net) if register_net else None
                registers[key] = (register_net, name, reach)
            register_net, name, reach = registers[key]
            if register_net is None:
                results.append((False, "select", f"{where}: command register not found ({name})"))
                continue

            # Select and function
            reached, edges = reach
            verdicts = decide(design, net, register_net, reached, select, key)
            if verdicts["select"] != "proved":
                results.append((False, "select", f"{where}: with {select} 1 the pin "
                                f"{'is not' if verdicts['select'] == 'refuted' else 'could not be shown to be'} "
                                f"a copy of {name}"))
                continue
            if verdicts["function"] != "proved":
                results.append((False, "function", f"{where}: with {select} 0 a path "
                                f"{'still carries' if verdicts['function'] == 'refuted' else 'may carry'} {name}"))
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
    return counts, worst_depth, worst_levels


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
    arguments = parser.parse_args()

    results = []
    try:
        design = Design(arguments.netlist)
        macros = {name: entry for name, entry in design.netlist.instances.items()
                  if design.cells.kind(entry[0]) == "macro"}
        if len(macros) != arguments.expect_macros:
            raise gates.Unreadable(f"{len(macros)} macros instead of {arguments.expect_macros}")
        counts, depth, levels = check_inputs(design, macros, results)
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
          f"at most {levels} pass cells on a functional path")
    print(f"{'PASS' if not read_failures else 'FAIL'} read data: {reads - read_failures} of {reads} rd_out bits "
          "reach only flop D pins through buffers and inverters")
    if failures:
        print(RULES)
    print(f"{int(not input_failures) + int(not read_failures)} passed, "
          f"{int(bool(input_failures)) + int(bool(read_failures))} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
