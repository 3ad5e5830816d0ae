"""Structural Verilog netlists, flattened to cells, pins and nets."""

import os
import re

KIT_VERILOG = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                           "sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd__blackbox.v")

SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")
POWER_PINS = {"VPWR", "VGND", "VPB", "VNB", "vccd1", "vssd1"}


class NetlistError(Exception):
    pass


SCANNER = re.compile(r"""
    (?P<skip>\s+|//[^\n]*|/\*.*?\*/|\(\*(?!\)).*?\*\)|`[^\n]*)
  | (?P<token>\\\S+
    | [A-Za-z_][A-Za-z0-9_$]*
    | \d*\s*'\s*[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+
    | \d+
    | \S)
""", re.S | re.X)


def tokenize(text):
    """Split Verilog into tokens, dropping comments, attributes and directives."""
    return [match.group("token") for match in SCANNER.finditer(text) if match.group("token")]


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


def parse_range(tokens, position):
    """Read [msb:lsb] at position; return ((msb, lsb), next position)."""
    if position >= len(tokens) or tokens[position] != "[":
        return None, position
    end = tokens.index("]", position)
    inner = tokens[position + 1:end]
    if ":" in inner:
        split = inner.index(":")
        msb = int("".join(inner[:split]))
        lsb = int("".join(inner[split + 1:]))
    else:
        msb = lsb = int("".join(inner))
    return (msb, lsb), end + 1


def skip_balanced(tokens, position):
    """Skip a balanced group that opens at position."""
    opening = tokens[position]
    closing = {"(": ")", "[": "]", "{": "}"}[opening]
    depth = 0
    while position < len(tokens):
        if tokens[position] == opening:
            depth += 1
        elif tokens[position] == closing:
            depth -= 1
            if depth == 0:
                return position + 1
        position += 1
    raise NetlistError("unbalanced " + opening)


DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "wand", "wor", "logic"}


def parse_declaration(module, tokens, position):
    kind = tokens[position]
    position += 1
    while position < len(tokens) and tokens[position] in ("wire", "reg", "logic", "signed", "tri"):
        position += 1
    width, position = parse_range(tokens, position)
    names = []
    while position < len(tokens) and tokens[position] not in (";", ")"):
        token = tokens[position]
        if token == ",":
            position += 1
            continue
        if token == "=":
            while tokens[position] not in (",", ";"):
                position += 1
            continue
        if token in DECLARATIONS:
            break
        names.append(plain(token))
        position += 1
    for name in names:
        if kind in ("input", "output", "inout"):
            module.direction[name] = kind
        if width is not None:
            module.ranges[name] = width
        if kind in ("supply0", "supply1"):
            module.assigns.append(([name], ["1'b1" if kind == "supply1" else "1'b0"]))
    if position < len(tokens) and tokens[position] == ";":
        position += 1
    return position, kind, names


def read_expression(tokens, position, stops):
    depth = 0
    start = position
    while position < len(tokens):
        token = tokens[position]
        if token in "([{":
            depth += 1
        elif token in ")]}":
            if depth == 0 and token in stops:
                break
            depth -= 1
        elif depth == 0 and token in stops:
            break
        position += 1
    return tokens[start:position], position


def parse_module(tokens, position):
    position += 1
    module = Module(plain(tokens[position]))
    position += 1
    if tokens[position] == "#":
        position = skip_balanced(tokens, position + 1)
    if tokens[position] == "(":
        end = skip_balanced(tokens, position)
        inner = tokens[position + 1:end - 1]
        index = 0
        while index < len(inner):
            token = inner[index]
            if token in ("input", "output", "inout"):
                index, kind, names = parse_declaration(module, inner, index)
                module.ports.extend(names)
                if index < len(inner) and inner[index] == ",":
                    index += 1
            elif token == ",":
                index += 1
            else:
                module.ports.append(plain(token))
                index += 1
        position = end
    if tokens[position] == ";":
        position += 1
    while position < len(tokens) and tokens[position] != "endmodule":
        token = tokens[position]
        if token in DECLARATIONS:
            position, kind, names = parse_declaration(module, tokens, position)
        elif token == "assign":
            position += 1
            while True:
                lhs, position = read_expression(tokens, position, ("=",))
                rhs, position = read_expression(tokens, position + 1, (",", ";"))
                module.assigns.append((lhs, rhs))
                if tokens[position] == ";":
                    position += 1
                    break
                position += 1
        elif token in ("parameter", "localparam", "defparam", "genvar"):
            while tokens[position] != ";":
                position += 1
            position += 1
        elif token in ("specify", "initial", "always", "function", "task", "generate", "primitive"):
            raise NetlistError("module %s is not structural (%s)" % (module.name, token))
        elif token == ";":
            position += 1
        else:
            cell = plain(token)
            position += 1
            if tokens[position] == "#":
                position = skip_balanced(tokens, position + 1)
            name = plain(tokens[position])
            position += 1
            if tokens[position] == "[":
                raise NetlistError("instance arrays are not read (%s)" % name)
            end = skip_balanced(tokens, position)
            inner = tokens[position + 1:end - 1]
            connections = {}
            ordered = []
            index = 0
            while index < len(inner):
                if inner[index] == ".":
                    pin = plain(inner[index + 1])
                    group_end = skip_balanced(inner, index + 2)
                    connections[pin] = inner[index + 3:group_end - 1]
                    index = group_end
                elif inner[index] == ",":
                    index += 1
                else:
                    expression, index = read_expression(inner, index, (",",))
                    ordered.append(expression)
            module.instances.append((cell, name, connections, ordered))
            position = end
            if tokens[position] == ";":
                position += 1
    return module, position + 1


