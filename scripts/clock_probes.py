#!/usr/bin/env python3
"""Find the nets driven by the clock controllers' output cells and write the pulse check's probes."""

import argparse
import sys

import netlist_graph

CONTROLLERS = ("u_fab_occ", "u_host_occ")
BRANCHES = ("clk_on", "clk_gated")

# The reset synchronizer of each domain sits on the always-on branch
ALWAYS_ON_LOADS = {"u_fab_occ": "u_fab_rst", "u_host_occ": "u_host_rst"}


def clock_leaves(netlist, net):
    """Cells whose clock pins the net reaches through buffers and inverters."""
    leaves = []
    pending = [net]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for load, pin in netlist.loads.get(net, []):
            if load == "port":
                continue
            if netlist_graph.is_repeater(load) is not None:
                pending.append(load.pins[load.outputs()[0]])
            else:
                leaves.append((load, pin))
    return leaves


CLOCK_PINS = {"CLK", "CLK_N", "GATE_N", "clk0", "clk1"}


def controller_outputs(netlist, prefix):
    """Output nets of the controller's cells that reach clock pins outside it."""
    inside = [cell for cell in netlist.cells if cell.under(prefix)]
    if not inside:
        raise netlist_graph.NetlistError("no cell under " + prefix)
    found = []
    for cell in inside:
        for pin in cell.outputs():
            net = cell.pins[pin]
            leaves = clock_leaves(netlist, net)
            if any(leaf_pin in CLOCK_PINS and not leaf.under(prefix) for leaf, leaf_pin in leaves):
                found.append((cell, pin, net))
    return found


def classify(netlist, prefix, outputs):
    """Tell the always-on output from the gated one: by net name, else by what the net clocks."""
    branches = {}
    for cell, pin, net in outputs:
        names = " ".join(netlist.name(alias) for alias in netlist.aliases.get(net, [net]))
        if "clk_gated" in names:
            branches.setdefault("clk_gated", []).append((cell, pin, net, "of its net name"))
        elif "clk_on" in names:
            branches.setdefault("clk_on", []).append((cell, pin, net, "of its net name"))
    if len(outputs) == 2 and all(len(branches.get(branch, [])) == 1 for branch in BRANCHES):
        return {branch: branches[branch][0] for branch in BRANCHES}

    branches = {}
    synchronizer = ALWAYS_ON_LOADS[prefix]
    for cell, pin, net in outputs:
        leaves = clock_leaves(netlist, net)
        if any(leaf.under(synchronizer) for leaf, _ in leaves):
            branches.setdefault("clk_on", []).append((cell, pin, net, "it clocks " + synchronizer))
        elif leaves:
            branches.setdefault("clk_gated", []).append((cell, pin, net, "it does not clock " + synchronizer))
    if all(len(branches.get(branch, [])) == 1 for branch in BRANCHES):
        return {branch: branches[branch][0] for branch in BRANCHES}
    described = ", ".join("%s.%s" % (cell.path, pin) for cell, pin, net in outputs)
    raise netlist_graph.NetlistError("can't tell the branches of %s apart among: %s" % (prefix, described or "none"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", help="gate-level netlist; without it the RTL's ports are probed")
    parser.add_argument("--top", default="lonavala_niu")
    parser.add_argument("--cells", action="append", default=[], help="Verilog of extra cells or macros")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    references = []
    if arguments.netlist is None:
        for prefix in CONTROLLERS:
            for branch in BRANCHES:
                references.append(("dut.%s.%s" % (prefix, branch), "%s.%s" % (prefix, branch)))
    else:
        try:
            netlist = netlist_graph.load(arguments.netlist, arguments.top, arguments.cells)
            for prefix in CONTROLLERS:
                chosen = classify(netlist, prefix, controller_outputs(netlist, prefix))
                for branch in BRANCHES:
                    cell, pin, net, reason = chosen[branch]
                    reference = netlist.reference(net)
                    description = "%s.%s: %s.%s (%s), net %s" % (prefix, branch, cell.path, pin, cell.kind, netlist.name(net))
                    print(description + ", chosen because " + reason)
                    references.append((reference, description))
        except netlist_graph.NetlistError as error:
            print("ERROR " + str(error))
            return 1

    lines = ["  // controller outputs"]
    for number, (reference, description) in enumerate(references):
        lines.append("  assign probe[%d] = %s;" % (number, reference))
    lines.append("")
    lines.append("  function automatic string probe_nets();")
    lines.append('    return "%s";' % "; ".join(description.replace('"', "'") for _, description in references))
    lines.append("  endfunction")
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
