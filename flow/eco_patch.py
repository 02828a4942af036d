#!/usr/bin/env python3
# ==============================================================================
# eco_patch.py
# Functional patch of a routed netlist from a new one
# ==============================================================================
"""Functional patch of a routed netlist from a resynthesized one."""

import argparse
import fnmatch
import gzip
import json
import numpy
import random
import re
import subprocess
import time
import sys
from collections import defaultdict

# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------


def read_liberty(paths, wanted):
    """Pin directions, output functions and storage of the wanted cells."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            body = group_body(text, match.end() - 1)
            cells[name] = parse_cell(body)
    missing = sorted(set(wanted) - set(cells))
    if missing:
        sys.exit(f"eco_patch: no Liberty view for {', '.join(missing)}")
    return cells


def group_body(text, brace):
    depth = 0
    for index in range(brace, len(text)):
        character = text[index]
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
            if depth == 0:
                return text[brace + 1:index]
    raise ValueError("unbalanced Liberty group")


def parse_cell(body):
    cell = {"pins": {}, "functions": {}, "storage": None, "gate": False,
            "enable_pin": None, "test_pin": None}
    for match in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", body):
        pin_body = group_body(body, match.end() - 1)
        top = strip_groups(pin_body)
        name = match.group(2)
        direction = re.search(r"direction\s*:\s*\"?(\w+)", top)
        cell["pins"][name] = direction.group(1) if direction else "input"
        function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", top)
        if function:
            cell["functions"][name] = function.group(1)
        if re.search(r"clock_gate_enable_pin\s*:\s*true", top):
            cell["enable_pin"] = name
        if re.search(r"clock_gate_test_pin\s*:\s*true", top):
            cell["test_pin"] = name
    top = strip_groups(body)
    if re.search(r"clock_gating_integrated_cell", top):
        cell["gate"] = True
    for kind in ("ff", "latch"):
        match = re.search(r"\b" + kind + r"\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{", body)
        if match and not cell["gate"]:
            storage_body = group_body(body, match.end() - 1)
            attributes = dict(re.findall(r"(\w+)\s*:\s*\"([^\"]*)\"", storage_body))
            cell["storage"] = {
                "kind": kind,
                "state": match.group(1),
                "inverse": match.group(2),
                "next": attributes.get("next_state", attributes.get("data_in")),
                "clock": attributes.get("clocked_on", attributes.get("enable")),
                "clear": attributes.get("clear"),
                "preset": attributes.get("preset"),
            }
    return cell


def strip_groups(body):
    """The attributes of a group, without its subgroups."""
    out = []
    depth = 0
    for character in body:
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        elif depth == 0:
            out.append(character)
    return "".join(out)


# Liberty expressions to Python over integers, with MASK for inversion
def compile_function(expression):
    tokens = re.findall(r"[A-Za-z_][\w]*|[01]|[!()'+*^|&]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        left = parse_xor()
        while peek() in ("+", "|"):
            take()
            left = f"({left} | {parse_xor()})"
        return left

    def parse_xor():
        left = parse_and()
        while peek() == "^":
            take()
            left = f"({left} ^ {parse_and()})"
        return left

    def parse_and():
        left = parse_unary()
        while True:
            token = peek()
            if token in ("*", "&"):
                take()
                left = f"({left} & {parse_unary()})"
            elif token is not None and (token == "(" or token == "!" or re.match(r"[A-Za-z_01]", token)):
                left = f"({left} & {parse_unary()})"
            else:
                return left

    def parse_unary():
        token = take()
        if token == "!":
            value = f"(MASK ^ {parse_unary()})"
        elif token == "(":
            value = parse_or()
            take()
        elif token == "0":
            value = "0"
        elif token == "1":
            value = "MASK"
        else:
            value = f"v['{token}']"
        while peek() == "'":
            take()
            value = f"(MASK ^ {value})"
        return value

    code = parse_or()
    return eval(f"lambda v, MASK: {code}")


# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------


class Netlist:
    def __init__(self):
        self.insts = {}         # name -> [cell, {pin: net}]
        self.inputs = []        # port bits
        self.outputs = []
        self.place = {}         # name -> (x, y)
        self.port_net = {}      # port bit -> net

    def build_index(self, cells):
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (cell, pins) in self.insts.items():
            lib = cells.get(cell)
            for pin, net in pins.items():
                if net is None:
                    continue
                direction = lib["pins"].get(pin, "input") if lib else "input"
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port in self.inputs:
            self.driver[self.net_of(port)] = ("PORT", port)
        for port in self.outputs:
            self.loads[self.net_of(port)].append(("PORT", port))

    def net_of(self, port):
        return self.port_net.get(port, port)


def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


def read_verilog(path):
    netlist = Netlist()
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    for kind, width, names in re.findall(r"\b(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text):
        for name in names.split(","):
            name = unescape(name)
            bits = expand(name, width)
            (netlist.inputs if kind == "input" else netlist.outputs).extend(bits)
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
    for cell, name, body in statement.findall(text):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)", body):
            value = value.strip()
            if value.startswith("{"):
                parts = [unescape(part) for part in value[1:-1].split(",")]
                for index, part in enumerate(reversed(parts)):
                    pins[f"{pin}[{index}]"] = constant(part)
            else:
                pins[pin] = constant(unescape(value)) if value else None
        netlist.insts[unescape(name)] = [cell, pins]
    if re.search(r"^\s*assign\b", text, re.M):
        sys.exit(f"eco_patch: {path} has assign statements, which this reader does not take")
    return netlist


def constant(value):
    if value in ("1'b0", "1'h0"):
        return "CONST0"
    if value in ("1'b1", "1'h1"):
        return "CONST1"
    return value


def expand(name, width):
    if not width:
        return [name]
    high, low = (int(part) for part in width[1:-1].split(":"))
    step = -1 if high >= low else 1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


def read_def(path):
    """Components, placement and connectivity of a DEF, with its own names."""
    netlist = Netlist()
    section = None
    pending = ""
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("COMPONENTS "):
                section = "components"
                continue
            if stripped.startswith("PINS "):
                section = "pins"
                continue
            if stripped.startswith("NETS ") or stripped.startswith("SPECIALNETS "):
                section = "nets" if stripped.startswith("NETS ") else "special"
                continue
            if stripped.startswith("END "):
                section = None
                pending = ""
                continue
            if section is None or section == "special":
                continue
            pending += " " + stripped
            if not stripped.endswith(";"):
                continue
            record, pending = pending.strip(), ""
            if not record.startswith("- "):
                continue
            if section == "components":
                words = record.split()
                name, cell = words[1], words[2]
                netlist.insts[def_name(name)] = [cell, {}]
                where = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", record)
                if where:
                    netlist.place[def_name(name)] = (int(where.group(1)), int(where.group(2)))
            elif section == "pins":
                words = record.split()
                direction = re.search(r"\+ DIRECTION (\w+)", record)
                use = re.search(r"\+ USE (\w+)", record)
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                port = def_name(words[1])
                if direction and direction.group(1) == "OUTPUT":
                    netlist.outputs.append(port)
                else:
                    netlist.inputs.append(port)
            elif section == "nets":
                head = record.split("+")[0]
                words = head.split()
                net = def_name(words[1])
                for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                    if inst == "PIN":
                        netlist.port_net[def_name(pin)] = net
                        continue
                    netlist.insts[def_name(inst)][1][def_name(pin)] = net
    return netlist


def def_name(name):
    return name.replace("\\", "")


# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------


def biased_words(netlist, cells, width, seed):
    """Register words in which narrow buses often lie a few steps apart.

    Pointers and their comparisons decide rare events (a full checkpoint
    file, say), which uniform words almost never reach. In half of the
    words every bus of up to six bits takes one shared base value plus a
    small offset of its own."""
    generator = numpy.random.default_rng(seed)
    buses = defaultdict(dict)
    for name, (cell_name, pins) in netlist.insts.items():
        cell = cells.get(cell_name)
        if cell is None or not cell["storage"]:
            continue
        match = re.match(r"^(.*)\[(\d+)\](\$_\w+)$", name)
        if match:
            buses[(match.group(1), match.group(3))][int(match.group(2))] = name
    base = generator.integers(0, 64, size=width)
    chosen = generator.random(width) < 0.5
    words = {}
    for bus, bits in sorted(buses.items()):
        if len(bits) > 6 or max(bits) >= 6:
            # Wide buses sit just below a carry in a quarter of the words
            size = max(bits) + 1
            ones = generator.integers(0, size + 1, size=width)
            carry = generator.random(width) < 0.25
            for bit, name in bits.items():
                uniform = generator.random(width) < 0.5
                column = numpy.where(carry, bit < ones, uniform).astype(numpy.uint8)
                packed = numpy.packbits(column, bitorder="little").tobytes()
                words["reg:" + name] = int.from_bytes(packed, "little") & ((1 << width) - 1)
            continue
        offset = generator.integers(0, 4, size=width)
        uniform = generator.integers(0, 64, size=width)
        value = numpy.where(chosen, base + offset, uniform)
        for bit, name in bits.items():
            column = ((value >> bit) & 1).astype(numpy.uint8)
            packed = numpy.packbits(column, bitorder="little").tobytes()
            words["reg:" + name] = int.from_bytes(packed, "little") & ((1 << width) - 1)
    return words


class Simulator:
    """Bit-parallel evaluation of one netlist over the random words."""

    def __init__(self, netlist, cells, words, mask, fixed, macros):
        self.netlist = netlist
        self.cells = cells
        self.words = words
        self.mask = mask
        self.fixed = fixed
        self.macros = macros
        self.value = {"CONST0": 0, "CONST1": mask}
        self.functions = {}

    def source(self, key):
        if key in self.fixed:
            return self.mask if self.fixed[key] else 0
        if key not in self.words:
            self.words[key] = random.getrandbits(self.mask.bit_length())
        return self.words[key]

    def state_words(self, name, cell):
        storage = cell["storage"]
        state = self.source("reg:" + name)
        sense = self.polarity(cell)
        first = state if sense else self.mask ^ state
        return {storage["state"]: first, storage["inverse"]: self.mask ^ first}

    def polarity(self, cell):
        """True when the storage variable holds the register's value."""
        storage = cell["storage"]
        test = {pin: 0 for pin in cell["pins"]}
        for pin in cell["pins"]:
            if cell["pins"][pin] != "output":
                test[pin] = 0
        test["D"] = 1
        return bool(compile_function(storage["next"])(test, 1) & 1)

    def run(self):
        netlist = self.netlist
        for port in netlist.inputs:
            self.value[netlist.net_of(port)] = self.source("port:" + port)
        order = []
        pending = {}
        ready = []
        for name, (cell_name, pins) in netlist.insts.items():
            cell = self.cells.get(cell_name)
            if cell is None:
                continue
            outputs = [pin for pin in pins if cell["pins"].get(pin) == "output" and pins[pin]]
            if not outputs:
                continue
            if cell_name in self.macros:
                for pin in outputs:
                    self.value[pins[pin]] = self.source(f"macro:{name}/{pin}")
                continue
            if cell["storage"]:
                state = self.state_words(name, cell)
                for pin in outputs:
                    function = self.function(cell_name, pin)
                    self.value[pins[pin]] = function(state, self.mask) if function else 0
                continue
            if cell["gate"]:
                for pin in outputs:
                    self.value[pins[pin]] = 0
                continue
            inputs = [net for pin, net in pins.items() if cell["pins"].get(pin) != "output" and net]
            pending[name] = len(set(inputs))
            if pending[name] == 0:
                ready.append(name)
        consumers = defaultdict(list)
        for name in pending:
            cell_name, pins = netlist.insts[name]
            cell = self.cells[cell_name]
            for net in set(net for pin, net in pins.items() if cell["pins"].get(pin) != "output" and net):
                consumers[net].append(name)
        known = set(self.value)
        for net in list(known):
            for name in consumers.get(net, []):
                pending[name] -= 1
                if pending[name] == 0:
                    ready.append(name)
        undriven = set()
        while True:
            while ready:
                name = ready.pop()
                order.append(name)
                for net in self.evaluate(name):
                    if net in known:
                        continue
                    known.add(net)
                    for consumer in consumers.get(net, []):
                        pending[consumer] -= 1
                        if pending[consumer] == 0:
                            ready.append(consumer)
            # Nets that nothing drives read 0
            stuck = [name for name, count in pending.items() if count > 0]
            fresh = set()
            for name in stuck:
                cell_name, pins = netlist.insts[name]
                cell = self.cells[cell_name]
                for pin, net in pins.items():
                    if net and cell["pins"].get(pin) != "output" and net not in known and net not in netlist.driver:
                        fresh.add(net)
            if not fresh:
                break
            for net in fresh:
                undriven.add(net)
                self.value[net] = 0
                known.add(net)
                for consumer in consumers.get(net, []):
                    pending[consumer] -= 1
                    if pending[consumer] == 0:
                        ready.append(consumer)
        loops = [name for name, count in pending.items() if count > 0]
        if loops:
            sys.exit(f"eco_patch: combinational loop or unknown driver at {loops[:5]}")
        self.order = order
        self.undriven = undriven
        return self.value

    def function(self, cell_name, pin):
        key = (cell_name, pin)
        if key not in self.functions:
            text = self.cells[cell_name]["functions"].get(pin)
            self.functions[key] = compile_function(text) if text else None
        return self.functions[key]

    def evaluate(self, name):
        cell_name, pins = self.netlist.insts[name]
        cell = self.cells[cell_name]
        values = {pin: self.value.get(net, 0) for pin, net in pins.items() if cell["pins"].get(pin) != "output" and net}
        for pin in cell["pins"]:
            values.setdefault(pin, 0)
        written = []
        for pin, net in pins.items():
            if net and cell["pins"].get(pin) == "output":
                function = self.function(cell_name, pin)
                if function is None:
                    sys.exit(f"eco_patch: {cell_name}/{pin} has no function")
                self.value[net] = function(values, self.mask)
                written.append(net)
        return written

    def input_word(self, name, pin):
        net = self.netlist.insts[name][1].get(pin)
        return self.value.get(net, 0) if net else 0

    def next_state(self, name):
        """The register's next value, as the register's own polarity."""
        cell_name, pins = self.netlist.insts[name]
        cell = self.cells[cell_name]
        values = {pin: self.input_word(name, pin) for pin in cell["pins"] if cell["pins"][pin] != "output"}
        word = compile_function(cell["storage"]["next"])(values, self.mask)
        return word if self.polarity(cell) else self.mask ^ word



    def point_nets(self, key, netlist=None):
        """The nets that an end point reads."""
        netlist = netlist or self.netlist
        kind, rest = key.split(":", 1)
        if kind == "reg":
            cell_name, pins = netlist.insts[rest]
            cell = self.cells[cell_name]
            clock = cell["storage"]["clock"].strip("!")
            return [net for pin, net in pins.items() if net and cell["pins"].get(pin) != "output" and pin != clock]
        if kind == "gate":
            return [self.gate_net(key, netlist)]
        if kind == "macro":
            inst, pin = rest.split("/", 1)
            return [netlist.insts[inst][1][pin]]
        return [netlist.net_of(rest)]

    def gate_net(self, key, netlist):
        gate = self.gates[key] if netlist is self.netlist else self.other_gates[key]
        cell_name, pins = netlist.insts[gate]
        return pins[self.cells[cell_name]["enable_pin"]]

    def point(self, key):
        kind, rest = key.split(":", 1)
        if kind == "reg":
            return self.next_state(rest)
        if kind == "gate":
            return self.value.get(self.gate_net(key, self.netlist), 0)
        if kind == "macro":
            inst, pin = rest.split("/", 1)
            net = self.netlist.insts[inst][1].get(pin)
            return self.value.get(net, 0) if net else 0
        return self.value.get(self.netlist.net_of(rest), 0)

    def readers(self):
        """End points by the nets they read."""
        if not hasattr(self, "reader_map"):
            self.reader_map = defaultdict(list)
            for key in self.keys:
                for net in self.point_nets(key):
                    self.reader_map[net].append(key)
            self.position = {name: index for index, name in enumerate(self.order)}
        return self.reader_map

    def propagate(self, net, word):
        """Values of the fan-out of a net forced to a word, as a new dict."""
        readers = self.readers()
        insts, nets = fanout(self.netlist, self.cells, net)
        saved = self.value
        overlay = dict()
        self.value = _Overlay(saved, overlay)
        overlay[net] = word
        for name in sorted(insts, key=lambda name: self.position.get(name, 0)):
            self.evaluate(name)
        self.value = saved
        keys = set()
        for other in nets:
            keys.update(readers.get(other, []))
        return overlay, keys

    def trial(self, net, word, targets, bad):
        overlay, keys = self.propagate(net, word)
        saved = self.value
        self.value = _Overlay(saved, overlay)
        gain = loss = 0
        for key in keys:
            if key not in targets:
                continue
            right = self.point(key) == targets[key]
            if key in bad and right:
                gain += 1
            elif key not in bad and not right:
                loss += 1
        self.value = saved
        return gain, loss

    def commit(self, net, word):
        overlay, keys = self.propagate(net, word)
        self.value.update(overlay)