def parse_text(text):
    tokens = tokenize(text)
    modules = {}
    position = 0
    while position < len(tokens):
        if tokens[position] in ("module", "macromodule"):
            module, position = parse_module(tokens, position)
            modules[module.name] = module
        else:
            position += 1
    return modules


def read_cell_pins(paths):
    """Pin directions of library cells, from their Verilog stubs."""
    pins = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"\bmodule\s+(\S+?)\s*[(#;].*?\bendmodule\b", text, flags=re.S):
            body = match.group(0)
            directions = {}
            for declaration in re.finditer(r"\b(input|output|inout)\b([^;]*);", body):
                names = re.sub(r"\[[^\]]*\]", " ", declaration.group(2))
                for name in re.findall(r"[A-Za-z_][A-Za-z0-9_$]*", names):
                    if name not in ("wire", "reg", "logic", "signed"):
                        directions[name] = declaration.group(1)
            pins[match.group(1)] = directions
    return pins


def constant_bits(token):
    match = re.match(r"(\d*)\s*'\s*[sS]?([bBoOdDhH])\s*([0-9a-fA-FxXzZ_?]+)", token)
    width = int(match.group(1)) if match.group(1) else 32
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower()
    bits = ""
    if base == "b":
        bits = digits
    elif base == "h":
        for digit in digits:
            bits += digit * 4 if digit in "xz?" else format(int(digit, 16), "04b")
    elif base == "o":
        for digit in digits:
            bits += digit * 3 if digit in "xz?" else format(int(digit, 8), "03b")
    else:
        bits = format(int(digits), "b") if digits.isdigit() else "x"
    bits = bits.rjust(width, "0")[-width:]
    return [("const", bit if bit in "01" else "x") for bit in bits]


