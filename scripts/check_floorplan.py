#!/usr/bin/env python3
"""Hold a placed DEF and the flow's settings to the floorplan and scan targets."""

import argparse
import math
import re
import sys
from collections import defaultdict

# Tolerances of the checks, in um or as shares
ASPECT_TOLERANCE = 0.01
SPAN_TOLERANCE = 0.02
FACING_TOLERANCE = 40.0
GRID_TOLERANCE = 0.001
SHARE_TOLERANCE = 0.003
# Fill and decap cells of a routed layout count neither as cells nor in the utilization
FILLER = re.compile(r"__(fill|decap)_")
SIGNAL_LAYERS = ["met1", "met2", "met3", "met4", "met5"]
SUPPLY_LAYERS = {"met1", "met4", "met5"}


def read_settings(path):
    """Plain 'set name value' lines of a Tcl settings file; computed values are left out."""
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if not match or "[" in match.group(2) or "$" in match.group(2):
            continue
        value = match.group(2)
        if value.startswith("{"):
            settings[match.group(1)] = value.strip("{}").split()
            continue
        try:
            settings[match.group(1)] = float(value)
        except ValueError:
            settings[match.group(1)] = value
    # Multi-line lists in braces
    text = open(path).read()
    for name, body in re.findall(r"^\s*set\s+(\w+)\s+\{([^}]*)\}", text, re.M):
        settings[name] = body.split()
    return settings


def read_lef(paths):
    """Size and pin directions of each macro or cell."""
    sizes, directions = {}, defaultdict(dict)
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes, directions


class Def:
    """The parts of a DEF that the checks read, in um."""

    def __init__(self, path):
        self.components, self.pins, self.nets, self.regions, self.groups = {}, {}, {}, {}, {}
        self.directions = {}
        self.rows, self.special_layers = [], set()
        section, statement = None, []
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                self.scale = float(words[3])
            elif words[0] == "DIEAREA":
                x0, y0, x1, y1 = (float(words[i]) / self.scale for i in (2, 3, 6, 7))
                self.die = (x0, y0, x1, y1)
            elif words[0] == "ROW":
                x, y, count, step = float(words[3]), float(words[4]), int(words[7]), float(words[11])
                self.rows.append((x / self.scale, y / self.scale, (x + count * step) / self.scale))
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "REGIONS", "GROUPS"):
                section, statement = words[0], []
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section:
                statement.extend(words)
                if words[-1] == ";":
                    self.take(section, statement)
                    statement = []

    def take(self, section, words):
        name = words[1]
        if section == "COMPONENTS":
            place = None
            for key in ("PLACED", "FIXED", "COVER"):
                if key in words:
                    at = words.index(key)
                    place = (float(words[at + 2]) / self.scale, float(words[at + 3]) / self.scale, words[at + 5])
            self.components[name] = (words[2], place)
        elif section == "PINS":
            net = words[words.index("NET") + 1]
            layer = words[words.index("LAYER") + 1] if "LAYER" in words else None
            place = None
            for key in ("PLACED", "FIXED"):
                if key in words:
                    at = words.index(key)
                    place = (float(words[at + 2]) / self.scale, float(words[at + 3]) / self.scale)
            direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else None
            self.pins[name] = (net, layer, place)
            self.directions[name] = direction
        elif section == "NETS":
            # The connections come before the first option; a routed net's wiring follows it
            pins = words[:words.index("+")] if "+" in words else words
            pairs = re.findall(r"\( (\S+) (\S+) \)", " ".join(pins))
            self.nets[name] = pairs
        elif section == "SPECIALNETS":
            # Wires of the grid; the short fill shapes of its via stacks are left out
            text = " ".join(words)
            for layer, width, shape in re.findall(r"(?:ROUTED|NEW) (\w+) (\d+) \+ SHAPE (\w+)", text):
                if int(width) > 0 and shape != "DRCFILL":
                    self.special_layers.add(layer)
        elif section == "REGIONS":
            x0, y0, x1, y1 = (float(words[i]) / self.scale for i in (3, 4, 7, 8))
            self.regions[name] = (x0, y0, x1, y1)
        elif section == "GROUPS":
            members = [word for word in words[2:] if word not in ("+", ";", "REGION")]
            region = words[words.index("REGION") + 1] if "REGION" in words else None
            self.groups[name] = (region, [member for member in members if member != region])


