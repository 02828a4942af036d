# ============================================================================
# netlist.py
# Flat gate netlist and cell views for the checks
# ============================================================================

import glob
import gzip
import os
import re

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LEF_DIR = os.path.join(FLOW_HOME, "platforms", "asap7", "lef")
LIB_DIR = os.path.join(FLOW_HOME, "platforms", "asap7", "lib", "NLDM")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")

# Bits of an assign statement act as a buffer cell of this name
ASSIGN = "assign"

TOKEN = re.compile(r"/\*.*?\*/|//[^\n]*|\\\S+|[A-Za-z_][A-Za-z0-9_$]*"
                   r"|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|\S", re.S)


class Unreadable(Exception):
    pass


def base_name(cell):
    return VT_SUFFIX.sub("", cell)


def is_physical(pins):
    """A cell view with supply pins only (filler, tap, decap)."""
    return not [pin for pin in pins if pin not in ("VDD", "VSS")]


# ----------------------------------------------------------------------------
# Cell views
# ----------------------------------------------------------------------------

def read_pin_directions(lef_dir=LEF_DIR):
    directions = {}
    files = glob.glob(os.path.join(lef_dir, "*.lef"))
    if not files:
        raise Unreadable(f"no LEF files in {lef_dir}")
    for path in files:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif macro and len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and len(words) >= 2 and words[0] == "DIRECTION":
                directions[macro][pin] = words[1].lower()
            elif len(words) >= 2 and words[0] == "END" and words[1] == pin:
                pin = None
            elif len(words) >= 2 and words[0] == "END" and words[1] == macro:
                macro = None
    return directions


def read_functions(lib_dir=LIB_DIR):
    """Output pin functions of the RVT cells, keyed by the name without Vt."""
    functions = {}
    files = [path for path in glob.glob(os.path.join(lib_dir, "asap7sc7p5t_*_RVT_TT_*.lib*"))
             if "FAKE" not in path]
    if not files:
        raise Unreadable(f"no RVT Liberty files in {lib_dir}")
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        cells = list(re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text))
        for index, match in enumerate(cells):
            end = cells[index + 1].start() if index + 1 < len(cells) else len(text)
            body = text[match.end():end]
            pins = list(re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)", body))
            for number, pin in enumerate(pins):
                stop = pins[number + 1].start() if number + 1 < len(pins) else len(body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]+)\"", body[pin.end():stop])
                if function:
                    functions.setdefault(base_name(match.group(1)), {})[pin.group(1)] = function.group(1)
    return functions


# ----------------------------------------------------------------------------
# Boolean functions of Liberty
# ----------------------------------------------------------------------------

