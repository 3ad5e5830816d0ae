"""Places of the spare modules on a final DEF (release 1.2's, or release 1.5's own), for
flow/spares_eco.tcl."""

import argparse
import json
import math
import re
import sys

import numpy as np

# Cells of a module: instance suffix, kit cell and the tie of each input. Gate inputs sit on
# their non-controlling value, so that a gate used with fewer inputs keeps the others where
# they are. The flop is held in reset, so it holds 0 whatever its clock does. Both inverters
# and the buffer are of drive 4, since a fix may have to drive a net across the module's
# reach of 200 um.
MODULE_CELLS = [
    ("inv0", "sky130_fd_sc_hd__inv_4", {"A": "lo"}),
    ("inv1", "sky130_fd_sc_hd__inv_4", {"A": "lo"}),
    ("buf", "sky130_fd_sc_hd__buf_4", {"A": "lo"}),
    ("nand2", "sky130_fd_sc_hd__nand2_1", {"A": "hi", "B": "hi"}),
    ("nand4", "sky130_fd_sc_hd__nand4_1", {"A": "hi", "B": "hi", "C": "hi", "D": "hi"}),
    ("nor2", "sky130_fd_sc_hd__nor2_1", {"A": "lo", "B": "lo"}),
    ("nor4", "sky130_fd_sc_hd__nor4_1", {"A": "lo", "B": "lo", "C": "lo", "D": "lo"}),
    ("a21oi", "sky130_fd_sc_hd__a21oi_1", {"A1": "hi", "A2": "hi", "B1": "lo"}),
    ("mux2", "sky130_fd_sc_hd__mux2_1", {"A0": "lo", "A1": "lo", "S": "lo"}),
    ("xor2", "sky130_fd_sc_hd__xor2_1", {"A": "lo", "B": "lo"}),
    ("dfrtp", "sky130_fd_sc_hd__dfrtp_1", {"CLK": "lo", "D": "lo", "RESET_B": "lo"}),
    ("diode", "sky130_fd_sc_hd__diode_2", {"DIODE": "lo"}),
    ("tie", "sky130_fd_sc_hd__conb_1", {}),
]
TIE_CELL = "tie"
TIE_PINS = {"hi": "HI", "lo": "LO"}

# Units that must each have a module beside their own cells, by instance prefix
UNITS = {
    "configuration": ["u_fab/u_config/"],
    "tracker": ["u_fab/u_tracker/"],
    "packetizer": ["u_fab/u_packetizer/"],
    "shadow check": ["u_fab/u_shadow/"],
    "replay": ["u_fab/u_replay/"],
    "checker": ["u_fab/u_rx_check/"],
    "ACK generator": ["u_fab/u_ack_gen/"],
    "receive buffer control": ["u_fab/u_rx_buffer/"],
    "host bridge": ["u_host/"],
    "AW FIFO": ["u_aw_fifo/"],
    "W FIFO": ["u_w_fifo/"],
    "AR FIFO": ["u_ar_fifo/"],
    "R FIFO": ["u_r_fifo/"],
    "B FIFO": ["u_b_fifo/"],
    "fabric clock controller": ["u_fab_occ/"],
    "host clock controller": ["u_host_occ/"],
}

# A module is beside a unit when its centre lies within this Manhattan distance of at
# least this many of the unit's cells
BESIDE_UM = 50.0
BESIDE_CELLS = 10

LOGIC_CELLS_PER_MODULE = 600
REACH_UM = 200.0
# Centres are planned this much inside the reach, since a module's cells land a few um off
# its planned centre
PLAN_MARGIN_UM = 10.0
# Regions that a module may join; the controllers' small regions take none
JOINABLE_REGIONS = ("primary", "shadow")

# Fill, taps and decaps are physical only and count as no cell of the block
PHYSICAL = re.compile(r"__(fill|tapvpwrvgnd|decap)_")
FILL = re.compile(r"__fill_\d+$")
# Buffers, tree cells, delay cells, ties and diodes are no logic cells
NOT_LOGIC = re.compile(r"__((clk)?buf|bufbuf|bufinv|dlygate\w*|dlymetal\w*|clkdlybuf\w*|conb|diode)_\d+$")
KIT_CELL = re.compile(r"^sky130_fd_sc_hd__")

