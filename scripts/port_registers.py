#!/usr/bin/env python3
"""Shows that output ports are driven by a flop through buffers only.

Each output port that matches a pattern is traced back from its pin through
buffers and inverters. The port passes when the trace ends on a flop's Q after an
even number of inverters (repair adds inverter pairs as buffers), and fails on any
other cell, a tie or a port. Prints one line a port.
"""

import argparse
import fnmatch
import re
import sys

import netlist_graph

FLOP = re.compile(r"__s?e?df[a-z]*_[0-9]+$")


def trace(netlist, key):
    """The repeaters from a port back to its first other driver, and that driver."""
    net = netlist.find(key)
    buffers = []
    inverters = 0
    while True:
        drivers = netlist.drivers.get(net, [])
        if len(drivers) != 1:
            return buffers, None, "%d drivers" % len(drivers)
        cell, pin = drivers[0]
        if cell == "port":
            return buffers, None, "input port %s" % netlist.name(pin)
        inverts = netlist_graph.is_repeater(cell)
        if inverts is not None:
            buffers.append(cell.path)
            inverters += inverts
            net = cell.pins[cell.inputs()[0]]
            continue
        if inverters % 2:
            return buffers, cell, "an odd number of inverters"
        return buffers, cell, pin


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--cells", action="append", default=[], help="Verilog of macros")
    parser.add_argument("--ports", action="append", required=True, help="pattern of output port names")
    arguments = parser.parse_args()

    netlist = netlist_graph.load(arguments.netlist, arguments.top, arguments.cells)
    checked = 0
    failed = 0
    for key, direction in netlist.port_bits:
        name = netlist.name(key)
        if direction != "output" or not any(fnmatch.fnmatchcase(name, pattern) for pattern in arguments.ports):
            continue
        checked += 1
        buffers, cell, pin = trace(netlist, key)
        if cell is not None and FLOP.search(cell.kind) and pin == "Q":
            print("pass %s: %s/%s through %d repeaters" % (name, cell.path, pin, len(buffers)))
        else:
            failed += 1
            found = "%s (%s), %s" % (cell.path, cell.kind.split("__")[-1], pin) if cell is not None else pin
            print("FAIL %s: driven by %s after %d repeaters" % (name, found, len(buffers)))
    if checked == 0:
        print("FAIL no output port matches %s" % " ".join(arguments.ports))
        failed = 1
    print("%d ports, %d driven otherwise than by a flop through buffers" % (checked, failed))
    print("PORT REGISTERS %s" % ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