# DEF orientations of the settings' names
ORIENTATIONS = {"R0": "N", "MY": "FN", "MX": "FS", "R180": "S"}


def check_columns(settings, macros, core, fail, note):
    words = settings["macro_columns"]
    columns = [words[i:i + 3] for i in range(0, len(words), 3)]
    grid, offset = settings["macro_grid"], settings["macro_grid_offset"]
    previous_x1 = None
    for column, prefix, orient in columns:
        members = sorted(((box, placed, name) for name, (box, placed) in macros.items()
                          if name.startswith(prefix + "/")), key=lambda m: -m[0][1])
        if len(members) != 3:
            fail(f"{column} column holds {len(members)} macros, not 3")
            continue
        want = ORIENTATIONS.get(orient)
        for box, placed, name in members:
            if placed != want:
                fail(f"macro {name} has orientation {placed}, not {want} ({orient}) as its column")
            if box[0] < core[0] - GRID_TOLERANCE or box[2] > core[2] + GRID_TOLERANCE \
                    or box[1] < core[1] - GRID_TOLERANCE or box[3] > core[3] + GRID_TOLERANCE:
                fail(f"macro {name} reaches outside the core")
            off = math.fmod(box[3] - offset, grid)
            if min(off, grid - off) > 0.01:
                fail(f"macro {name} top at {box[3]:.2f} um, {off:.2f} um off the {grid} um grid "
                     f"at offset {offset}")
        names = [name for _, _, name in members]
        if names != sorted(names):
            fail(f"{column} column is not in bit order from the north: {names}")
        if len({round(box[0], 3) for box, _, _ in members}) != 1:
            fail(f"{column} column macros do not share one x")
        for (upper, _, a), (lower, _, b) in zip(members, members[1:]):
            gap = upper[1] - lower[3]
            if gap < settings["macro_channel"] - GRID_TOLERANCE:
                fail(f"channel of {gap:.2f} um between {a} and {b}, planned {settings['macro_channel']}")
        x0 = members[0][0][0]
        if previous_x1 is not None and x0 < previous_x1:
            fail(f"{column} column at x {x0:.2f} um is not east of the column before it")
        previous_x1 = members[0][0][2]
        note(f"{column} column at x {x0:.2f} um, y {members[-1][0][1]:.2f} to {members[0][0][3]:.2f} um, "
             f"3 macros {orient}")
    west = [box[0] for name, (box, _) in macros.items() if name.startswith(columns[0][1] + "/")]
    if west and west[0] - core[0] < settings.get("host_strip", 0.0) - 1.0:
        fail(f"host strip {west[0] - core[0]:.1f} um wide, planned {settings['host_strip']}")


def core_of(layout, row_height):
    """The core's box, from the rows."""
    return (min(r[0] for r in layout.rows), min(r[1] for r in layout.rows),
            max(r[2] for r in layout.rows), max(r[1] for r in layout.rows) + row_height)


