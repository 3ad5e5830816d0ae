#!/usr/bin/env python3
"""Fan-in cones of the registers that a functional change adds or changes, for an ECO.

Compares the final netlist of the frozen layout with the netlist of the changed RTL.
Registers pair by name (the part before synthesis's '$' suffix). For each register that
only the new netlist has, the combinational cone behind each of its data inputs is
written out down to registers, input ports and constants, together with the output
ports that it now drives through buffers. Every other register must see the same
registers and ports behind each of its inputs once those ports' nets are taken over,
or the change reaches further than the copied cones and the script fails.

With --changed, both netlists hold the same registers and the named ones compute a new
next state. Every register input of both netlists is simulated on random values of the
registers and ports behind it, and the script fails unless the inputs that differ are
exactly those of the named registers. Their cones are copied as above, except that the
copy stops at a net that the old netlist already computes: a net of the new netlist whose
values match an old net's is proved equal to it with z3 and then read from the old net.
"""

import argparse
import hashlib
import os
import random
import re
import subprocess
import sys
import tempfile

import netlist_graph

SEQUENTIAL = re.compile(r"__(s?e?df|s?dl[xr]|s?dlclkp)|sram")
CLOCK_PINS = {"CLK", "clk0", "clk1"}
SCAN_PINS = {"SCD", "SCE"}


def register_name(cell):
    return register_name_of(cell.path)


def register_name_of(path):
    return path.split("$")[0]


def is_sequential(cell):
    return bool(SEQUENTIAL.search(cell.kind))


