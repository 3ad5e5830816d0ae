#!/usr/bin/env python3
"""Hold release 1.3's final DEF to its spare module plan."""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from spare_sites import (BESIDE_CELLS, BESIDE_UM, JOINABLE_REGIONS, KIT_CELL, MODULE_CELLS, PHYSICAL,  # noqa: E402
                         REACH_UM, TIE_CELL, TIE_PINS, UNITS)

SPARE = re.compile(r"^spare_(m\d+)_(\w+)$")
SUPPLY_USES = {"POWER", "GROUND"}


def read_lef(paths):
    """Size, and the signal pins by direction, of each cell."""
    sizes, pins = {}, {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, pin = words[1], None
                pins[macro] = {}
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
                pins[macro][pin] = ["SIGNAL", None]
            elif words[0] == "DIRECTION" and macro and pin:
                pins[macro][pin][1] = words[1]
            elif words[0] == "USE" and macro and pin:
                pins[macro][pin][0] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes, pins


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(-?[\d.]+)\s*$", line)
        if match:
            settings[match.group(1)] = float(match.group(2))
    return settings


class Layout:
    """Components, regions, groups, hard blockages and the pins of every net, in um."""

    def __init__(self, path):
        self.components, self.regions, self.groups, self.blockages = {}, {}, {}, []
        self.net_of = {}
        self.net_pins = {}
        section, statement, net, connecting = None, [], None, False
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    self.scale = float(words[3])
                elif words[0] in ("COMPONENTS", "REGIONS", "GROUPS", "BLOCKAGES", "NETS"):
                    section, statement = words[0], []
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "NETS":
                # Connections come before the first option; a routed net's wiring follows it
                if words[0] == "-":
                    net, connecting = words[1], True
                    self.net_pins[net] = []
                    words = words[2:]
                if connecting:
                    if "+" in words:
                        words = words[:words.index("+")]
                        connecting = False
                    if words and words[-1] == ";":
                        connecting = False
                    for inst, pin in re.findall(r"\( (\S+) (\S+) \)", " ".join(words)):
                        self.net_pins[net].append((inst, pin))
                        self.net_of[(inst, pin)] = net
                continue
            statement += words
            if statement[-1] != ";":
                continue
            self.take(section, statement)
            statement = []

    def take(self, section, words):
        if section == "COMPONENTS":
            place = None
            for key in ("PLACED", "FIXED"):
                if key in words:
                    at = words.index(key)
                    place = (float(words[at + 2]) / self.scale, float(words[at + 3]) / self.scale, words[at + 5])
            self.components[words[1]] = (words[2], place)
        elif section == "REGIONS":
            numbers = [float(word) / self.scale for word in words if word.lstrip("-").isdigit()]
            self.regions[words[1]] = [tuple(numbers[i:i + 4]) for i in range(0, len(numbers) - 3, 4)]
        elif section == "GROUPS":
            region = words[words.index("REGION") + 1] if "REGION" in words else None
            end = words.index("+") if "+" in words else len(words) - 1
            for member in words[2:end]:
                self.groups[member] = region
        elif section == "BLOCKAGES" and words[1] == "PLACEMENT" and "SOFT" not in words and "PARTIAL" not in words:
            numbers = [float(word) / self.scale for word in words if word.lstrip("-").isdigit()]
            self.blockages.append(tuple(numbers[:4]))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--plan", required=True, help="the module plan that scripts/spare_sites.py writes")
    parser.add_argument("--settings", required=True, help="flow settings, for the macro halo")
    args = parser.parse_args()

    sizes, lef_pins = read_lef(args.lef)
    plan = json.load(open(args.plan))
    layout = Layout(args.def_file)
    halo = read_settings(args.settings).get("macro_halo")
    failures = 0

    def report(ok, text):
        nonlocal failures
        if not ok:
            failures += 1
        print(f"{'ok  ' if ok else 'FAIL'} {text}")

    if halo is None:
        report(False, f"{args.settings} sets no macro_halo")
        halo = 0.0
    if not layout.components or not layout.net_pins:
        report(False, f"{args.def_file} has no components or no nets")

    def box_of(name):
        master, place = layout.components[name]
        width, height = sizes[master]
        if place[2] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (place[0], place[1], place[0] + width, place[1] + height)

    # Keep-outs: macros with their halo, and hard placement blockages
    keepouts = [(x0 - halo, y0 - halo, x1 + halo, y1 + halo) for x0, y0, x1, y1 in
                (box_of(name) for name, (master, place) in layout.components.items()
                 if place and not KIT_CELL.match(master))]
    keepouts += layout.blockages

    # Spare cells of the layout by module
    found = {}
    for name, (master, place) in layout.components.items():
        match = SPARE.match(name)
        if match:
            found.setdefault(match.group(1), {})[match.group(2)] = name
    planned = {module["name"]: module for module in plan["modules"]}
    report(len(found) == len(planned) and set(found) == set(planned),
           f"module count: {len(found)} in the layout, {len(planned)} planned")
    for name in sorted(set(found) - set(planned)):
        report(False, f"module {name}: not in the plan")

    masters = {suffix: master for suffix, master, _ in MODULE_CELLS}
    ties = {suffix: tie_pins for suffix, _, tie_pins in MODULE_CELLS}
    centres = {}
    for module in sorted(planned):
        cells = found.get(module, {})
        if not cells:
            report(False, f"module {module}: missing, none of its {len(MODULE_CELLS)} cells is in the layout")
            continue
        problems = []
        missing = sorted(set(masters) - set(cells))
        extra = sorted(set(cells) - set(masters))
        if TIE_CELL in missing:
            report(False, f"module {module}: no tie cell spare_{module}_{TIE_CELL}")
        if missing:
            problems.append("missing " + " ".join(missing))
        if extra:
            problems.append("not planned " + " ".join(extra))
        for suffix, name in sorted(cells.items()):
            master, place = layout.components[name]
            if suffix in masters and master != masters[suffix]:
                problems.append(f"{name} is {master}, planned {masters[suffix]}")
            if place is None:
                problems.append(f"{name} is not placed")
        placed = [name for name in cells.values() if layout.components[name][1]]
        if not placed:
            report(False, f"module {module}: no cell placed")
            continue
        boxes = [box_of(name) for name in placed]
        centre = ((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2,
                  (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2)
        centres[module] = centre

        # Every input on a tie net of this module's own tie cell, at its planned value;
        # every output open; the tie nets hold nothing else
        tie_name = cells.get(TIE_CELL)
        tie_nets = {}
        if tie_name:
            for value, pin in TIE_PINS.items():
                net = layout.net_of.get((tie_name, pin))
                if net:
                    tie_nets[net] = value
        tied = {"hi": 0, "lo": 0}
        untied = []
        for suffix, name in sorted(cells.items()):
            master = layout.components[name][0]
            for pin, (use, direction) in sorted(lef_pins.get(master, {}).items()):
                if use in SUPPLY_USES:
                    continue
                net = layout.net_of.get((name, pin))
                if suffix == TIE_CELL:
                    continue
                if direction == "INPUT":
                    value = tie_nets.get(net)
                    if value is None:
                        untied.append(f"{name}/{pin}")
                    elif value != ties.get(suffix, {}).get(pin):
                        problems.append(f"{name}/{pin} on {value.upper()}, planned {ties.get(suffix, {}).get(pin)}")
                    else:
                        tied[value] += 1
                elif net is not None:
                    problems.append(f"output {name}/{pin} drives {net}")
        for net in tie_nets:
            others = [f"{inst}/{pin}" for inst, pin in layout.net_pins[net] if not inst.startswith(f"spare_{module}_")]
            if others:
                problems.append(f"tie net {net} also reaches {' '.join(others[:4])}")
        if untied:
            problems.append(f"{len(untied)} inputs on no tie of the module: {' '.join(untied[:4])}"
                            + (" ..." if len(untied) > 4 else ""))

        # Keep-outs and regions
        for name in placed:
            box = box_of(name)
            if any(overlaps(box, keepout) for keepout in keepouts):
                problems.append(f"{name} lies in a macro keep-out")
            for region, region_boxes in layout.regions.items():
                if any(overlaps(box, region_box) for region_box in region_boxes):
                    if region not in JOINABLE_REGIONS or layout.groups.get(name) != region:
                        problems.append(f"{name} lies in region {region} outside its group")
        report(not problems, f"module {module}: " + ("; ".join(problems) if problems else
               f"{len(cells)} cells as planned at {centre[0]:.1f} {centre[1]:.1f} um, "
               f"{tied['hi']} inputs on HI and {tied['lo']} on LO, outputs open"))

    # Reach from every placed cell of the block; fill, taps and decaps are physical only
    worst, worst_cell, worst_module = -1.0, None, None
    cells = 0
    unit_cells = {unit: [] for unit in UNITS}
    for name, (master, place) in layout.components.items():
        if place is None or not KIT_CELL.match(master) or PHYSICAL.search(master):
            continue
        cells += 1
        width, height = sizes[master]
        x, y = place[0] + width / 2, place[1] + height / 2
        for unit, prefixes in UNITS.items():
            if any(name.startswith(prefix) for prefix in prefixes):
                unit_cells[unit].append((x, y))
        if not centres:
            continue
        module, distance = min(((module, abs(x - cx) + abs(y - cy)) for module, (cx, cy) in centres.items()),
                               key=lambda item: item[1])
        if distance > worst:
            worst, worst_cell, worst_module = distance, name, module
    report(centres and worst <= REACH_UM,
           f"reach: {cells} placed cells, fill, taps and decaps aside; the farthest from a module centre is "
           f"{worst_cell} at {worst:.1f} um from {worst_module} (limit {REACH_UM:.0f} um)")

    # A module beside each unit: its centre within BESIDE_UM of at least BESIDE_CELLS of the unit's cells
    for unit, points in unit_cells.items():
        near = [module for module, (cx, cy) in sorted(centres.items())
                if sum(abs(x - cx) + abs(y - cy) <= BESIDE_UM for x, y in points) >= BESIDE_CELLS]
        report(bool(near), f"unit {unit} ({len(points)} cells): " +
               (f"beside {' '.join(near)}" if near else
                f"no module centre within {BESIDE_UM:.0f} um of {BESIDE_CELLS} of its cells"))

    print(f"SPARES CHECK {'PASS' if failures == 0 else 'FAIL'}: {len(found)} modules, "
          f"{sum(len(cells) for cells in found.values())} spare cells, {failures} failures")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
