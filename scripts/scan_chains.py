#!/usr/bin/env python3
"""Trace every scan chain of a netlist from its scan_in port to its scan_out port."""

import argparse
import json
import re
import sys

import netlist_graph


def scan_in_ports(netlist):
    ports = []
    for key, direction in netlist.port_bits:
        scope, name, index = key
        if direction == "input" and name.startswith("scan_in"):
            ports.append(key)
    return sorted(ports, key=lambda key: (key[1], key[2] or 0))


def port_text(key):
    scope, name, index = key
    return name if index is None else "%s[%d]" % (name, index)


def is_scan_flop(cell):
    return "SCD" in cell.pins and "SCE" in cell.pins


def is_latch(cell):
    return re.search(r"__dlx", cell.kind) is not None


def enable_nets(netlist):
    """Nets that carry scan_en from its port through repeaters."""
    nets, pending = set(), [netlist.find(key) for key, _ in netlist.port_bits if key[1] == "scan_en"]
    while pending:
        net = pending.pop()
        if net in nets:
            continue
        nets.add(net)
        for load, pin in netlist.loads.get(net, []):
            if load != "port" and netlist_graph.is_repeater(load) is not None:
                pending.append(load.pins[load.outputs()[0]])
    return nets


def enable_gate(netlist, cell, pin):
    """The parity of a gate on a scan output that scan_en opens, entered on its other input:
    0 for an AND, 1 for the NAND that repair may make of it, 0 for a NOR with one inverted
    input entered there (1 entered on the other), None for any other cell."""
    if re.search(r"__nor2b_", cell.kind):
        other = "A" if pin == "B_N" else "B_N"
        if cell.pins.get(other) not in netlist.scan_enable_nets:
            return None
        return 0 if pin == "B_N" else 1
    match = re.search(r"__(n?)and2_", cell.kind)
    if not match:
        return None
    if not any(other != pin and cell.pins[other] in netlist.scan_enable_nets for other in cell.inputs()):
        return None
    return 1 if match.group(1) else 0


def stages(netlist, net, parity):
    """Scan inputs and scan_out ports reached from a net through repeaters, lockup latches and
    the gates that scan_en opens."""
    found = []
    pending = [(net, parity, 0)]
    seen = set()
    while pending:
        net, parity, latches = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for load, pin in netlist.loads.get(net, []):
            if load == "port":
                if pin[1].startswith("scan_out"):
                    found.append(("port", pin, parity, latches))
                continue
            if is_scan_flop(load) and pin == "SCD":
                found.append(("flop", load, parity, latches))
                continue
            inverts = netlist_graph.is_repeater(load)
            if inverts is not None:
                pending.append((load.pins[load.outputs()[0]], parity ^ inverts, latches))
            elif is_latch(load) and pin == "D":
                pending.append((load.pins["Q"], parity, latches + 1))
            elif enable_gate(netlist, load, pin) is not None:
                pending.append((load.pins[load.outputs()[0]], parity ^ enable_gate(netlist, load, pin), latches))
    return found


def trace(netlist, start):
    chain = {"scan_in": port_text(start), "scan_out": None, "length": 0, "invert": 0, "negedge": 0, "lockups": 0,
             "first": None, "last": None, "error": None}
    heads = stages(netlist, netlist.find(start), 0)
    visited = set()
    while True:
        if len(heads) != 1:
            where = chain["last"] or chain["scan_in"]
            chain["error"] = "%d scan paths leave %s" % (len(heads), where)
            return chain
        kind, target, parity, latches = heads[0]
        chain["lockups"] += latches
        if kind == "port":
            chain["scan_out"] = port_text(target)
            chain["invert"] = parity
            return chain
        if target.path in visited:
            chain["error"] = "loop at " + target.path
            return chain
        visited.add(target.path)
        chain["length"] += 1
        chain["first"] = chain["first"] or target.path
        chain["last"] = target.path
        if "CLK_N" in target.pins:
            chain["negedge"] += 1
        heads = []
        if "Q" in target.pins:
            heads += stages(netlist, target.pins["Q"], parity)
        if "Q_N" in target.pins:
            heads += stages(netlist, target.pins["Q_N"], parity ^ 1)


def matching(scan_in):
    return scan_in.replace("scan_in", "scan_out", 1)


def write_include(path, chains):
    lines = ["  // chains traced from the netlist", "  localparam int CHAINS = %d;" % len(chains), ""]
    for field, kind in (("length", "int"), ("invert", "bit"), ("host", "bit"), ("bit_index", "int")):
        lines.append("  function automatic %s chain_%s(int chain);" % (kind, field))
        lines.append("    case (chain)")
        for number, chain in enumerate(chains):
            lines.append("      %d: return %d;" % (number, chain[field]))
        lines.append("      default: return 0;")
        lines.append("    endcase")
        lines.append("  endfunction")
        lines.append("")
    lines.append("  function automatic string chain_name(int chain);")
    lines.append("    case (chain)")
    for number, chain in enumerate(chains):
        lines.append('      %d: return "%s";' % (number, chain["scan_in"]))
    lines.append('      default: return "";')
    lines.append("    endcase")
    lines.append("  endfunction")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", default="lonavala_niu")
    parser.add_argument("--cells", action="append", default=[], help="Verilog of extra cells or macros")
    parser.add_argument("--json", help="chain table")
    parser.add_argument("--include", help="SystemVerilog include for the shift simulation")
    arguments = parser.parse_args()

    netlist = netlist_graph.load(arguments.netlist, arguments.top, arguments.cells)
    netlist.scan_enable_nets = enable_nets(netlist)
    chains = []
    errors = 0
    for start in scan_in_ports(netlist):
        chain = trace(netlist, start)
        scope, name, index = start
        chain["host"] = 1 if "host" in name else 0
        chain["bit_index"] = index or 0
        if chain["error"] is None and chain["scan_out"] != matching(chain["scan_in"]):
            chain["error"] = "ends on %s" % chain["scan_out"]
        if chain["error"] is None and chain["length"] == 0:
            chain["error"] = "holds no flop"
        if chain["error"] is not None:
            errors += 1
        chains.append(chain)
        print("%-18s -> %-18s %5d flops%s%s%s" % (
            chain["scan_in"], chain["scan_out"] or "-", chain["length"],
            ", inverted" if chain["invert"] else "",
            ", %d lockup latches" % chain["lockups"] if chain["lockups"] else "",
            ", ERROR " + chain["error"] if chain["error"] else ""))
    if not chains:
        print("ERROR no scan_in port")
        errors += 1
    if arguments.json:
        with open(arguments.json, "w") as handle:
            json.dump(chains, handle, indent=1)
    if arguments.include:
        write_include(arguments.include, chains)
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