# Output functions of the kit's combinational cells, from their Liberty
def read_functions(path):
    functions = {}
    cell = None
    pin = None
    depth = 0
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
            if match and depth == 1:
                cell = match.group(1)
            match = re.match(r"\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
            if match and depth == 2 and cell:
                pin = match.group(1)
            match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
            if match and depth == 3 and cell and pin:
                functions.setdefault(cell, {})[pin] = compile_function(match.group(1))
            depth += line.count("{") - line.count("}")
            if depth < 3:
                pin = None
            if depth < 2:
                cell = None
    return functions


def compile_function(text):
    """A Liberty function as Python over integers of packed bits, and as an SMT-LIB term."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!&|^()]", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise SystemExit("Liberty function not read: %s" % text)
    position = [0]
    names = []

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def either():
        left = both()
        while peek() in ("|", "^"):
            operator = "or" if take() == "|" else "xor"
            left = (operator, left, both())
        return left

    def both():
        left = single()
        while peek() == "&":
            take()
            left = ("and", left, single())
        return left

    def single():
        token = take()
        if token == "!":
            return ("not", single())
        if token == "(":
            inner = either()
            if take() != ")":
                raise SystemExit("Liberty function not read: %s" % text)
            return inner
        if token in ("0", "1"):
            return ("const", token)
        if token is None or not re.match(r"[A-Za-z_]", token):
            raise SystemExit("Liberty function not read: %s" % text)
        if token not in names:
            names.append(token)
        return ("pin", token)

    tree = either()
    if peek() is not None:
        raise SystemExit("Liberty function not read: %s" % text)
    return names, eval("lambda v, mask: " + python_of(tree)), tree


# Packed bits: a negation is taken against mask, which holds a 1 for every value
def python_of(tree):
    kind = tree[0]
    if kind == "pin":
        return "v[%r]" % tree[1]
    if kind == "const":
        return "mask" if tree[1] == "1" else "0"
    if kind == "not":
        return "(mask ^ %s)" % python_of(tree[1])
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return "(%s %s %s)" % (python_of(tree[1]), operator, python_of(tree[2]))


def smt_of(tree, pins):
    kind = tree[0]
    if kind == "pin":
        return pins[tree[1]]
    if kind == "const":
        return "true" if tree[1] == "1" else "false"
    if kind == "not":
        return "(not %s)" % smt_of(tree[1], pins)
    return "(%s %s %s)" % (kind, smt_of(tree[1], pins), smt_of(tree[2], pins))


class Side:
    def __init__(self, path, top, cells):
        self.netlist = netlist_graph.load(path, top, cells)
        self.registers = {}
        for cell in self.netlist.cells:
            if is_sequential(cell):
                name = register_name(cell)
                if name in self.registers:
                    raise SystemExit("two registers named %s in %s" % (name, path))
                self.registers[name] = cell
        self.takeover = {}
        self.memo = {}

    def driver(self, net):
        drivers = self.netlist.drivers.get(net, [])
        if len(drivers) != 1:
            return None
        return drivers[0]

    # Leaves behind a net: registers (name and pin), input ports and constants
    def support(self, net):
        if net in self.takeover:
            return frozenset([("register", self.takeover[net], "Q")])
        if net in self.memo:
            return self.memo[net]
        self.memo[net] = frozenset()
        if net[0] == "const":
            found = frozenset([("const", net[1])])
        else:
            driver = self.driver(net)
            if driver is None:
                found = frozenset([("open", self.netlist.name(net))])
            elif driver[0] == "port":
                found = frozenset([("port", self.netlist.name(driver[1]))])
            else:
                cell, pin = driver
                if is_sequential(cell):
                    found = frozenset([("register", register_name(cell), pin)])
                else:
                    found = frozenset()
                    for name in cell.inputs():
                        found |= self.support(cell.pins[name])
        self.memo[net] = found
        return found

    # Packed values of a net for one set of leaf values (leaf maps a leaf key to bits)
    def value(self, net, leaf, functions, mask, memo):
        if net in memo:
            return memo[net]
        if net[0] == "const":
            found = mask if net[1] == "1" else 0
        else:
            driver = self.driver(net)
            if driver is None:
                found = 0
            elif driver[0] == "port":
                found = leaf(("port", self.netlist.name(driver[1])))
            else:
                cell, pin = driver
                if is_sequential(cell):
                    if pin == "Q_N":
                        found = mask ^ leaf(("register", register_name(cell), "Q"))
                    else:
                        found = leaf(("register", register_name(cell), pin))
                else:
                    if cell.kind not in functions or pin not in functions[cell.kind]:
                        raise SystemExit("no function for %s/%s (%s)" % (cell.path, pin, cell.kind))
                    names, function, _ = functions[cell.kind][pin]
                    inputs = {}
                    for name in names:
                        if name not in cell.pins:
                            raise SystemExit("%s has no pin %s" % (cell.path, name))
                        inputs[name] = self.value(cell.pins[name], leaf, functions, mask, memo)
                    found = function(inputs, mask)
        memo[net] = found
        return found

    # The net behind an output port, through buffers only
    def port_source(self, port):
        net = self.netlist.find(((), port, None))
        while True:
            driver = self.driver(net)
            if driver is None or driver[0] == "port":
                return net, None
            cell, pin = driver
            if netlist_graph.is_repeater(cell) == 0:
                net = cell.pins[cell.inputs()[0]]
                continue
            return net, cell


def leaf_of(side, net):
    """How the ECO finds a cone's leaf net in the old layout."""
    if net[0] == "const":
        return ["const", net[1]]
    driver = side.driver(net)
    if driver is None:
        raise SystemExit("net %s of a cone has no single driver" % side.netlist.name(net))
    if driver[0] == "port":
        return ["port", side.netlist.name(driver[1])]
    cell, pin = driver
    if is_sequential(cell):
        return ["register", cell.path, pin]
    return None


# Every net of both netlists on random leaves: each round draws every register output and
# input port afresh, with a bias toward 1 or 0 in some rounds so that wide ANDs and compares
# are reached. Gives the register inputs whose values differ, a digest of each net's values
# and the count of ones on each net of the new netlist.
BIASES = [(1, 1), (2, 1), (2, 0), (3, 1), (3, 0)]


class Simulation:
    def __init__(self, old, new, functions, rounds, width, seed):
        mask = (1 << width) - 1
        self.values = rounds * width
        pins = []
        for name in sorted(set(new.registers) & set(old.registers)):
            new_cell = new.registers[name]
            old_cell = old.registers[name]
            for pin in sorted(new_cell.inputs()):
                if pin in CLOCK_PINS or pin in SCAN_PINS or pin not in old_cell.pins:
                    continue
                pins.append((name, pin, old_cell.pins[pin], new_cell.pins[pin]))
        self.compared = len(pins)
        sys.setrecursionlimit(100000)
        differing = set()
        self.old_digest = {}
        self.new_digest = {}
        self.ones = {}
        for round_number in range(rounds):
            words, ones = BIASES[round_number % len(BIASES)]
            drawn = {}

            def leaf(key):
                if key not in drawn:
                    generator = random.Random("%d/%d/%s" % (seed, round_number, "/".join(key)))
                    bits = generator.getrandbits(width)
                    for _ in range(words - 1):
                        other = generator.getrandbits(width)
                        bits = (bits | other) if ones else (bits & other)
                    drawn[key] = bits
                return drawn[key]

            old_memo = {}
            new_memo = {}
            for name, pin, old_net, new_net in pins:
                if old.value(old_net, leaf, functions, mask, old_memo) != new.value(new_net, leaf, functions, mask, new_memo):
                    differing.add("%s/%s" % (name, pin))
            for side, memo in ((old, old_memo), (new, new_memo)):
                for cell in side.netlist.cells:
                    for pin in cell.outputs():
                        side.value(cell.pins[pin], leaf, functions, mask, memo)
            for memo, digest in ((old_memo, self.old_digest), (new_memo, self.new_digest)):
                for net, bits in memo.items():
                    digest[net] = hashlib.blake2b(digest.get(net, b"") + bits.to_bytes(width // 8, "little"),
                                                  digest_size=16).digest()
            for net, bits in new_memo.items():
                self.ones[net] = self.ones.get(net, 0) + bits.bit_count()
        self.differing = sorted(differing)
        self.old_nets = {}
        for net, digest in self.old_digest.items():
            if net[0] != "const" and old.driver(net) is not None:
                self.old_nets.setdefault(digest, []).append(net)

    # Old nets with the same values as a new net that takes both values often enough to tell
    def matches(self, net):
        ones = self.ones.get(net, 0)
        if min(ones, self.values - ones) < 64:
            return []
        return self.old_nets.get(self.new_digest.get(net), [])


# Proofs that nets of the two netlists are equal, over their registers and ports, by z3
class Prover:
    def __init__(self, old, new, functions, command, seconds):
        self.sides = {"o": old, "n": new}
        self.functions = functions
        self.command = command
        self.seconds = seconds

    def term(self, tag, net, lines, defined):
        side = self.sides[tag]
        if net[0] == "const":
            return "true" if net[1] == "1" else "false"
        symbol = "|%s:%s|" % (tag, side.netlist.name(net).replace("|", "!"))
        if symbol in defined:
            return symbol
        defined.add(symbol)
        driver = side.driver(net)
        if driver is None:
            body = "false"
        elif driver[0] == "port":
            body = self.leaf(("port", side.netlist.name(driver[1])), lines, defined)
        else:
            cell, pin = driver
            if is_sequential(cell):
                if pin == "Q_N":
                    body = "(not %s)" % self.leaf(("register", register_name(cell), "Q"), lines, defined)
                else:
                    body = self.leaf(("register", register_name(cell), pin), lines, defined)
            else:
                names, _, tree = self.functions[cell.kind][pin]
                body = smt_of(tree, {name: self.term(tag, cell.pins[name], lines, defined) for name in names})
        lines.append("(define-fun %s () Bool %s)" % (symbol, body))
        return symbol

    def leaf(self, key, lines, defined):
        symbol = "|leaf:%s|" % "/".join(key).replace("|", "!")
        if symbol not in defined:
            defined.add(symbol)
            lines.append("(declare-const %s Bool)" % symbol)
        return symbol

    # For each pair (new net, old net), whether they are proved equal
    def equal(self, pairs):
        lines = []
        defined = set()
        checks = []
        for new_net, old_net in pairs:
            checks.append((self.term("n", new_net, lines, defined), self.term("o", old_net, lines, defined)))
        for new_symbol, old_symbol in checks:
            lines.append("(push 1)")
            lines.append("(assert (not (= %s %s)))" % (new_symbol, old_symbol))
            lines.append("(check-sat)")
            lines.append("(pop 1)")
        with tempfile.NamedTemporaryFile("w", suffix=".smt2", delete=False) as handle:
            handle.write("\n".join(lines) + "\n")
            path = handle.name
        try:
            result = subprocess.run([self.command, "-smt2", "-T:%d" % self.seconds, path],
                                    capture_output=True, text=True)
        except OSError as error:
            raise SystemExit("z3 did not run: %s" % error)
        finally:
            os.unlink(path)
        answers = result.stdout.split()
        if any(answer not in ("sat", "unsat", "unknown", "timeout") for answer in answers):
            raise SystemExit("z3: %s" % (result.stdout + result.stderr).strip()[:500])
        return [index < len(answers) and answers[index] == "unsat" for index in range(len(pairs))]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="final netlist of the frozen layout")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--top", required=True)
    parser.add_argument("--cells", action="append", default=[], help="Verilog of macros")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--out", required=True, help="Tcl file for the ECO script")
    parser.add_argument("--changed", action="append", default=[],
                        help="register of both netlists whose next state the change alters")
    parser.add_argument("--liberty", help="Liberty of the kit's cells, for the comparison of --changed")
    parser.add_argument("--rounds", type=int, default=32, help="rounds of random leaf values")
    parser.add_argument("--width", type=int, default=4096, help="values simulated at once in a round")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--z3", default="z3", help="z3 command, for the proofs of --changed")
    parser.add_argument("--seconds", type=int, default=600, help="time allowed for the proofs")
    arguments = parser.parse_args()

    old = Side(arguments.old, arguments.top, arguments.cells)
    new = Side(arguments.new, arguments.top, arguments.cells)
    if arguments.changed:
        return changed_cones(arguments, old, new)

    # Registers that the change leaves without loads are gone from the new netlist; any
    # register that still reads one fails the comparison of leaves below
    added = sorted(set(new.registers) - set(old.registers))
    removed = sorted(set(old.registers) - set(new.registers))
    if not added:
        raise SystemExit("no register is new")

    # Output ports that a new register drives through buffers
    ports = []
    for key, direction in new.netlist.port_bits:
        if direction != "output":
            continue
        port = new.netlist.name(key)
        net, cell = new.port_source(port)
        if cell is None or not is_sequential(cell) or register_name(cell) not in added:
            continue
        old_net, old_cell = old.port_source(port)
        if old_cell is None:
            raise SystemExit("port %s has no driver in the old netlist" % port)
        old.takeover[old_net] = register_name(cell)
        ports.append([port, cell.path, old_cell.path, old.netlist.name(old_net)])

    # Once the ports are taken over, every register that both netlists hold reads the
    # same new registers as in the new netlist, and none reads a removed one. The rest of
    # each cone is left to the equivalence check, since synthesis restructures logic far
    # from the change too.
    changed = []
    for name in sorted(set(new.registers) & set(old.registers)):
        new_cell = new.registers[name]
        old_cell = old.registers[name]
        for pin in new_cell.inputs():
            if pin in CLOCK_PINS or pin in SCAN_PINS or pin not in old_cell.pins:
                continue
            new_leaves = {leaf[1] for leaf in new.support(new_cell.pins[pin]) if leaf[0] == "register"}
            old_leaves = {leaf[1] for leaf in old.support(old_cell.pins[pin]) if leaf[0] == "register"}
            if new_leaves & set(added) != old_leaves & set(added) or old_leaves & set(removed):
                changed.append("%s/%s" % (name, pin))
    if changed:
        raise SystemExit("registers whose inputs change beyond the copied cones: %s" % " ".join(changed))

    # Cones of the new registers' data inputs, copied cell by cell
    cones = Cones(old, new, arguments.prefix)
    registers = []
    for name in added:
        cell = new.registers[name]
        pins = []
        for pin in sorted(cell.pins):
            if pin in CLOCK_PINS or pin in SCAN_PINS:
                continue
            if pin == "RESET_B" or pin == "SET_B":
                # registers of the same unit on the same reset, whose net the ECO takes
                scope = name.rsplit("/", 1)[0] + "/"
                partners = [old.registers[other].path for other in sorted(new.registers)
                            if other in old.registers and other.startswith(scope)
                            and new.registers[other].pins.get(pin) == cell.pins[pin]]
                if not partners:
                    raise SystemExit("no old register of %s shares %s/%s" % (scope, name, pin))
                pins.append([pin, "like", " ".join(tcl(item) for item in partners)])
            elif cell.direction(pin) == "output":
                pins.append([pin, "output"])
            else:
                pins.append([pin, "net", cones.net_name(cell.pins[pin])])
        registers.append([cell.path, cell.kind, pins])

    with open(arguments.out, "w") as handle:
        write_cones(handle, arguments, registers, [old.registers[name].path for name in removed], ports, cones)

    print("registers added: %d (%s)" % (len(added), " ".join(added)))
    print("registers removed: %d (%s)" % (len(removed), " ".join(removed)))
    print("ports taken over: %s" % " ".join(item[0] for item in ports))
    print("cone cells: %d, leaves: %d, nets: %d" % (len(cones.cells), len(cones.leaves), len(cones.nets)))
    return 0


def changed_cones(arguments, old, new):
    if set(new.registers) != set(old.registers):
        raise SystemExit("registers of one netlist only: %s" % " ".join(sorted(set(new.registers) ^ set(old.registers))))
    for name in arguments.changed:
        if name not in new.registers:
            raise SystemExit("no register %s" % name)
    if not arguments.liberty:
        raise SystemExit("--changed needs --liberty")

    # The named registers must be exactly those whose inputs compute something new
    functions = read_functions(arguments.liberty)
    simulation = Simulation(old, new, functions, arguments.rounds, arguments.width, arguments.seed)
    differing = simulation.differing
    print("register inputs compared: %d, on %d random values each" % (simulation.compared, simulation.values))
    print("inputs that differ: %d (%s)" % (len(differing), " ".join(differing)))
    same = [name for name in arguments.changed if not any(item.rsplit("/", 1)[0] == name for item in differing)]
    beyond = [item for item in differing if item.rsplit("/", 1)[0] not in arguments.changed]
    if same:
        raise SystemExit("named registers whose inputs compute the same values in both netlists: %s" % " ".join(same))
    if beyond:
        raise SystemExit("register inputs that differ beyond the named registers: %s" % " ".join(beyond))

    # Cones of the differing inputs, read from an old net wherever one is proved equal. A net
    # whose proof fails is copied, and the cones are drawn again below it.
    prover = Prover(old, new, functions, arguments.z3, arguments.seconds)
    refused = set()
    proved = {}
    while True:
        cones = Cones(old, new, arguments.prefix, lambda net: reuse(net, simulation, proved, refused, old))
        changed = []
        for item in differing:
            name, pin = item.rsplit("/", 1)
            changed.append([old.registers[name].path, pin, cones.net_name(new.registers[name].pins[pin])])
        pairs = [(net, old_net) for net, old_net in cones.reused if net not in proved]
        if not pairs:
            break
        for (net, old_net), equal in zip(pairs, prover.equal(pairs)):
            if equal:
                proved[net] = old_net
            else:
                refused.add((net, old_net))

    with open(arguments.out, "w") as handle:
        write_cones(handle, arguments, [], [], [], cones)
        handle.write("set eco_changed {\n")
        for item in changed:
            handle.write("  {%s}\n" % " ".join(tcl(value) for value in item))
        handle.write("}\n")

    print("registers changed: %d (%s)" % (len(arguments.changed), " ".join(sorted(arguments.changed))))
    print("nets read from the old netlist, proved equal: %d; refused by the proof: %d" % (len(cones.reused), len(refused)))
    print("cone cells: %d, leaves: %d, nets: %d" % (len(cones.cells), len(cones.leaves), len(cones.nets)))
    return 0


# The old net to read in place of a new one: a proved one, else the first candidate not
# refused, preferring a gate's own output to a buffer's and then the unit of the new net
def reuse(net, simulation, proved, refused, old):
    if net in proved:
        return proved[net]
    candidates = [other for other in simulation.matches(net) if (net, other) not in refused]
    if not candidates:
        return None
    unit = "/".join(net[0])

    def rank(other):
        driver = old.driver(other)
        repeater = driver[0] != "port" and netlist_graph.is_repeater(driver[0]) is not None
        name = old.netlist.name(other)
        return (repeater, unit_of(name) != unit, name)

    return min(candidates, key=rank)


def unit_of(name):
    return name.rsplit("/", 1)[0] if "/" in name else ""


class Cones:
    """Cells and nets copied from the new netlist, and the leaves where they meet the old one."""

    def __init__(self, old, new, prefix, reuse=None):
        self.old = old
        self.new = new
        self.prefix = prefix
        self.reuse = reuse
        self.cells = []
        self.nets = {}
        self.leaves = []
        self.copied = {}
        self.reused = []

    def net_name(self, net):
        if net in self.nets:
            return self.nets[net]
        leaf = leaf_of(self.new, net)
        name = "%snet_%d" % (self.prefix, len(self.nets))
        self.nets[net] = name
        old_net = self.reuse(net) if leaf is None and self.reuse else None
        if leaf is not None:
            if leaf[0] == "register" and register_name_of(leaf[1]) in self.old.registers:
                leaf[1] = self.old.registers[register_name_of(leaf[1])].path
            self.leaves.append([name] + leaf)
        elif old_net is not None:
            self.reused.append((net, old_net))
            self.leaves.append([name, "net", self.old.netlist.name(old_net)])
        else:
            self.copy(self.new.driver(net)[0])
        return name

    def copy(self, cell):
        if cell.path in self.copied:
            return
        self.copied[cell.path] = True
        pins = []
        for pin in sorted(cell.pins):
            pins.append([pin, self.net_name(cell.pins[pin])])
        self.cells.append(["%scell_%d" % (self.prefix, len(self.cells)), cell.kind, cell.path, pins])


def write_cones(handle, arguments, registers, removed, ports, cones):
    handle.write("# Generated by scripts/eco_cones.py from %s and %s; do not edit\n" % (arguments.new, arguments.old))
    handle.write("set eco_registers {\n")
    for path, kind, pins in registers:
        words = []
        for pin in pins:
            if pin[1] == "like":
                words.append("{%s like {%s}}" % (pin[0], pin[2]))
            else:
                words.append("{%s}" % " ".join(tcl(item) for item in pin))
        handle.write("  {%s %s {%s}}\n" % (tcl(path), kind, " ".join(words)))
    handle.write("}\nset eco_removed {\n")
    for path in removed:
        handle.write("  %s\n" % tcl(path))
    handle.write("}\nset eco_ports {\n")
    for item in ports:
        handle.write("  {%s}\n" % " ".join(tcl(value) for value in item))
    handle.write("}\nset eco_leaves {\n")
    for item in cones.leaves:
        handle.write("  {%s}\n" % " ".join(tcl(value) for value in item))
    handle.write("}\nset eco_cells {\n")
    for name, kind, path, pins in cones.cells:
        handle.write("  {%s %s %s {%s}}\n" % (name, kind, tcl(path), " ".join("{%s %s}" % (pin, net) for pin, net in pins)))
    handle.write("}\n")


def tcl(text):
    text = str(text)
    if re.match(r"^[A-Za-z0-9_/.\[\]$:-]+$", text) and "[" not in text and "$" not in text:
        return text
    return "{" + text + "}"


if __name__ == "__main__":
    sys.exit(main())