def parse_function(expression):
    """Liberty function as a tree of ("not", x), ("and" | "or" | "xor", x, y),
    ("pin", name) and ("const", 0 | 1)."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[()!'*&+|^]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1] if position <= len(tokens) else None

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token == "(":
            tree = disjunction()
            if take() != ")":
                raise Unreadable(f"unbalanced function {expression}")
        elif token in ("0", "1"):
            tree = ("const", int(token))
        elif token and re.match(r"[A-Za-z_]", token):
            tree = ("pin", token)
        else:
            raise Unreadable(f"unparsed function {expression}")
        while peek() == "'":
            take()
            tree = ("not", tree)
        return tree

    def conjunction():
        tree = primary()
        while peek() is not None and peek() not in (")", "+", "|", "^"):
            if peek() in ("*", "&"):
                take()
            tree = ("and", tree, primary())
        return tree

    def exclusive():
        tree = conjunction()
        while peek() == "^":
            take()
            tree = ("xor", tree, conjunction())
        return tree

    def disjunction():
        tree = exclusive()
        while peek() in ("+", "|"):
            take()
            tree = ("or", tree, exclusive())
        return tree

    tree = disjunction()
    if position != len(tokens):
        raise Unreadable(f"unparsed function {expression}")
    return tree


def to_python(tree):
    kind = tree[0]
    if kind == "pin":
        return f"values['{tree[1]}']"
    if kind == "const":
        return "ONES" if tree[1] else "0"
    if kind == "not":
        return f"(~{to_python(tree[1])})"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({to_python(tree[1])} {operator} {to_python(tree[2])})"


def to_smt(tree, names):
    """SMT-LIB text of a function, with pins named by the names dict."""
    kind = tree[0]
    if kind == "pin":
        return names[tree[1]]
    if kind == "const":
        return "true" if tree[1] else "false"
    if kind == "not":
        return f"(not {to_smt(tree[1], names)})"
    return f"({kind} {to_smt(tree[1], names)} {to_smt(tree[2], names)})"


FUNCTIONS = {}


def evaluate(expression, values):
    """Value (0 or 1) of a Liberty function for values of its pins."""
    if expression not in FUNCTIONS:
        FUNCTIONS[expression] = eval(f"lambda values, ONES: {to_python(parse_function(expression))}")
    try:
        return FUNCTIONS[expression](values, 1) & 1
    except KeyError as error:
        raise Unreadable(f"pin {error} of function {expression} has no value")


# ----------------------------------------------------------------------------
# Verilog
# ----------------------------------------------------------------------------

class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.drivers = {}
        self.loads = {}


def tokens_of(text):
    for token in TOKEN.findall(text):
        if not token.startswith("/*") and not token.startswith("//"):
            yield token[1:] if token.startswith("\\") else token


def constant_bits(token):
    match = re.fullmatch(r"(\d*)'[sS]?([bBhHdDoO])([0-9a-fA-FxXzZ_?]+)", token)
    if not match:
        return [f"const:{bit}" for bit in format(int(token), "b")]
    width = int(match.group(1)) if match.group(1) else 32
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower()
    if base == "b":
        bits = list(digits)
    elif base == "h":
        bits = [bit for digit in digits for bit in (list("xxxx") if digit in "xz?" else format(int(digit, 16), "04b"))]
    elif base == "o":
        bits = [bit for digit in digits for bit in (list("xxx") if digit in "xz?" else format(int(digit, 8), "03b"))]
    else:
        bits = list(format(int(digits), "b")) if digits.isdigit() else ["x"]
    bits = ["0"] * max(0, width - len(bits)) + bits[-width:]
    return [f"const:{bit}" for bit in bits]


def read_verilog(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"netlist: {error}")
    try:
        return parse_verilog(path, text)
    except (IndexError, ValueError) as error:
        raise Unreadable(f"{path}: unparsed text ({error})")


def parse_verilog(path, text):
    netlist = Netlist()
    tokens = list(tokens_of(text))
    position = 0
    count = len(tokens)

    def expect(token):
        nonlocal position
        if position >= count or tokens[position] != token:
            found = tokens[position] if position < count else "end of file"
            raise Unreadable(f"{path}: expected '{token}' but found '{found}' at token {position}")
        position += 1

    def expression():
        """Bits of a connection, most significant first."""
        nonlocal position
        token = tokens[position]
        if token == "{":
            position += 1
            bits = []
            while tokens[position] != "}":
                bits += expression()
                if tokens[position] == ",":
                    position += 1
            position += 1
            return bits
        if token[0].isdigit() or token[0] == "'":
            position += 1
            return constant_bits(token)
        position += 1
        if position < count and tokens[position] == "[":
            high = int(tokens[position + 1])
            if tokens[position + 2] == ":":
                low = int(tokens[position + 3])
                position += 5
                step = -1 if high >= low else 1
                return [f"{token}[{index}]" for index in range(high, low + step, step)]
            position += 3
            return [f"{token}[{high}]"]
        if token in netlist.widths:
            high, low = netlist.widths[token]
            step = -1 if high >= low else 1
            return [f"{token}[{index}]" for index in range(high, low + step, step)]
        return [token]

    while position < count and tokens[position] != "module":
        position += 1
    expect("module")
    netlist.module = tokens[position]
    while tokens[position] != ";":
        position += 1
    position += 1

    while position < count:
        keyword = tokens[position]
        if keyword == "endmodule":
            break
        if keyword in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
            position += 1
            width = None
            if tokens[position] == "[":
                width = (int(tokens[position + 1]), int(tokens[position + 3]))
                position += 5
            while tokens[position] != ";":
                name = tokens[position]
                if name != ",":
                    if width:
                        netlist.widths[name] = width
                    if keyword in ("input", "output", "inout"):
                        netlist.ports[name] = keyword
                position += 1
            position += 1
            continue
        if keyword == "assign":
            position += 1
            left = expression()
            expect("=")
            right = expression()
            expect(";")
            if len(left) != len(right):
                raise Unreadable(f"{path}: assign of unequal widths at token {position}")
            for target, source in zip(left, right):
                netlist.instances[f"assign:{target}"] = (ASSIGN, {"A": source, "Y": target})
            continue

        cell = keyword
        position += 1
        if tokens[position] == "#":
            depth = 0
            while True:
                position += 1
                if tokens[position] == "(":
                    depth += 1
                elif tokens[position] == ")":
                    depth -= 1
                    if depth == 0:
                        position += 1
                        break
        name = tokens[position]
        position += 1
        expect("(")
        pins = {}
        while tokens[position] != ")":
            if tokens[position] == ",":
                position += 1
                continue
            expect(".")
            pin = tokens[position]
            position += 1
            expect("(")
            bits = [] if tokens[position] == ")" else expression()
            expect(")")
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for offset, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
        expect(")")
        expect(";")
        if name in netlist.instances:
            raise Unreadable(f"{path}: instance {name} defined twice")
        netlist.instances[name] = (cell, pins)
    else:
        raise Unreadable(f"{path}: no endmodule")
    return netlist


def connect(netlist, directions):
    """Fill drivers and loads from the pin directions of the cell views."""
    for port, kind in netlist.ports.items():
        bits = [port]
        if port in netlist.widths:
            high, low = netlist.widths[port]
            step = -1 if high >= low else 1
            bits = [f"{port}[{index}]" for index in range(high, low + step, step)]
        for bit in bits:
            if kind == "input":
                netlist.drivers.setdefault(bit, []).append(("PORT", port))
            else:
                netlist.loads.setdefault(bit, []).append(("PORT", bit))
    unknown = set()
    for name, (cell, pins) in netlist.instances.items():
        if cell == ASSIGN:
            cell_pins = {"A": "input", "Y": "output"}
        else:
            cell_pins = directions.get(cell)
            if cell_pins is None:
                unknown.add(cell)
                continue
        for pin, net in pins.items():
            direction = cell_pins.get(pin)
            if direction is None:
                raise Unreadable(f"pin {pin} of {cell} ({name}) is not in its LEF")
            if net.startswith("const:"):
                continue
            if direction == "output":
                netlist.drivers.setdefault(net, []).append((name, pin))
            else:
                netlist.loads.setdefault(net, []).append((name, pin))
    if unknown:
        raise Unreadable(f"cells without a LEF view: {sorted(unknown)[:5]}")


def load(path, lef_dir=LEF_DIR):
    netlist = read_verilog(path)
    connect(netlist, read_pin_directions(lef_dir))
    return netlist