# Module shapes tried at each place: rows and sites of the window
SHAPES = [(2, 48), (3, 32), (1, 96)]
SEARCH_UM = 120.0
# A module beside a unit that finds no free window may take one over logic cells, which
# legalization then moves aside: the window over the fewest such sites within this distance
DISPLACE_UM = 60.0
# Tree cells stay where the tree builder put them
CLOCK_CELL = re.compile(r"__(clkbuf|clkinv|clkinvlp|clkdlybuf\w*)_\d+$")
# Planning grid, and the free sites in a window of three rows around a square that let a
# module of 79 sites land near its centre
BIN_UM = 5.0
WINDOW_SITES = 48
WINDOW_FREE_SITES = 110


def read_lef(paths):
    sizes, sites = {}, {}
    for path in paths:
        macro = site = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, site = words[1], None
            elif words[0] == "SITE" and len(words) == 2 and macro is None:
                site = words[1]
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
                if macro:
                    sizes[macro] = size
                elif site:
                    sites[site] = size
            elif words[0] == "END" and len(words) > 1 and words[1] in (macro, site):
                macro = site = None
    return sizes, sites


class Layout:
    """Rows, components, regions and hard blockages of a DEF, in database units."""

    def __init__(self, path):
        self.rows, self.components, self.regions, self.blockages = [], [], {}, []
        self.fixed = set()
        section, statement = None, []
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    self.scale = int(words[3])
                elif words[0] == "DIEAREA":
                    self.die = tuple(int(words[i]) for i in (2, 3, 6, 7))
                elif words[0] == "ROW":
                    self.rows.append((int(words[3]), int(words[4]), words[5], int(words[7]), int(words[11])))
                elif words[0] in ("COMPONENTS", "REGIONS", "BLOCKAGES"):
                    section = words[0]
                elif words[0] in ("NETS", "SPECIALNETS"):
                    break
                continue
            if words[0] == "END":
                section, statement = None, []
                continue
            statement += words
            if statement[-1] != ";":
                continue
            self.take(section, statement)
            statement = []

    def take(self, section, words):
        if section == "COMPONENTS":
            for key in ("PLACED", "FIXED"):
                if key in words:
                    at = words.index(key)
                    self.components.append((words[1], words[2], int(words[at + 2]), int(words[at + 3]), words[at + 5]))
                    if key == "FIXED":
                        self.fixed.add(words[1])
        elif section == "REGIONS":
            numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
            self.regions[words[1]] = [tuple(numbers[i:i + 4]) for i in range(0, len(numbers) - 3, 4)]
        elif section == "BLOCKAGES" and words[1] == "PLACEMENT" and "SOFT" not in words and "PARTIAL" not in words:
            numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
            self.blockages.append(tuple(numbers[:4]))


def logic_cells_of(netlist, top):
    """Kit cells of the synthesized netlist, buffers and ties aside, through its hierarchy."""
    contents = {}
    module = None
    for line in open(netlist):
        match = re.match(r"\s*module\s+(\S+?)\s*\(", line)
        if match:
            module = contents.setdefault(match.group(1), [])
            continue
        match = re.match(r"\s+(\S+)\s+\S+\s*\(", line)
        if match and module is not None:
            module.append(match.group(1))

    def count(name):
        total = 0
        for cell in contents[name]:
            if KIT_CELL.match(cell):
                total += 0 if NOT_LOGIC.search(cell) else 1
            elif cell in contents:
                total += count(cell)
        return total

    if top not in contents:
        sys.exit(f"{netlist}: no module {top}")
    return count(top)