def box_distance(a, b):
    dx = max(b[0] - a[2], a[0] - b[2], 0.0)
    dy = max(b[1] - a[3], a[1] - b[3], 0.0)
    return math.hypot(dx, dy)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", action="append", required=True,
                        help="settings file; a later one overrides an earlier")
    parser.add_argument("--pin-order", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--cells-lef", default=None)
    parser.add_argument("--reference-def", default=None,
                        help="a derivative's release layout, whose shares of the edges the settings' facing_pins keep")
    args = parser.parse_args()

    settings = {}
    for path in args.settings:
        settings.update(read_settings(path))
    lefs = args.lef + [args.cells_lef or default_cells_lef()]
    sizes, directions = read_lef(lefs)
    layout = Def(args.def_file)
    failures = []

    def fail(text):
        failures.append(text)
        print("FAIL " + text)

    def note(text):
        print("ok   " + text)

    # Outline and utilization
    core = core_of(layout, settings["row_height"])
    width, height = core[2] - core[0], core[3] - core[1]
    planned = (settings["core_sites"] * settings["site_width"], settings["core_rows"] * settings["row_height"])
    if abs(width - planned[0]) > GRID_TOLERANCE or abs(height - planned[1]) > GRID_TOLERANCE:
        fail(f"core {width:.2f} x {height:.2f} um, fixed at {planned[0]:.2f} x {planned[1]:.2f}")
    else:
        note(f"core {width:.2f} x {height:.2f} um as fixed")
    die_width, die_height = layout.die[2] - layout.die[0], layout.die[3] - layout.die[1]
    aspect = die_width / die_height
    if abs(aspect - settings["core_aspect"]) > ASPECT_TOLERANCE * settings["core_aspect"]:
        fail(f"die aspect {aspect:.3f}, planned {settings['core_aspect']}")
    else:
        note(f"die {die_width:.3f} x {die_height:.3f} um ({die_width * die_height:.0f} um2), aspect {aspect:.4f}")

    macros, cells = {}, {}
    cell_area = 0.0
    for name, (master, place) in layout.components.items():
        if place is None:
            fail(f"{name} is not placed")
            continue
        w, h = sizes[master]
        box = (place[0], place[1], place[0] + w, place[1] + h)
        if master.startswith("sky130_sram"):
            macros[name] = (box, place[2])
        elif FILLER.search(master):
            continue
        else:
            cells[name] = box
            cell_area += w * h
    macro_area = sum((b[2] - b[0]) * (b[3] - b[1]) for b, _ in macros.values())
    utilization = (cell_area + macro_area) / (width * height)
    least = settings["core_utilization"] - settings["utilization_shortfall"]
    most = settings["core_utilization"] + settings["utilization_growth"]
    if not least <= utilization <= most:
        fail(f"utilization {100 * utilization:.1f}%, outside {100 * least:.0f} to {100 * most:.0f}%")
    else:
        note(f"utilization {100 * utilization:.1f}% (cells {cell_area:.0f} um2, macros {macro_area:.0f} um2)")

    # Macro columns of a derivative (macro_columns): each column's macros at one x, in its
    # orientation, apart by the channel, their top edges on the macro grid, the columns
    # west to east as listed and inside the core
    if "macro_columns" in settings:
        check_columns(settings, macros, core, fail, note)

    # Macro rows: orientation, the replay row flush with the north edge, the receive
    # row in the lower half, channels between neighbours
    rows = {"replay": "u_fab/u_replay_ram/", "receive": "u_fab/u_rx_ram/"}
    for row, prefix in ({} if "macro_columns" in settings else rows).items():
        members = sorted((box, orient, name) for name, (box, orient) in macros.items() if name.startswith(prefix))
        if len(members) != 3:
            fail(f"{row} row holds {len(members)} macros, not 3")
            continue
        for box, orient, name in members:
            if orient != "N":
                fail(f"macro {name} has orientation {orient}, not N (R0)")
        if len({round(box[1], 3) for box, _, _ in members}) != 1:
            fail(f"{row} row macros do not share one y")
        for (left, _, a), (right, _, b) in zip(members, members[1:]):
            gap = right[0] - left[2]
            if gap < settings["macro_channel"] - GRID_TOLERANCE:
                fail(f"channel of {gap:.1f} um between {a} and {b}, planned {settings['macro_channel']}")
        top = members[0][0][3]
        if row == "replay" and abs(top - core[3]) > GRID_TOLERANCE:
            fail(f"replay row top at {top:.2f} um, not flush with the core edge at {core[3]:.2f} um")
        if row == "receive" and (members[0][0][1] + top) / 2 > (core[1] + core[3]) / 2:
            fail("receive row is not in the lower half")
        note(f"{row} row at y {members[0][0][1]:.2f} um, {len(members)} macros")

    # Keep-outs: no cell on a macro or its halo
    halo = settings["macro_halo"]
    for name, box in cells.items():
        for macro, (mbox, _) in macros.items():
            near = halo - GRID_TOLERANCE
            if box[0] < mbox[2] + near and mbox[0] - near < box[2] and box[1] < mbox[3] + near and mbox[1] - near < box[3]:
                fail(f"cell {name} lies within {halo} um of macro {macro}")

    # Shadow and primary packetizer in their own regions, apart by the gap
    def under(prefix):
        return [name for name in cells if name.startswith(prefix)]
    placed = {}
    for region, prefix in (("primary", "u_fab/u_packetizer/"), ("shadow", "u_fab/u_shadow/")):
        names = under(prefix)
        # A routed layout's repair cells take their module's name wherever they stand, and
        # those outside the region are not in its group: there the group's members under
        # the prefix are the unit
        if region in layout.groups:
            names = [name for name in layout.groups[region][1] if name in cells and name.startswith(prefix)]
        box = layout.regions.get(region)
        if box is None or not names:
            fail(f"no region {region} or no cells under {prefix}")
            continue
        outside = [name for name in names if not (box[0] <= cells[name][0] and cells[name][2] <= box[2]
                                                  and box[1] <= cells[name][1] and cells[name][3] <= box[3])]
        if outside:
            fail(f"{len(outside)} cells under {prefix} lie outside region {region}, as {outside[0]}")
        placed[region] = (min(cells[n][0] for n in names), min(cells[n][1] for n in names),
                          max(cells[n][2] for n in names), max(cells[n][3] for n in names))
    if len(placed) == 2:
        gap = box_distance(placed["primary"], placed["shadow"])
        if gap < settings["shadow_gap"]:
            fail(f"shadow packetizer {gap:.1f} um from the primary, at least {settings['shadow_gap']} planned")
        else:
            note(f"shadow packetizer {gap:.1f} um from the primary")

    # Pins: on their edges and spans, the controllers' pins facing them
    die = layout.die
    controllers = {name.replace("_controller", ""): box for name, box in layout.regions.items()
                   if name.endswith("_controller")}
    listed = set()
    for line in open(args.pin_order):
        line = line.split("#")[0].split()
        if not line:
            continue
        edge, span = line[0], line[1]
        names = line[2:] if span in controllers or span == "between" else line[3:]
        ports = []
        for name in names:
            if name in layout.pins:
                ports.append(name)
            else:
                ports.extend(sorted(p for p in layout.pins if re.fullmatch(re.escape(name) + r"\[\d+\]", p)))
        for port in ports:
            listed.add(port)
            net, layer, place = layout.pins[port]
            if place is None:
                fail(f"pin {port} is not placed")
                continue
            x, y = place
            at_edge = {"west": abs(x - die[0]) < 2.0, "east": abs(x - die[2]) < 2.0,
                       "south": abs(y - die[1]) < 2.0, "north": abs(y - die[3]) < 2.0}[edge]
            if not at_edge:
                fail(f"pin {port} at ({x:.1f}, {y:.1f}) is not on the {edge} edge")
                continue
            along = y if edge in ("west", "east") else x
            low, high = (core[1], core[3]) if edge in ("west", "east") else (core[0], core[2])
            if span in controllers:
                box = controllers[span]
                middle = (box[1] + box[3]) / 2 if edge in ("west", "east") else (box[0] + box[2]) / 2
                if abs(along - middle) > FACING_TOLERANCE:
                    fail(f"pin {port} is {abs(along - middle):.1f} um off the {span} controller it faces")
            elif span == "between":
                xs = sorted((box[0] + box[2]) / 2 for box in controllers.values())
                if not xs or not xs[0] - FACING_TOLERANCE <= along <= xs[-1] + FACING_TOLERANCE:
                    fail(f"pin {port} is not between the controllers")
            else:
                share = (along - low) / (high - low)
                if not float(line[1]) - SPAN_TOLERANCE <= share <= float(line[2]) + SPAN_TOLERANCE:
                    fail(f"pin {port} at {share:.3f} of the {edge} edge, outside {line[1]} to {line[2]}")
            if layer not in (settings["pin_layer_horizontal"], settings["pin_layer_vertical"]):
                fail(f"pin {port} on {layer}")
    # A derivative's clock, reset and scan_clk pins at the reference layout's shares of their edges
    if args.reference_def:
        reference = Def(args.reference_def)
        for port in settings.get("facing_pins", []):
            shares = []
            for source in (reference, layout):
                source_core = core_of(source, settings["row_height"])
                _, _, place = source.pins.get(port, (None, None, None))
                if place is None:
                    fail(f"pin {port} is not placed in {'the reference' if source is reference else 'the layout'}")
                    break
                x, y = place
                d = source.die
                across, along = min(x - d[0], d[2] - x), min(y - d[1], d[3] - y)
                if across < along:
                    shares.append((y - source_core[1]) / (source_core[3] - source_core[1]))
                else:
                    shares.append((x - source_core[0]) / (source_core[2] - source_core[0]))
            if len(shares) == 2:
                if abs(shares[0] - shares[1]) > SHARE_TOLERANCE:
                    fail(f"pin {port} at {shares[1]:.4f} of its edge, the reference at {shares[0]:.4f}")
                else:
                    note(f"pin {port} at {shares[1]:.4f} of its edge, the reference at {shares[0]:.4f}")
    signal_pins = {name for name, (net, _, _) in layout.pins.items() if net not in ("VDD", "VSS")}
    for port in sorted(signal_pins - listed):
        fail(f"pin {port} is missing from the pin order")
    note(f"{len(listed)} pins on their edges")

    # Scan chains: traced through the nets from each scan input to its output
    driver, loads = {}, defaultdict(list)
    for net, pairs in layout.nets.items():
        for component, pin in pairs:
            if component == "PIN":
                output = layout.directions.get(pin) == "INPUT"
            else:
                output = directions[layout.components[component][0]].get(pin) == "OUTPUT"
            if output:
                driver[net] = (component, pin)
            else:
                loads[net].append((component, pin))
    net_of = {}
    for net, pairs in layout.nets.items():
        for component, pin in pairs:
            net_of[(component, pin)] = net

    def domain_of(component):
        net = net_of.get((component, "CLK"))
        for _ in range(32):
            if net is None or net not in driver:
                return None
            source, pin = driver[net]
            if source == "PIN":
                return None
            for name, prefix in (("fab", "u_fab_occ/"), ("host", "u_host_occ/")):
                if source.startswith(prefix):
                    return name
            master = layout.components[source][0]
            entry = "CLK" if "CLK" in directions[master] else "A"
            net = net_of.get((source, entry))
        return None

    # Repair may put buffers or inverter pairs between two flops of a chain, or before
    # its output port, and each output has a gate that scan_en opens: the trace
    # passes through them. Hold repair may put delay buffers there too.
    def is_repeater(component):
        master = layout.components[component][0]
        return re.search(r"__(clk)?(buf|inv|dlygate|dlymetal|dlybuf)", master) is not None

    enable_nets, todo = set(), [layout.pins.get("scan_en", (None,))[0]]
    while todo:
        current = todo.pop()
        if current is None or current in enable_nets:
            continue
        enable_nets.add(current)
        for component, pin in loads[current]:
            if component != "PIN" and is_repeater(component):
                master = layout.components[component][0]
                out = [p for p, d in directions[master].items() if d == "OUTPUT"]
                todo.extend(net_of[(component, o)] for o in out if (component, o) in net_of)

    # Repair may also remap an output gate into a NAND and an inverter, or into a NOR
    # with one inverted input, which passes the chain on B_N while A is scan_en inverted
    def passes(component, pin):
        master = layout.components[component][0]
        if re.search(r"__n?and2_", master):
            return any(net_of.get((component, p)) in enable_nets for p in ("A", "B"))
        if re.search(r"__nor2b_", master):
            return pin == "B_N" and net_of.get((component, "A")) in enable_nets
        return is_repeater(component)

    def through(net):
        found, todo, seen = [], [net], set()
        while todo:
            current = todo.pop()
            if current in seen:
                continue
            seen.add(current)
            found.append(current)
            for component, pin in loads[current]:
                if component != "PIN" and passes(component, pin):
                    master = layout.components[component][0]
                    out = [p for p, d in directions[master].items() if d == "OUTPUT"]
                    if out and (component, out[0]) in net_of:
                        todo.append(net_of[(component, out[0])])
        return found

    def next_in_chain(net):
        for current in through(net):
            for component, pin in loads[current]:
                if pin == "SCD":
                    return current, component
        return net, None

    def port_net(net, end):
        for current in through(net):
            if end in loads[current]:
                return current
        return net

    chain_counts = dict(zip(settings["scan_chains"][0::2], (int(v) for v in settings["scan_chains"][1::2])))
    for domain, count in chain_counts.items():
        in_name, out_name = f"scan_in_{domain}", f"scan_out_{domain}"
        for index in range(count):
            net = layout.pins.get(f"{in_name}[{index}]", (None,))[0]
            chain, seen = [], set()
            while net is not None:
                net, flop = next_in_chain(net)
                if flop is None:
                    break
                if flop in seen:
                    fail(f"chain {in_name}[{index}] loops at {flop}")
                    break
                seen.add(flop)
                chain.append(flop)
                net = net_of.get((flop, "Q"))
            end = ("PIN", f"{out_name}[{index}]")
            net = port_net(net, end)
            if net is None or end not in loads[net]:
                fail(f"chain {in_name}[{index}] does not reach {out_name}[{index}]")
                continue
            if len(chain) > settings["scan_chain_limit"]:
                fail(f"chain {in_name}[{index}] holds {len(chain)} flops, over {settings['scan_chain_limit']:.0f}")
            elif len(chain) > settings["scan_chain_target"]:
                print(f"note chain {in_name}[{index}] holds {len(chain)} flops, over the planned {settings['scan_chain_target']:.0f}")
            domains = {domain_of(flop) for flop in chain}
            if domains != {domain}:
                fail(f"chain {in_name}[{index}] holds flops of {sorted(str(d) for d in domains)}")
            last = chain[-1] if chain else None
            others = [(c, p) for c, p in loads[net] if (c, p) != end]
            if len(others) == 1 and others[0][1] == "D" and others[0][0] in layout.components:
                if "SCD" in directions[layout.components[others[0][0]][0]]:
                    fail(f"chain {in_name}[{index}] ends on {last}, whose only other load is the flop {others[0][0]}")
            note(f"chain {in_name}[{index}]: {len(chain)} flops, domain {domain}")

    # Routing layers: signals on met1 to met5, supplies on met1, met4 and met5
    low, high = settings["routing_layers"].split("-")
    if SIGNAL_LAYERS[SIGNAL_LAYERS.index(low):SIGNAL_LAYERS.index(high) + 1] != SIGNAL_LAYERS:
        fail(f"signal layers {settings['routing_layers']}, planned met1-met5")
    extra = layout.special_layers - SUPPLY_LAYERS
    if extra:
        fail(f"supply wiring on {sorted(extra)}, beyond met1, met4 and met5")
    else:
        note(f"signals on {settings['routing_layers']}, supplies on {sorted(layout.special_layers)}")

    print(f"{len(failures)} failed")
    return 1 if failures else 0


def default_cells_lef():
    import os
    return os.path.join(os.environ["FLOW_HOME"], "platforms", "sky130hd", "lef", "sky130_fd_sc_hd_merged.lef")


if __name__ == "__main__":
    sys.exit(main())
