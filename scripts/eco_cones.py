#!/usr/bin/env python3
"""Fan-in cones of the registers that a functional change adds, for an ECO.

Compares the final netlist of the frozen layout with the netlist of the changed RTL.
Registers pair by name (the part before synthesis's '$' suffix). For each register that
only the new netlist has, the combinational cone behind each of its data inputs is
written out down to registers, input ports and constants, together with the output
ports that it now drives through buffers. Every other register must see the same
registers and ports behind each of its inputs once those ports' nets are taken over,
or the change reaches further than the copied cones and the script fails.
"""

import argparse
import re
import sys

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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="final netlist of the frozen layout")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--top", required=True)
    parser.add_argument("--cells", action="append", default=[], help="Verilog of macros")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--out", required=True, help="Tcl file for the ECO script")
    arguments = parser.parse_args()

    old = Side(arguments.old, arguments.top, arguments.cells)
    new = Side(arguments.new, arguments.top, arguments.cells)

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
    cells = []
    nets = {}
    leaves = []
    copied = {}

    def net_name(net):
        if net in nets:
            return nets[net]
        leaf = leaf_of(new, net)
        name = "%snet_%d" % (arguments.prefix, len(nets))
        nets[net] = name
        if leaf is not None:
            if leaf[0] == "register" and register_name_of(leaf[1]) in old.registers:
                leaf[1] = old.registers[register_name_of(leaf[1])].path
            leaves.append([name] + leaf)
        else:
            copy(new.driver(net)[0])
        return name

    def copy(cell):
        if cell.path in copied:
            return
        copied[cell.path] = True
        pins = []
        for pin in sorted(cell.pins):
            pins.append([pin, net_name(cell.pins[pin])])
        cells.append(["%scell_%d" % (arguments.prefix, len(cells)), cell.kind, cell.path, pins])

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
                pins.append([pin, "net", net_name(cell.pins[pin])])
        registers.append([cell.path, cell.kind, pins])

    with open(arguments.out, "w") as handle:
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
        for name in removed:
            handle.write("  %s\n" % tcl(old.registers[name].path))
        handle.write("}\nset eco_ports {\n")
        for item in ports:
            handle.write("  {%s}\n" % " ".join(tcl(value) for value in item))
        handle.write("}\nset eco_leaves {\n")
        for item in leaves:
            handle.write("  {%s}\n" % " ".join(tcl(value) for value in item))
        handle.write("}\nset eco_cells {\n")
        for name, kind, path, pins in cells:
            handle.write("  {%s %s %s {%s}}\n" % (name, kind, tcl(path), " ".join("{%s %s}" % (pin, net) for pin, net in pins)))
        handle.write("}\n")

    print("registers added: %d (%s)" % (len(added), " ".join(added)))
    print("registers removed: %d (%s)" % (len(removed), " ".join(removed)))
    print("ports taken over: %s" % " ".join(item[0] for item in ports))
    print("cone cells: %d, leaves: %d, nets: %d" % (len(cells), len(leaves), len(nets)))
    return 0


def tcl(text):
    text = str(text)
    if re.match(r"^[A-Za-z0-9_/.\[\]$:-]+$", text) and "[" not in text and "$" not in text:
        return text
    return "{" + text + "}"


if __name__ == "__main__":
    sys.exit(main())