class Grid:
    """Free sites of every row, with the region that holds each site."""

    def __init__(self, layout, sizes, sites):
        site_width = {name: int(round(size[0] * layout.scale)) for name, size in sites.items()}
        self.step = layout.rows[0][4]
        self.height = int(round(sites["unithd"][1] * layout.scale))
        self.x0 = min(row[0] for row in layout.rows)
        self.y0 = min(row[1] for row in layout.rows)
        x1 = max(row[0] + row[3] * row[4] for row in layout.rows)
        y1 = max(row[1] for row in layout.rows) + self.height
        self.count = (x1 - self.x0) // self.step
        self.levels = (y1 - self.y0) // self.height
        if any(row[4] != self.step or site_width.get("unithd") != self.step for row in layout.rows):
            sys.exit("rows of several site widths")
        self.free = np.zeros((self.levels, self.count), dtype=bool)
        # Sites under placed logic cells that legalization may move
        self.movable = np.zeros((self.levels, self.count), dtype=bool)
        self.orient = [None] * self.levels
        for x, y, orient, count, step in layout.rows:
            level = (y - self.y0) // self.height
            start = (x - self.x0) // self.step
            self.free[level, start:start + count] = True
            self.orient[level] = orient
        for name, master, x, y, orient in layout.components:
            if FILL.search(master):
                continue
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            box = (x, y, x + int(round(width * layout.scale)), y + int(round(height * layout.scale)))
            self.block(box)
            if (KIT_CELL.match(master) and not PHYSICAL.search(master) and not CLOCK_CELL.search(master)
                    and name not in layout.fixed):
                levels, sites_range = self.span(box)
                self.movable[levels, sites_range] = True
        for box in layout.blockages:
            self.block(box)
            levels, sites_range = self.span(box)
            self.movable[levels, sites_range] = False
        # Region of each site: 0 outside every region, else its place in the list plus one, and -1
        # in a row that a region's lower or upper edge cuts, where no cell can stand
        self.region_names = sorted(layout.regions)
        self.region = np.zeros((self.levels, self.count), dtype=np.int8)
        for index, name in enumerate(self.region_names, 1):
            for box in layout.regions[name]:
                levels, sites_range = self.span(box)
                self.region[levels, sites_range] = -1
            for box in layout.regions[name]:
                levels, sites_range = self.inside(box)
                self.region[levels, sites_range] = index
        self.joinable = {0} | {self.region_names.index(name) + 1 for name in JOINABLE_REGIONS
                               if name in self.region_names}

    def span(self, box):
        """Rows and sites that a box overlaps."""
        x0, y0, x1, y1 = box
        level0 = max(0, (y0 - self.y0) // self.height)
        level1 = min(self.levels, -(-(y1 - self.y0) // self.height))
        site0 = max(0, (x0 - self.x0) // self.step)
        site1 = min(self.count, -(-(x1 - self.x0) // self.step))
        return slice(level0, level1), slice(site0, site1)

    def inside(self, box):
        """Rows that lie wholly within a box, and the sites that it overlaps."""
        x0, y0, x1, y1 = box
        level0 = max(0, -(-(y0 - self.y0) // self.height))
        level1 = min(self.levels, (y1 - self.y0) // self.height)
        return slice(level0, max(level0, level1)), self.span(box)[1]

    def block(self, box):
        levels, sites = self.span(box)
        self.free[levels, sites] = False


def pack(grid, level, site, shape, widths, displace=False):
    """Cells packed first-fit, widest first, into the free sites of a window, or also over
    movable logic with displace; None where they don't fit. A window lies in one region, or
    in none."""
    rows, width = shape
    if level + rows > grid.levels or site + width > grid.count:
        return None
    regions = grid.region[level:level + rows, site:site + width]
    region = int(regions[0, 0])
    if region not in grid.joinable or (regions != region).any():
        return None
    free = grid.free[level:level + rows, site:site + width].copy()
    if displace:
        free |= grid.movable[level:level + rows, site:site + width]
    places = {}
    for name, cell_width, pad in widths:
        span = cell_width + 2 * pad
        for row in range(rows):
            line = free[row]
            at = next((start for start in range(width - span + 1) if line[start:start + span].all()), None)
            if at is not None:
                free[row, at:at + span] = False
                places[name] = (level + row, site + at + pad)
                break
        else:
            return None
    return region, places


def centre_of(grid, places, widths, scale):
    x0 = min(site for _, site in places.values())
    x1 = max(places[suffix][1] + cell_width for suffix, cell_width, _ in widths)
    level0 = min(level for level, _ in places.values())
    level1 = max(level for level, _ in places.values()) + 1
    return [(grid.x0 + (x0 + x1) / 2 * grid.step) / scale, (grid.y0 + (level0 + level1) / 2 * grid.height) / scale]


def legalize(grid, target, widths, scale, accept=None, displace=False):
    """The nearest window to a target (um) that holds every cell of a module, with a centre
    that accept takes where it is given, and the cells' sites in it, which are then taken.
    With displace, the window within DISPLACE_UM over the fewest sites of movable logic."""
    tx, ty = target
    step_um = grid.step / scale
    height_um = grid.height / scale
    candidates = []
    reach_levels = int(SEARCH_UM / height_um)
    reach_sites = int(SEARCH_UM / step_um)
    target_level = int((ty * scale - grid.y0) / grid.height)
    target_site = int((tx * scale - grid.x0) / grid.step)
    for shape in SHAPES:
        rows, width = shape
        for level in range(max(0, target_level - reach_levels), min(grid.levels, target_level + reach_levels)):
            for site in range(max(0, target_site - reach_sites - width // 2),
                              min(grid.count, target_site + reach_sites), 2):
                cx = (grid.x0 + (site + width / 2) * grid.step) / scale
                cy = (grid.y0 + (level + rows / 2) * grid.height) / scale
                distance = abs(cx - tx) + abs(cy - ty)
                if distance <= (DISPLACE_UM if displace else SEARCH_UM):
                    candidates.append((distance, SHAPES.index(shape), level, site))
    candidates.sort()
    best = None
    for distance, shape_index, level, site in candidates:
        found = pack(grid, level, site, SHAPES[shape_index], widths, displace)
        if found is None:
            continue
        region, places = found
        if accept and not accept(centre_of(grid, places, widths, scale)):
            continue
        covered = 0
        if displace:
            covered = sum(int(grid.movable[at_level, at_site - pad:at_site + cell_width + pad].sum())
                          for (name, cell_width, pad), (at_level, at_site) in
                          ((item, places[item[0]]) for item in widths))
        if best is None or covered < best[0]:
            best = (covered, region, places)
        if covered == 0:
            break
    if best is None:
        return None
    covered, region, places = best
    for name, cell_width, pad in widths:
        at_level, at_site = places[name]
        grid.free[at_level, at_site - pad:at_site + cell_width + pad] = False
        grid.movable[at_level, at_site - pad:at_site + cell_width + pad] = False
    return region, places, covered


def manhattan(points, centres):
    """Distance from every point to its nearest centre, and that centre's index."""
    distance = np.full(len(points), np.inf)
    nearest = np.zeros(len(points), dtype=int)
    for index, centre in enumerate(centres):
        here = np.abs(points[:, 0] - centre[0]) + np.abs(points[:, 1] - centre[1])
        closer = here < distance
        distance[closer] = here[closer]
        nearest[closer] = index
    return distance, nearest


class Bins:
    """Squares of BIN_UM over the rows: cell counts, and the squares where a module fits."""

    def __init__(self, grid, scale):
        self.x0 = grid.x0 / scale
        self.y0 = grid.y0 / scale
        self.columns = int(math.ceil(grid.count * grid.step / scale / BIN_UM))
        self.lines = int(math.ceil(grid.levels * grid.height / scale / BIN_UM))
        # A module fits near a square where a window of three rows around its centre holds
        # enough free sites in one region, or in none
        allowed = (grid.free & np.isin(grid.region, sorted(grid.joinable))).astype(np.int32)
        prefix = np.zeros((grid.levels + 1, grid.count + 1), dtype=np.int32)
        prefix[1:, 1:] = allowed.cumsum(axis=0).cumsum(axis=1)
        lines, columns = np.mgrid[0:self.lines, 0:self.columns]
        x = self.x0 + (columns + 0.5) * BIN_UM
        y = self.y0 + (lines + 0.5) * BIN_UM
        level = ((y * scale - grid.y0) // grid.height).astype(int)
        site = ((x * scale - grid.x0) // grid.step).astype(int)
        level0 = np.clip(level - 1, 0, grid.levels)
        level1 = np.clip(level + 2, 0, grid.levels)
        site0 = np.clip(site - WINDOW_SITES // 2, 0, grid.count)
        site1 = np.clip(site + WINDOW_SITES // 2, 0, grid.count)
        free = prefix[level1, site1] - prefix[level0, site1] - prefix[level1, site0] + prefix[level0, site0]
        self.placeable = free >= WINDOW_FREE_SITES
        lines, columns = np.nonzero(self.placeable)
        self.places = np.column_stack((self.x0 + (columns + 0.5) * BIN_UM, self.y0 + (lines + 0.5) * BIN_UM))

    def counts(self, points):
        counts = np.zeros((self.lines, self.columns))
        columns = np.clip(((points[:, 0] - self.x0) // BIN_UM).astype(int), 0, self.columns - 1)
        lines = np.clip(((points[:, 1] - self.y0) // BIN_UM).astype(int), 0, self.lines - 1)
        np.add.at(counts, (lines, columns), 1)
        return counts

    def diamond_sums(self, counts, reach):
        """For each square, the count in the squares that lie wholly within reach of its centre."""
        radius = int((reach - BIN_UM) // BIN_UM)
        prefix = np.pad(np.cumsum(counts, axis=1), ((0, 0), (1, 0)))
        sums = np.zeros_like(counts)
        columns = np.arange(self.columns)
        for dy in range(-radius, radius + 1):
            half = radius - abs(dy)
            right = np.minimum(columns + half + 1, self.columns)
            left = np.maximum(columns - half, 0)
            rows = prefix[:, right] - prefix[:, left]
            if dy >= 0:
                sums[:self.lines - dy] += rows[dy:]
            else:
                sums[-dy:] += rows[:self.lines + dy]
        return sums

    def snap(self, point):
        """The centre of the square nearest a point where a module fits."""
        distance = np.abs(self.places[:, 0] - point[0]) + np.abs(self.places[:, 1] - point[1])
        return self.places[int(np.argmin(distance))].copy()


def covering_centres(bins, left, reach):
    """Centres added greedily until every cell left lies within reach of one, each at the
    square where a module fits that brings the most of them within reach."""
    added = []
    while len(left):
        sums = bins.diamond_sums(bins.counts(left), reach)
        sums[~bins.placeable] = -1
        index = int(np.argmax(sums))
        if sums.flat[index] > 0:
            line, column = divmod(index, bins.columns)
            centre = np.array([bins.x0 + (column + 0.5) * BIN_UM, bins.y0 + (line + 0.5) * BIN_UM])
        else:
            centre = bins.snap(left[0])
        reached = np.abs(left[:, 0] - centre[0]) + np.abs(left[:, 1] - centre[1]) <= reach
        if not reached.any():
            sys.exit(f"no module fits within {reach:.0f} um of the cell at {left[0][0]:.1f} {left[0][1]:.1f} um")
        added.append(centre)
        left = left[~reached]
    return added


def thinned(bins, points, centres, reach, rounds=4):
    """Fewer centres for the same reach: each centre moves, among the places that keep the
    cells that only it reaches in reach, to where it reaches the most cells, and then every
    centre that no cell needs is dropped."""
    lines, columns = np.nonzero(bins.placeable)
    scores = bins.diamond_sums(bins.counts(points), reach)[lines, columns]
    along = bins.places[:, 0] + bins.places[:, 1]
    across = bins.places[:, 0] - bins.places[:, 1]
    inner = reach - BIN_UM

    def reached_by(centre):
        return np.abs(points[:, 0] - centre[0]) + np.abs(points[:, 1] - centre[1]) <= reach

    centres = [np.array(centre) for centre in centres]
    reached = np.column_stack([reached_by(centre) for centre in centres])
    for _ in range(rounds):
        count = len(centres)
        for index in range(len(centres)):
            others = reached.sum(axis=1) - reached[:, index]
            own = points[reached[:, index] & (others == 0)]
            if len(own) == 0:
                continue
            # Diamonds are squares in the rotated coordinates x + y and x - y
            own_along = own[:, 0] + own[:, 1]
            own_across = own[:, 0] - own[:, 1]
            inside = ((along >= own_along.max() - inner) & (along <= own_along.min() + inner)
                      & (across >= own_across.max() - inner) & (across <= own_across.min() + inner))
            if not inside.any():
                continue
            best = int(np.argmax(np.where(inside, scores, -1)))
            centres[index] = bins.places[best].copy()
            reached[:, index] = reached_by(centres[index])
        index = 0
        while index < len(centres):
            if (reached.sum(axis=1) - reached[:, index] > 0).all():
                del centres[index]
                reached = np.delete(reached, index, axis=1)
            else:
                index += 1
        if len(centres) == count:
            break
    return centres


def top_up(bins, logic_points, centres, count):
    """Centres added until there are as many as the density asks for, each in the cluster
    with the most logic cells, at the median of its farther half."""
    centres = list(centres)
    while len(centres) < count:
        _, nearest = manhattan(logic_points, centres)
        biggest = int(np.argmax(np.bincount(nearest, minlength=len(centres))))
        members = logic_points[nearest == biggest]
        distance = np.abs(members[:, 0] - centres[biggest][0]) + np.abs(members[:, 1] - centres[biggest][1])
        centres.append(bins.snap(np.median(members[distance >= np.median(distance)], axis=0)))
    return centres


def refine(bins, points, logic_points, centres, reach, rounds=12):
    """k-medians in the Manhattan metric on the logic cells, where a centre moves to its
    cells' median only if every cell of the block stays within reach."""
    centres = list(centres)
    for _ in range(rounds):
        moved = False
        _, nearest = manhattan(logic_points, centres)
        for index in range(len(centres)):
            members = logic_points[nearest == index]
            if not len(members):
                continue
            target = bins.snap(np.median(members, axis=0))
            if np.allclose(target, centres[index]):
                continue
            trial = centres[:index] + [target] + centres[index + 1:]
            distance, _ = manhattan(points, trial)
            if distance.max() <= reach:
                centres = trial
                moved = True
        if not moved:
            break
    return centres


def beside(centre, unit_points):
    if len(unit_points) == 0:
        return False
    near = np.abs(unit_points[:, 0] - centre[0]) + np.abs(unit_points[:, 1] - centre[1]) <= BESIDE_UM
    return int(near.sum()) >= BESIDE_CELLS


def densest_point(unit_points):
    """The unit's cell with the most of its other cells within the beside distance."""
    best, best_count = unit_points[0], -1
    for point in unit_points:
        count = int((np.abs(unit_points[:, 0] - point[0]) + np.abs(unit_points[:, 1] - point[1]) <= BESIDE_UM).sum())
        if count > best_count:
            best, best_count = point, count
    return best


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--synth", required=True, help="synthesized netlist, for the count of logic cells")
    parser.add_argument("--top", default="lonavala_niu")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    sizes, sites = read_lef(args.lef)
    layout = Layout(args.def_file)
    scale = layout.scale
    for _, master, _ in MODULE_CELLS:
        if master not in sizes:
            sys.exit(f"no LEF size of {master}")

    # Cells of the block, at their centres in um
    names, points, logic = [], [], []
    for name, master, x, y, orient in layout.components:
        if not KIT_CELL.match(master) or PHYSICAL.search(master):
            continue
        width, height = sizes[master]
        names.append(name)
        points.append((x / scale + width / 2, y / scale + height / 2))
        logic.append(not NOT_LOGIC.search(master))
    points = np.array(points)
    logic = np.array(logic)
    logic_cells = logic_cells_of(args.synth, args.top)
    density_count = math.ceil(logic_cells / LOGIC_CELLS_PER_MODULE)
    print(f"cells of the block: {len(points)}, logic cells placed: {int(logic.sum())}, "
          f"logic cells synthesized: {logic_cells}, modules at the density: {density_count}")

    unit_points = {}
    for unit, prefixes in UNITS.items():
        members = [index for index, name in enumerate(names) if any(name.startswith(prefix) for prefix in prefixes)]
        if not members:
            sys.exit(f"no cell of unit {unit} ({' '.join(prefixes)})")
        unit_points[unit] = points[members]

    grid = Grid(layout, sizes, sites)
    widths = []
    for suffix, master, _ in MODULE_CELLS:
        cell_width = int(round(sizes[master][0] * scale)) // grid.step
        # conb_1 beside some cells breaks npc.2: a free site each side
        widths.append((suffix, cell_width, 1 if suffix == TIE_CELL else 0))
    widths.sort(key=lambda item: (-(item[1] + 2 * item[2]), item[0]))

    # Planned centres: the reach over every cell first, then more where the logic is
    # densest, up to one module for each LOGIC_CELLS_PER_MODULE, then moved towards the
    # logic's medians where the reach allows, then one beside every unit
    reach = REACH_UM - PLAN_MARGIN_UM
    bins = Bins(grid, scale)
    targets = thinned(bins, points, covering_centres(bins, points, reach), reach)
    covering = len(targets)
    targets = top_up(bins, points[logic], targets, density_count)
    targets = refine(bins, points, points[logic], targets, reach)
    targets = [(target, None) for target in targets]
    for unit, members in unit_points.items():
        if not any(beside(target, members) for target, _ in targets):
            targets.append((densest_point(members), unit))
    planned = len(targets)
    print(f"planned modules: {planned} ({covering} for the reach alone)")

    # Legal sites, and more modules where a legalized module leaves cells out of reach or a
    # unit without a module beside it
    modules = []
    pending = list(targets)
    for attempt in range(6):
        for target, unit in pending:
            accept = (lambda centre, members=unit_points[unit]: beside(centre, members)) if unit else None
            found = legalize(grid, target, widths, scale, accept)
            if found is None and unit:
                found = legalize(grid, target, widths, scale, accept, displace=True)
            if found is None:
                sys.exit(f"no room for a module within {SEARCH_UM:.0f} um of {target[0]:.1f} {target[1]:.1f} um"
                         + (f" beside the {unit}" if unit else ""))
            region, places, covered = found
            cells = {}
            for suffix, cell_width, _ in widths:
                level, site = places[suffix]
                cells[suffix] = (grid.x0 + site * grid.step, grid.y0 + level * grid.height, grid.orient[level])
            modules.append({
                "places": places,
                "target": [float(target[0]), float(target[1])],
                "centre": centre_of(grid, places, widths, scale),
                "region": grid.region_names[region - 1] if region else "",
                "cells": cells,
                "displaced_sites": covered,
                "beside": unit,
            })
        centres = [module["centre"] for module in modules]
        distance, _ = manhattan(points, centres)
        pending = [(target, None) for target in covering_centres(bins, points[distance > REACH_UM], reach)]
        for unit, members in unit_points.items():
            if not any(beside(centre, members) for centre in centres):
                pending.append((densest_point(members), unit))
        print(f"legalization round {attempt + 1}: {len(modules)} modules, {int((distance > REACH_UM).sum())} "
              f"cells out of reach, {len(pending)} modules more")
        if not pending:
            break
    else:
        sys.exit("modules still leave cells out of reach or units without a module")

    added = len(modules) - planned
    legalized = len(modules)
    # Modules that neither the reach nor a unit needs go again, the latest first, down to
    # the density's count
    index = len(modules) - 1
    while index >= 0 and len(modules) > density_count:
        rest = modules[:index] + modules[index + 1:]
        centres = [module["centre"] for module in rest]
        distance, _ = manhattan(points, centres)
        if distance.max() <= REACH_UM and all(any(beside(centre, members) for centre in centres)
                                             for members in unit_points.values()):
            for suffix, cell_width, pad in widths:
                level, site = modules[index]["places"][suffix]
                grid.free[level, site - pad:site + cell_width + pad] = modules[index]["displaced_sites"] == 0
            modules = rest
        index -= 1

    dropped = legalized - len(modules)
    # Names in rows of 200 um from the south, west to east within each
    modules.sort(key=lambda module: (int(module["centre"][1] // REACH_UM), module["centre"][0], module["centre"][1]))
    digits = max(2, len(str(len(modules) - 1)))
    for index, module in enumerate(modules):
        module["name"] = f"m{index:0{digits}d}"

    centres = [module["centre"] for module in modules]
    distance, nearest = manhattan(points, centres)
    worst = int(np.argmax(distance))
    shifts = [abs(module["centre"][0] - module["target"][0]) + abs(module["centre"][1] - module["target"][1])
              for module in modules]
    print(f"modules: {len(modules)} ({planned} planned, {added} added after legalization, "
          f"{dropped} dropped as not needed)")
    print(f"worst distance to a module centre: {distance[worst]:.1f} um, {names[worst]} to "
          f"{modules[nearest[worst]]['name']}")
    largest = int(np.argmax(shifts))
    print(f"largest shift from a planned centre: {shifts[largest]:.1f} um, {modules[largest]['name']} "
          f"planned at {modules[largest]['target'][0]:.1f} {modules[largest]['target'][1]:.1f} um")
    for module in modules:
        if module["region"]:
            print(f"{module['name']} joins region {module['region']}")
        if module["displaced_sites"]:
            print(f"{module['name']} takes {module['displaced_sites']} sites of logic beside the {module['beside']}, "
                  f"which legalization moves")
    for unit, members in unit_points.items():
        near = [module["name"] for module in modules if beside(module["centre"], members)]
        print(f"{unit}: {' '.join(near)}")

    masters = {suffix: master for suffix, master, _ in MODULE_CELLS}
    ties = {suffix: pins for suffix, _, pins in MODULE_CELLS}
    with open(args.tcl, "w") as out:
        out.write(f"# Generated by scripts/spare_sites.py from {args.def_file}\n")
        out.write("# module region {cell master x y orient {pin tie ...}} ...\n")
        out.write("set spare_modules {\n")
        for module in modules:
            out.write(f"  {{{module['name']} {{{module['region']}}}\n")
            for suffix, _, _ in MODULE_CELLS:
                x, y, orient = module["cells"][suffix]
                pins = " ".join(f"{pin} {tie}" for pin, tie in ties[suffix].items())
                out.write(f"    {{spare_{module['name']}_{suffix} {masters[suffix]} {x} {y} {orient} {{{pins}}}}}\n")
            out.write("  }\n")
        out.write("}\n")
        displaced = [module for module in modules if module["displaced_sites"]]
        if displaced:
            out.write("# modules over logic that legalization moves aside: module x0 y0 x1 y1\n")
            out.write("set spare_displace {\n")
            for module in displaced:
                xs = [module["cells"][suffix][0] for suffix, _, _ in MODULE_CELLS]
                ys = [module["cells"][suffix][1] for suffix, _, _ in MODULE_CELLS]
                right = max(module["cells"][suffix][0] + int(round(sizes[masters[suffix]][0] * scale))
                            for suffix, _, _ in MODULE_CELLS)
                top = max(ys) + grid.height
                out.write(f"  {{{module['name']} {min(xs)} {min(ys)} {right} {top}}}\n")
            out.write("}\n")
    plan = {
        "generator": "scripts/spare_sites.py",
        "start": args.def_file,
        "logic_cells": logic_cells,
        "modules": [{"name": module["name"], "centre": module["centre"], "target": module["target"],
                     "region": module["region"],
                     **({"displaced_sites": module["displaced_sites"]} if module["displaced_sites"] else {}),
                     "cells": {f"spare_{module['name']}_{suffix}": masters[suffix] for suffix, _, _ in MODULE_CELLS}}
                    for module in modules],
    }
    with open(args.json, "w") as out:
        json.dump(plan, out, indent=1)
        out.write("\n")


if __name__ == "__main__":
    main()