class Netlist:
    """A flattened netlist: every bit of every net is a key (scope, name, index)."""

    def __init__(self, modules, top, cell_pins):
        if top not in modules:
            raise NetlistError("no module " + top)
        self.modules = modules
        self.top = top
        self.cell_pins = cell_pins
        self.parent = {}
        self.cells = []
        self.port_bits = []
        self.escaped_scalars = set()
        module = modules[top]
        for port in module.ports:
            for key in self.expand((), module, port):
                self.find(key)
                self.port_bits.append((key, module.direction.get(port, "inout")))
        self.flatten((), module)
        self.build()

    def find(self, key):
        self.parent.setdefault(key, key)
        root = key
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[key] != root:
            self.parent[key], key = root, self.parent[key]
        return root

    def union(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first == second:
            return
        # constants and top-level names represent their set
        if first[0] == "const" or (second[0] != "const" and len(first[0]) <= len(second[0])):
            self.parent[second] = first
        else:
            self.parent[first] = second

    def expand(self, scope, module, name):
        if name in module.ranges:
            msb, lsb = module.ranges[name]
            step = -1 if msb >= lsb else 1
            return [(scope, name, index) for index in range(msb, lsb + step, step)]
        if re.search(r"\[\d+\]$", name):
            self.escaped_scalars.add((scope, name))
        return [(scope, name, None)]

    def bits(self, scope, module, expression):
        if not expression:
            return []
        if expression[0] == "{":
            bits = []
            inner = expression[1:-1]
            if len(inner) > 1 and inner[0].isdigit() and inner[1] == "{":
                count = int(inner[0])
                return self.bits(scope, module, inner[1:]) * count
            position = 0
            while position < len(inner):
                part, position = read_expression(inner, position, (",",))
                bits.extend(self.bits(scope, module, part))
                position += 1
            return bits
        token = expression[0]
        if "'" in token:
            return constant_bits(token)
        if token.isdigit():
            return constant_bits("32'd" + token)
        name = plain(token)
        if len(expression) > 1 and expression[1] == "[":
            select, _ = parse_range(expression, 1)
            msb, lsb = select
            step = -1 if msb >= lsb else 1
            return [(scope, name, index) for index in range(msb, lsb + step, step)]
        return self.expand(scope, module, name)

    def flatten(self, scope, module):
        for lhs, rhs in module.assigns:
            left = self.bits(scope, module, lhs)
            right = self.bits(scope, module, rhs)
            if len(right) < len(left):
                right = [("const", "0")] * (len(left) - len(right)) + right
            for target, source in zip(left, right[-len(left):] if left else []):
                self.union(target, source)
        for cell, name, connections, ordered in module.instances:
            if cell in self.modules:
                child = self.modules[cell]
                child_scope = scope + (name,)
                if ordered:
                    connections = dict(zip(child.ports, ordered))
                for pin, expression in connections.items():
                    outer = self.bits(scope, module, expression)
                    inner = self.expand(child_scope, child, pin)
                    for inner_bit, outer_bit in zip(inner[-len(outer):] if outer else [], outer[-len(inner):]):
                        self.union(inner_bit, outer_bit)
                self.flatten(child_scope, child)
            else:
                if cell not in self.cell_pins:
                    # fill, tap and decap cells carry supplies only
                    if all(pin in POWER_PINS for pin in connections) and not ordered:
                        continue
                    raise NetlistError("no pin directions for cell %s (%s)" % (cell, name))
                if ordered:
                    raise NetlistError("cell %s is connected by position" % name)
                pins = {}
                for pin, expression in connections.items():
                    if pin in POWER_PINS:
                        continue
                    bits = self.bits(scope, module, expression)
                    if len(bits) == 1:
                        pins[pin] = bits[0]
                    else:
                        for offset, bit in enumerate(bits):
                            pins["%s[%d]" % (pin, len(bits) - 1 - offset)] = bit
                self.cells.append(Cell("/".join(scope + (name,)), cell, pins, self.cell_pins[cell]))

    def build(self):
        self.drivers = {}
        self.loads = {}
        self.aliases = {}
        for key in list(self.parent):
            self.aliases.setdefault(self.find(key), []).append(key)
        for key, direction in self.port_bits:
            net = self.find(key)
            if direction == "input":
                self.drivers.setdefault(net, []).append(("port", key))
            else:
                self.loads.setdefault(net, []).append(("port", key))
        for cell in self.cells:
            for pin, key in cell.pins.items():
                net = self.find(key)
                cell.pins[pin] = net
                if cell.direction(pin) == "output":
                    self.drivers.setdefault(net, []).append((cell, pin))
                else:
                    self.loads.setdefault(net, []).append((cell, pin))

    def reference(self, net, root="dut"):
        """A hierarchical reference to a net, from the top's instance name."""
        choices = sorted(self.aliases.get(net, [net]), key=lambda key: (len(key[0]), len(key[1])))
        for scope, name, index in choices:
            if scope and any(not SIMPLE_NAME.match(part) for part in scope):
                continue
            parts = [root] + list(scope)
            escaped = (scope, name) in self.escaped_scalars or not SIMPLE_NAME.match(name)
            text = ".".join(parts) + "." + ("\\" + name + " " if escaped else name)
            if index is not None:
                text += "[%d]" % index
            return text
        raise NetlistError("no reference for net %s" % (net,))

    def name(self, net):
        scope, name, index = net
        text = "/".join(scope + (name,)) if scope else name
        return text if index is None else "%s[%d]" % (text, index)


class Cell:
    def __init__(self, path, kind, pins, directions):
        self.path = path
        self.kind = kind
        self.pins = pins
        self.directions = directions

    def direction(self, pin):
        return self.directions.get(pin.split("[")[0], "input")

    def inputs(self):
        return [pin for pin in self.pins if self.direction(pin) == "input"]

    def outputs(self):
        return [pin for pin in self.pins if self.direction(pin) == "output"]

    def under(self, prefix):
        path = self.path.replace(".", "/")
        return path.startswith(prefix + "/")


def is_repeater(cell):
    """A buffer or inverter: one input, one output; returns 1 if it inverts, 0 if not, None otherwise."""
    if len(cell.inputs()) != 1 or len(cell.outputs()) != 1:
        return None
    base = cell.kind.split("__")[-1]
    if re.match(r"(clk)?inv|bufinv|clkinvlp", base):
        return 1
    if re.match(r"(clk)?buf|dlygate|dlymetal|clkdlybuf|bufbuf|probe", base):
        return 0
    return None


def load(path, top, cell_files=()):
    with open(path) as handle:
        modules = parse_text(handle.read())
    cell_pins = read_cell_pins([KIT_VERILOG] + list(cell_files))
    for name in list(modules):
        if name in cell_pins:
            del modules[name]
    return Netlist(modules, top, cell_pins)