class _Overlay(dict):
    """A dict that reads through to a base dict."""

    def __init__(self, base, top):
        super().__init__()
        self.base = base
        self.top = top

    def get(self, key, default=None):
        if key in self.top:
            return self.top[key]
        return self.base.get(key, default)

    def __getitem__(self, key):
        if key in self.top:
            return self.top[key]
        return self.base[key]

    def __setitem__(self, key, value):
        self.top[key] = value

    def __contains__(self, key):
        return key in self.top or key in self.base


# ------------------------------------------------------------------------------
# Proofs
# ------------------------------------------------------------------------------


def compile_smt(expression):
    """A Liberty expression as an SMT-LIB template over {PIN} fields."""
    tokens = re.findall(r"[A-Za-z_][\w]*|[01]|[!()'+*^|&]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        left = parse_xor()
        while peek() in ("+", "|"):
            take()
            left = f"(or {left} {parse_xor()})"
        return left

    def parse_xor():
        left = parse_and()
        while peek() == "^":
            take()
            left = f"(xor {left} {parse_and()})"
        return left

    def parse_and():
        left = parse_unary()
        while True:
            token = peek()
            if token in ("*", "&"):
                take()
                left = f"(and {left} {parse_unary()})"
            elif token is not None and (token == "(" or token == "!" or re.match(r"[A-Za-z_01]", token)):
                left = f"(and {left} {parse_unary()})"
            else:
                return left

    def parse_unary():
        token = take()
        if token == "!":
            value = f"(not {parse_unary()})"
        elif token == "(":
            value = parse_or()
            take()
        elif token == "0":
            value = "false"
        elif token == "1":
            value = "true"
        else:
            value = "{" + token + "}"
        while peek() == "'":
            take()
            value = f"(not {value})"
        return value

    return parse_or()


class Prover:
    """Equivalence of single nets of the two netlists by an SMT solver."""

    def __init__(self, cells, fixed, macros, timeout_ms):
        self.cells = cells
        self.fixed = fixed
        self.macros = macros
        self.process = subprocess.Popen(["z3", "-in"], stdin=subprocess.PIPE, stdout=subprocess.PIPE,
                                        text=True, bufsize=1)
        self.send(f"(set-option :timeout {timeout_ms})")
        self.symbols = {}
        self.keys = {}
        self.defined = {}
        self.replace = {}
        self.templates = {}
        self.counter = 0
        self.queries = 0
        self.undecided = 0
        self.solve_time = 0.0
        self.model_time = 0.0

    def send(self, line):
        self.process.stdin.write(line + "\n")

    def source(self, key):
        if key in self.fixed:
            return "true" if self.fixed[key] else "false"
        if key not in self.symbols:
            symbol = f"s{len(self.symbols)}"
            self.symbols[key] = symbol
            self.keys[symbol] = key
            self.send(f"(declare-const {symbol} Bool)")
        return self.symbols[key]

    def template(self, cell_name, pin):
        key = (cell_name, pin)
        if key not in self.templates:
            self.templates[key] = compile_smt(self.cells[cell_name]["functions"][pin])
        return self.templates[key]

    def fill(self, template, values):
        return re.sub(r"\{(\w+)\}", lambda match: values.get(match.group(1), "false"), template)

    def net(self, tag, netlist, net):
        """The symbol of a net, defining its cone first."""
        if net == "CONST0":
            return "false"
        if net == "CONST1":
            return "true"
        stack = [net]
        while stack:
            current = stack[-1]
            key = (tag, current)
            if key in self.defined:
                stack.pop()
                continue
            if tag.startswith("sub") and current in self.replace:
                self.defined[key] = self.replace[current]
                stack.pop()
                continue
            driver = netlist.driver.get(current)
            if driver is None:
                self.defined[key] = "false"
                stack.pop()
                continue
            name, pin = driver
            if name == "PORT":
                self.defined[key] = self.source("port:" + pin)
                stack.pop()
                continue
            cell_name, pins = netlist.insts[name]
            cell = self.cells[cell_name]
            if cell_name in self.macros:
                self.defined[key] = self.source(f"macro:{name}/{pin}")
                stack.pop()
                continue
            if cell["gate"]:
                self.defined[key] = "false"
                stack.pop()
                continue
            if cell["storage"]:
                storage = cell["storage"]
                state = self.source("reg:" + name)
                first = state if polarity(cell) else f"(not {state})"
                values = {storage["state"]: first, storage["inverse"]: f"(not {first})"}
                self.define(key, self.fill(self.template(cell_name, pin), values))
                stack.pop()
                continue
            inputs = [other for other_pin, other in pins.items()
                      if other and cell["pins"].get(other_pin) != "output"]
            waiting = [other for other in inputs if (tag, other) not in self.defined]
            if waiting:
                stack.extend(waiting)
                continue
            values = {other_pin: self.defined[(tag, other)] for other_pin, other in pins.items()
                      if other and cell["pins"].get(other_pin) != "output"}
            self.define(key, self.fill(self.template(cell_name, pin), values))
            stack.pop()
        return self.defined[(tag, net)]

    def define(self, key, expression):
        self.counter += 1
        symbol = f"d{self.counter}"
        self.send(f"(define-fun {symbol} () Bool {expression})")
        self.defined[key] = symbol

    def next_state(self, tag, netlist, name):
        cell_name, pins = netlist.insts[name]
        cell = self.cells[cell_name]
        values = {}
        for pin in cell["pins"]:
            if cell["pins"][pin] != "output":
                net = pins.get(pin)
                values[pin] = self.net(tag, netlist, net) if net else "false"
        expression = self.fill(compile_smt(cell["storage"]["next"]), values)
        return expression if polarity(cell) else f"(not {expression})"

    def equal(self, left, right, inverted=False, model=None):
        """True only when proved; a counterexample or a time-out is False.
        With a dict as model, a counterexample's source values go into it."""
        self.queries += 1
        relation = "distinct" if not inverted else "="
        self.send("(push 1)")
        self.send(f"(assert ({relation} {left} {right}))")
        self.send("(check-sat)")
        self.process.stdin.flush()
        started = time.time()
        answer = self.process.stdout.readline().strip()
        self.solve_time += time.time() - started
        started = time.time()
        if answer == "sat" and model is not None:
            self.send("(get-model)")
            self.process.stdin.flush()
            text = ""
            depth = 0
            while True:
                line = self.process.stdout.readline()
                text += line
                depth += line.count("(") - line.count(")")
                if depth <= 0 and text.strip():
                    break
            for symbol, value in re.findall(r"define-fun (s\d+) \(\) Bool\s+(true|false)", text):
                model[self.keys[symbol]] = value == "true"
        self.model_time += time.time() - started
        self.send("(pop 1)")
        if answer == "unknown":
            self.undecided += 1
        elif answer not in ("sat", "unsat"):
            sys.exit(f"eco_patch: the solver answered '{answer}'")
        return answer == "unsat"

    def close(self):
        self.process.stdin.close()
        self.process.wait()


def polarity(cell):
    """True when the storage variable holds the register's value."""
    test = {pin: 0 for pin in cell["pins"]}
    test["D"] = 1
    return bool(compile_function(cell["storage"]["next"])(test, 1) & 1)


# ------------------------------------------------------------------------------
# End points
# ------------------------------------------------------------------------------

CLOCK_PINS = {"CLK", "clk"}
SCAN_PINS = {"SI", "SE"}


def clock_source(netlist, cells, net, seen=None):
    """The clock gate or port that a clock net comes from, through buffers."""
    while True:
        driver = netlist.driver.get(net)
        if driver is None:
            return None
        name, pin = driver
        if name == "PORT":
            return "port:" + pin
        cell_name, pins = netlist.insts[name]
        cell = cells[cell_name]
        if cell["gate"]:
            return name
        inputs = [p for p in pins if cell["pins"].get(p) != "output" and pins[p]]
        if len(inputs) != 1:
            return "logic:" + name
        net = pins[inputs[0]]


def end_points(netlist, cells, sim, macros):
    """Next values of registers and gates, and values at macro inputs and outputs."""
    points = {}
    gated = {}
    gate_members = defaultdict(list)
    for name, (cell_name, pins) in netlist.insts.items():
        cell = cells.get(cell_name)
        if cell is None:
            continue
        if cell["storage"]:
            points["reg:" + name] = sim.next_state(name)
            clock_net = pins.get("CLK") or pins.get(cell["storage"]["clock"].strip("!"))
            source = clock_source(netlist, cells, clock_net)
            gated[name] = source
            gate_members[source].append(name)
        elif cell_name in macros:
            for pin, net in pins.items():
                if cell["pins"].get(pin) != "output" and pin not in CLOCK_PINS and not pin.startswith("clk"):
                    points[f"macro:{name}/{pin}"] = sim.value.get(net, 0) if net else 0
    for port in netlist.outputs:
        points["port:" + port] = sim.value.get(netlist.net_of(port), 0)
    gates = {}
    for source, members in gate_members.items():
        if source and not source.startswith("port:") and not source.startswith("logic:"):
            key = "gate:" + min(members)
            cell_name, pins = netlist.insts[source]
            enable = cells[cell_name]["enable_pin"]
            gates[key] = source
            points[key] = sim.value.get(pins.get(enable), 0)
    return points, gated, gates


# ------------------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------------------


def point_equal(prover, key, old, new, old_gates, new_gates, cells, model=None, tag="old"):
    kind, rest = key.split(":", 1)
    if kind == "reg":
        left = prover.next_state(tag, old, rest)
        right = prover.next_state("new", new, rest)
    elif kind == "gate":
        old_gate, new_gate = old_gates[key], new_gates[key]
        left = prover.net(tag, old, old.insts[old_gate][1][cells[old.insts[old_gate][0]]["enable_pin"]])
        right = prover.net("new", new, new.insts[new_gate][1][cells[new.insts[new_gate][0]]["enable_pin"]])
    elif kind == "macro":
        inst, pin = rest.split("/", 1)
        left = prover.net(tag, old, old.insts[inst][1][pin])
        right = prover.net("new", new, new.insts[inst][1][pin])
    else:
        left = prover.net(tag, old, old.net_of(rest))
        right = prover.net("new", new, new.net_of(rest))
    return prover.equal(left, right, model=model)


def popcount(word):
    return bin(word).count("1")


class Patch:
    def __init__(self, old, new, cells, old_values, new_values, mask, least, prover):
        self.prover = prover
        self.refused = 0
        self.old = old
        self.new = new
        self.cells = cells
        self.mask = mask
        self.least = least
        self.new_values = new_values
        self.by_value = {}
        for net, word in old_values.items():
            if net.startswith("CONST") or net not in old.driver:
                continue
            self.by_value.setdefault(word, []).append(net)
        self.cache = {}
        self.added = []          # (name, cell, {pin: net})
        self.new_nets = []
        self.rewired = []        # (inst, pin, old net, new net)
        self.counter = 0
        self.cuts = 0
        self.copied = {}
        self.tainted = set()
        self.forced = set()

    def usable(self, word):
        ones = popcount(word)
        return self.least <= ones <= self.mask.bit_length() - self.least

    def reuse(self, net, word):
        """An old net proved to carry the new net's function, or its complement."""
        if not self.usable(word):
            return None
        new_symbol = self.prover.net("new", self.new, net)
        for candidate_word, inverted in ((word, False), (self.mask ^ word, True)):
            nets = [other for other in self.by_value.get(candidate_word, []) if other not in self.tainted]
            for candidate in self.ranked(nets)[:3]:
                old_symbol = self.prover.net("old", self.old, candidate)
                if self.prover.equal(new_symbol, old_symbol, inverted):
                    self.cuts += 1
                    return self.invert(candidate) if inverted else candidate
                self.refused += 1
        return None

    def ranked(self, nets):
        def rank(net):
            name, pin = self.old.driver[net]
            if name == "PORT":
                return (0, net)
            cell = self.old.insts[name][0]
            return (1 if cell.startswith(("BUF", "HB")) else 0, net)
        return sorted(nets, key=rank)

    def best(self, nets):
        """An old net to reuse, preferring one driven by logic over a buffer."""
        def rank(net):
            name, pin = self.old.driver[net]
            if name == "PORT":
                return (0, net)
            cell = self.old.insts[name][0]
            return (1 if cell.startswith(("BUF", "HB")) else 0, net)
        return min(nets, key=rank)

    def realize(self, net):
        """An old or added net that carries the new net's values."""
        if net in self.cache:
            return self.cache[net]
        word = self.new_values.get(net, 0)
        if net == "CONST0" or net == "CONST1":
            result = net
        else:
            result = self.reuse(net, word)
            if result is None:
                result = self.copy(net)
        self.cache[net] = result
        return result

    def fresh(self, stem):
        self.counter += 1
        return f"eco_{stem}_{self.counter}"

    def invert(self, net):
        key = ("invert", net)
        if key in self.cache:
            return self.cache[key]
        out = self.fresh("net")
        self.new_nets.append(out)
        self.added.append((self.fresh("inv"), "INVx1_ASAP7_75t_R", {"A": net, "Y": out}))
        self.cache[key] = out
        return out

    def copy(self, net):
        driver = self.new.driver.get(net)
        if driver is None:
            sys.exit(f"eco_patch: new net {net} has no driver")
        name, pin = driver
        if name == "PORT":
            return self.old.net_of(pin)
        if name in self.copied:
            return self.copied[name][pin]
        cell_name, pins = self.new.insts[name]
        cell = self.cells[cell_name]
        if cell["storage"] or cell["gate"]:
            sys.exit(f"eco_patch: register or gate {name} of the new netlist has no match in the old one")
        connections = {}
        for other_pin, other_net in pins.items():
            if other_net is None:
                continue
            if cell["pins"].get(other_pin) == "output":
                continue
            connections[other_pin] = self.realize(other_net)
        outputs = {}
        for other_pin, other_net in pins.items():
            if cell["pins"].get(other_pin) == "output" and other_net:
                outputs[other_pin] = self.fresh("net")
                self.new_nets.append(outputs[other_pin])
                connections[other_pin] = outputs[other_pin]
        self.copied[name] = outputs
        self.added.append((self.fresh("cell"), cell_name, connections))
        return outputs[pin]


# ------------------------------------------------------------------------------
# Substitution
# ------------------------------------------------------------------------------


def fanout(netlist, cells, net):
    """Instances and nets in the transitive fan-out of a net, up to registers."""
    insts = set()
    nets = {net}
    stack = [net]
    while stack:
        current = stack.pop()
        for name, pin in netlist.loads.get(current, []):
            if name == "PORT" or name in insts:
                continue
            cell_name, pins = netlist.insts[name]
            cell = cells.get(cell_name)
            if cell is None or cell["storage"] or cell["gate"] or not cell["functions"]:
                continue
            insts.add(name)
            for other_pin, other in pins.items():
                if other and cell["pins"].get(other_pin) == "output" and other not in nets:
                    nets.add(other)
                    stack.append(other)
    return insts, nets


def proved_gain(patch, sim, chosen, candidate, new_points, bad):
    """The end points that a substitution fixes in simulation and not in proof."""
    gain, old_net, new_net, inverted, word = candidate
    prover = patch.prover
    prover.trial = getattr(prover, "trial", 0) + 1
    tag = f"sub{prover.trial}"
    prover.replace = {}
    for earlier_old, earlier_new, earlier_inverted in chosen + [(old_net, new_net, inverted)]:
        symbol = prover.net("new", patch.new, earlier_new)
        prover.replace[earlier_old] = f"(not {symbol})" if earlier_inverted else symbol
    overlay, keys = sim.propagate(old_net, word)
    saved = sim.value
    sim.value = _Overlay(saved, overlay)
    fixed = [key for key in keys if key in bad and sim.point(key) == new_points[key]]
    sim.value = saved
    refuted = []
    for key in fixed:
        kind, rest = key.split(":", 1)
        if kind == "reg":
            left = prover.next_state(tag, patch.old, rest)
            right = prover.next_state("new", patch.new, rest)
        elif kind == "gate":
            left = prover.net(tag, patch.old, sim.gate_net(key, patch.old))
            right = prover.net("new", patch.new, sim.gate_net(key, patch.new))
        else:
            continue
        if not prover.equal(left, right):
            refuted.append(key)
    return fixed, refuted


def substitute(patch, sim, new_points, changed, limit_trials, barred):
    """Greedy choice of old nets whose loads move to a new net."""
    old, new, cells = patch.old, patch.new, patch.cells
    bad = {key for key in changed if sim.point(key) != new_points[key]}

    # New nets of the changed cones that no old net carries
    candidates = []
    seen = set()
    stack = []
    for key in changed:
        for net in sim.point_nets(key, new):
            stack.append(net)
    while stack:
        net = stack.pop()
        if net in seen or net.startswith("CONST"):
            continue
        seen.add(net)
        word = patch.new_values.get(net, 0)
        if word in patch.by_value or (patch.mask ^ word) in patch.by_value:
            continue
        driver = new.driver.get(net)
        if driver is None or driver[0] == "PORT":
            continue
        cell = cells[new.insts[driver[0]][0]]
        if cell["storage"] or cell["gate"]:
            continue
        candidates.append(net)
        for pin, other in new.insts[driver[0]][1].items():
            if other and cell["pins"].get(pin) != "output":
                stack.append(other)

    # Old nets that agree with a candidate wherever no end point changed
    region = 0
    for key in bad:
        region |= sim.point(key) ^ new_points[key]
    outside = patch.mask ^ region
    pairs = []
    def combinational(net):
        driver = old.driver.get(net)
        if driver is None or driver[0] == "PORT":
            return False
        cell = cells.get(old.insts[driver[0]][0])
        return cell is not None and not cell["storage"] and not cell["gate"] and bool(cell["functions"])

    old_nets = [net for net in sim.value if combinational(net)
                and not any(name == "PORT" for name, pin in old.loads.get(net, []))]
    for net in candidates:
        word = patch.new_values[net]
        for other in old_nets:
            difference = word ^ sim.value[other]
            if difference and not difference & outside:
                pairs.append((-len(fanout(old, cells, other)[0]), other, net, False))
            elif difference != patch.mask and not (patch.mask ^ difference) & outside:
                pairs.append((-len(fanout(old, cells, other)[0]), other, net, True))
    pairs.sort()
    log(f"{len(candidates)} new nets, {len(pairs)} old nets near them")

    chosen = []
    tainted = set()
    improved = True
    while improved and bad:
        improved = False
        best = None
        for distance, old_net, new_net, inverted in pairs[:limit_trials]:
            if old_net in tainted or old_net in barred:
                continue
            word = patch.new_values[new_net]
            if inverted:
                word = patch.mask ^ word
            gain, loss = sim.trial(old_net, word, new_points, bad)
            if loss == 0 and gain > 0 and (best is None or gain > best[0]):
                best = (gain, old_net, new_net, inverted, word)
        if best:
            gain, old_net, new_net, inverted, word = best
            fixed, refuted = proved_gain(patch, sim, chosen, best, new_points, bad)
            if len(refuted) * 4 > len(fixed):
                log(f"substitution of {old_net} refuted at {len(refuted)} of {len(fixed)} end points")
                barred.add(old_net)
                improved = True
                continue
            patch.forced.update(refuted)
            sim.commit(old_net, word)
            insts, nets = fanout(old, cells, old_net)
            tainted |= nets
            patch.tainted |= nets
            chosen.append((old_net, new_net, inverted))
            bad = {key for key in bad if sim.point(key) != new_points[key] and key not in patch.forced}
            improved = True
    return chosen


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------


def log(text):
    print(f"eco_patch: {time.strftime('%H:%M:%S')} {text}", file=sys.stderr, flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--old-def", required=True)
    parser.add_argument("--new-verilog", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--macros", nargs="+", default=[])
    parser.add_argument("--hold", nargs="*", default=[], help="PORT=VALUE held in both netlists")
    parser.add_argument("--inserted", nargs="*", default=[],
                        help="output ports that the layout flow rewired, not compared")
    parser.add_argument("--words", type=int, default=8192)
    parser.add_argument("--suspects", nargs="*", default=[],
                        help="end points (reg:NAME, gate:NAME, macro:NAME/PIN) that are proved, not only simulated")
    parser.add_argument("--timeout-ms", type=int, default=60000)
    parser.add_argument("--trials", type=int, default=600,
                        help="substitutions tried in each round")
    parser.add_argument("--least", type=int, default=1,
                        help="ones and zeros that a reused net must show")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--summary", required=True)
    options = parser.parse_args()

    random.seed(options.seed)
    mask = (1 << options.words) - 1
    fixed = {}
    for item in options.hold:
        port, value = item.split("=")
        fixed["port:" + port] = int(value)

    old = read_def(options.old_def)
    new = read_verilog(options.new_verilog)
    wanted = {cell for cell, pins in old.insts.values() if any(pins.values())}
    wanted |= {cell for cell, pins in new.insts.values() if any(pins.values())}
    cells = read_liberty(options.liberty, wanted | {"INVx1_ASAP7_75t_R"})
    macros = set(options.macros)
    old.build_index(cells)
    new.build_index(cells)

    words = biased_words(old, cells, options.words, options.seed)
    old_sim = Simulator(old, cells, words, mask, fixed, macros)
    old_values = old_sim.run()
    new_sim = Simulator(new, cells, words, mask, fixed, macros)
    new_values = new_sim.run()

    old_points, old_gated, old_gates = end_points(old, cells, old_sim, macros)
    new_points, new_gated, new_gates = end_points(new, cells, new_sim, macros)

    missing = sorted(set(new_points) - set(old_points))
    if missing:
        sys.exit(f"eco_patch: end points of the new netlist missing in the old one: {missing[:10]}")
    for name, source in new_gated.items():
        old_source = old_gated.get(name)
        new_key = source if not source or source.startswith(("port:", "logic:")) else "gate:" + min(
            member for member, other in new_gated.items() if other == source)
        old_key = old_source if not old_source or old_source.startswith(("port:", "logic:")) else "gate:" + min(
            member for member, other in old_gated.items() if other == old_source)
        if new_key != old_key:
            sys.exit(f"eco_patch: register {name} is clocked from {new_key} in the new netlist and {old_key} in the old")

    inserted = [re.compile(fnmatch.translate("port:" + pattern)) for pattern in options.inserted]
    for points in (old_points, new_points):
        for key in [key for key in points if any(pattern.match(key) for pattern in inserted)]:
            del points[key]
    changed = {key for key in new_points if new_points[key] != old_points[key]}
    log(f"{len(changed)} end points differ in simulation")
    prover = Prover(cells, fixed, macros, options.timeout_ms)

    # End points where the change can act are proved equal. One that the
    # simulation does not tell apart is rebuilt from its cone.
    suspects = [re.compile(fnmatch.translate(pattern)) for pattern in options.suspects]
    proved = 0
    unseen = set()
    for key in sorted(new_points):
        if key in changed or not any(pattern.match(key) for pattern in suspects):
            continue
        if point_equal(prover, key, old, new, old_gates, new_gates, cells):
            proved += 1
        else:
            changed.add(key)
            unseen.add(key)
    log(f"{proved} suspects proved equal, {len(unseen)} differ only in proof")
    changed = sorted(changed)

    # A substitution that the proofs refute is barred, and the patch is
    # built again from the start netlist.
    pristine = {name: [cell_name, dict(pins)] for name, (cell_name, pins) in old.insts.items()}

    # Cells that already drive nothing, such as the buffers of unread input
    # ports, are not the patch's to remove.
    unloaded = set()
    for name, (cell_name, pins) in old.insts.items():
        cell = cells.get(cell_name)
        if cell is None:
            continue
        outputs = [net for pin, net in pins.items() if cell["pins"].get(pin) == "output"]
        if outputs and all(net is None or not old.loads.get(net) for net in outputs):
            unloaded.add(name)
    barred = set()
    for attempt in range(6):
        old.insts = {name: [cell_name, dict(pins)] for name, (cell_name, pins) in pristine.items()}
        old.build_index(cells)
        old_sim = Simulator(old, cells, words, mask, fixed, macros)
        old_values = old_sim.run()
        old_sim.gates, old_sim.other_gates = old_gates, new_gates
        old_sim.keys = sorted(new_points)
        patch = Patch(old, new, cells, old_values, new_values, mask, options.least, prover)

        # Old nets that differ from a new net only in a few words are tried as
        # the place of the change: moving their loads to the new net fixes the
        # end points behind them without copying the logic that they feed.
        substitutions = substitute(patch, old_sim, new_points, changed, options.trials, barred)
        log(f"{len(substitutions)} nets substituted")
        for old_net, new_net, inverted in substitutions:
            target = patch.realize(new_net)
            if inverted:
                target = patch.invert(target)
            for inst, pin in list(old.loads.get(old_net, [])):
                if pin in SCAN_PINS and cells[old.insts[inst][0]]["storage"]:
                    continue
                patch.rewired.append((inst, pin, old_net, target))
        remaining = sorted(key for key in changed
                           if key in unseen or key in patch.forced or old_sim.point(key) != new_points[key])

        # Rebuild each end point that is still wrong from the new cone
        for key in remaining:
            kind, rest = key.split(":", 1)
            if kind == "reg":
                cell_name, pins = new.insts[rest]
                net = pins["D"]
                old_pin = "D"
                inst = rest
            elif kind == "gate":
                new_gate = new_gates[key]
                cell_name, pins = new.insts[new_gate]
                net = pins[cells[cell_name]["enable_pin"]]
                inst = old_gates[key]
                old_pin = cells[old.insts[inst][0]]["enable_pin"]
            elif kind == "macro":
                inst, old_pin = rest.split("/", 1)
                net = new.insts[inst][1][old_pin]
            else:
                sys.exit(f"eco_patch: output {rest} changed, which this patch does not rebuild")
            target = patch.realize(net)
            before = old.insts[inst][1].get(old_pin)
            patch.rewired.append((inst, old_pin, before, target))

        log(f"{len(remaining)} end points rebuilt, {len(patch.added)} cells added")

        # Apply to the old netlist, then sweep gates left without loads
        for name, cell_name, connections in patch.added:
            old.insts[name] = [cell_name, dict(connections)]
        for inst, pin, before, target in patch.rewired:
            old.insts[inst][1][pin] = target
        old.build_index(cells)
        removed = []
        keep_kinds = set(macros)
        while True:
            dead = []
            for name, (cell_name, pins) in old.insts.items():
                cell = cells.get(cell_name)
                if cell is None or cell["storage"] or cell["gate"] or cell_name in keep_kinds:
                    continue
                outputs = [net for pin, net in pins.items() if cell["pins"].get(pin) == "output"]
                if not outputs:
                    continue
                if name not in unloaded and all(net is None or not old.loads.get(net) for net in outputs):
                    dead.append(name)
            if not dead:
                break
            for name in dead:
                removed.append((name, old.insts[name][0]))
                del old.insts[name]
            old.build_index(cells)

        # The patched netlist must now match the new one at every end point
        check_words = {}
        random.seed(options.seed + 1)
        check_old = Simulator(old, cells, check_words, mask, fixed, macros)
        check_old.run()
        check_new = Simulator(new, cells, check_words, mask, fixed, macros)
        check_new.run()
        patched_points, _, _ = end_points(old, cells, check_old, macros)
        fresh_points, _, _ = end_points(new, cells, check_new, macros)
        mismatches = sorted(key for key in fresh_points if fresh_points[key] != patched_points.get(key)
                            and not any(pattern.match(key) for pattern in inserted))
        patched_gates = {key: value for key, value in old_gates.items()}
        unproved = []
        for key in sorted(fresh_points):
            if key in changed or any(pattern.match(key) for pattern in suspects):
                if not point_equal(prover, key, old, new, patched_gates, new_gates, cells, tag=f"patched{attempt}"):
                    unproved.append(key)
        log(f"{len(mismatches)} end points differ in simulation after the patch, {len(unproved)} unproved")
        mismatches = sorted(set(mismatches) | set(unproved))


        if not mismatches:
            break
        old.insts = {name: [cell_name, dict(pins)] for name, (cell_name, pins) in pristine.items()}
        old.build_index(cells)
        blamed = set()
        for old_net, new_net, inverted in substitutions:
            insts, nets = fanout(old, cells, old_net)
            readers = set()
            for net in nets:
                readers.update(old_sim.reader_map.get(net, []))
            if readers & set(mismatches):
                blamed.add(old_net)
        log(f"attempt {attempt}: {len(mismatches)} end points unproved, {len(blamed)} substitutions barred")
        if not blamed:
            break
        barred |= blamed
    added_cells = [(name, cell) for name, cell, _ in patch.added]
    touched = {net for _, _, connections in patch.added for net in connections.values()}
    touched |= {net for inst, pin, before, target in patch.rewired for net in (before, target) if net}
    touched |= {net for name, cell in removed for net in pristine[name][1].values() if net}
    summary = {
        "end_points": len(new_points),
        "changed": changed,
        "cells_added": len(added_cells),
        "cells_removed": len(removed),
        "nets_added": len(patch.new_nets),
        "pins_rewired": len(patch.rewired),
        "nets_touched": len(touched),
        "reused_nets": patch.cuts,
        "substitutions": [[old_net, new_net, inverted] for old_net, new_net, inverted in substitutions],
        "end_points_rebuilt": len(remaining),
        "changed_in_proof_only": sorted(unseen),
        "reuse_refused": patch.refused,
        "suspects_proved": proved,
        "solver_queries": prover.queries,
        "solver_undecided": prover.undecided,
        "mismatches_after_patch": mismatches,
        "undriven_old": sorted(old_sim.undriven)[:20],
        "undriven_new": sorted(new_sim.undriven)[:20],
    }
    with open(options.summary, "w") as handle:
        json.dump(summary, handle, indent=2)
        handle.write("\n")

    with open(options.report, "w") as handle:
        handle.write(f"end points compared   {len(new_points)}\n")
        handle.write(f"end points changed    {len(changed)}\n")
        handle.write(f"cells added           {len(added_cells)}\n")
        handle.write(f"cells removed         {len(removed)}\n")
        handle.write(f"nets touched          {len(touched)}\n")
        handle.write(f"old nets reused       {patch.cuts}\n")
        handle.write(f"nets substituted      {len(substitutions)}\n")
        handle.write(f"end points rebuilt    {len(remaining)}\n")
        handle.write(f"reuse refused         {patch.refused}\n")
        handle.write(f"suspects proved equal {proved}\n")
        handle.write(f"solver queries        {prover.queries} ({prover.undecided} undecided)\n")
        handle.write(f"mismatches after      {len(mismatches)}\n\n")
        for key in changed:
            handle.write(f"changed  {key}\n")
        for name, cell in added_cells:
            handle.write(f"added    {name} {cell}\n")
        for name, cell in removed:
            handle.write(f"removed  {name} {cell}\n")
        for inst, pin, before, target in patch.rewired:
            handle.write(f"rewired  {inst}/{pin} {before} -> {target}\n")
        for key in mismatches:
            handle.write(f"MISMATCH {key}\n")

    prover.close()
    write_tcl(options.tcl, patch, removed, old)
    if mismatches:
        sys.exit(f"eco_patch: {len(mismatches)} end points still differ after the patch, first {mismatches[:5]}")
    print(f"eco_patch: {len(changed)} end points changed, {len(added_cells)} cells added, "
          f"{len(removed)} removed, {patch.cuts} old nets reused")


def tcl_word(name):
    return "{" + name + "}"


def write_tcl(path, patch, removed, old):
    lines = [
        "# Generated by flow/eco_patch.py from the routed and the resynthesized netlists",
        "set block [ord::get_db_block]",
        "set db [ord::get_db]",
        "",
        "proc eco_find_net {block name} {",
        "  foreach form [list $name [string map {[ \\\\[ ] \\\\]} $name]] {",
        "    set net [$block findNet $form]",
        "    if {$net ne \"NULL\" && $net ne \"\"} { return $net }",
        "  }",
        "  error \"eco: no net $name\"",
        "}",
        "proc eco_find_inst {block name} {",
        "  foreach form [list $name [string map {[ \\\\[ ] \\\\]} $name]] {",
        "    set inst [$block findInst $form]",
        "    if {$inst ne \"NULL\" && $inst ne \"\"} { return $inst }",
        "  }",
        "  error \"eco: no instance $name\"",
        "}",
        "",
        "# Nets",
    ]
    for net in patch.new_nets:
        lines.append(f"odb::dbNet_create $block {tcl_word(net)}")
    lines.append("")
    lines.append("# Cells")
    for name, cell, connections in patch.added:
        lines.append(f"set inst [odb::dbInst_create $block [$db findMaster {cell}] {tcl_word(name)}]")
        for pin, net in sorted(connections.items()):
            if net in ("CONST0", "CONST1"):
                sys.exit(f"eco_patch: constant input on {name}/{pin}")
            lines.append(f"[$inst findITerm {pin}] connect [eco_find_net $block {tcl_word(net)}]")
    lines.append("")
    lines.append("# Changed end points")
    for inst, pin, before, target in patch.rewired:
        lines.append(f"set iterm [[eco_find_inst $block {tcl_word(inst)}] findITerm {pin}]")
        lines.append("$iterm disconnect")
        lines.append(f"$iterm connect [eco_find_net $block {tcl_word(target)}]")
    lines.append("")
    lines.append("# Gates left without loads")
    for name, cell in removed:
        lines.append(f"odb::dbInst_destroy [eco_find_inst $block {tcl_word(name)}]")
    lines.append("")
    lines.append("# Nets left without pins")
    lines.append("foreach net [$block getNets] {")
    lines.append("  if {[$net isSpecial]} { continue }")
    lines.append("  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }")
    lines.append("}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
