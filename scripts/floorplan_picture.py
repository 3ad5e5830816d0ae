"""Draw the floorplan of the final DEF: outline, macros, standard cells by unit and pins."""

import argparse
import re

import klayout.db as db
import klayout.lay as lay

# First match wins
UNITS = [
    ("packetizer", "#1f77b4", r"u_fab/u_packetizer"),
    ("shadow check", "#17becf", r"u_fab/u_shadow"),
    ("replay", "#9467bd", r"u_fab/u_replay"),
    ("receive", "#2ca02c", r"u_fab/u_rx_"),
    ("rest of fabric", "#ff7f0e", r"u_fab/"),
    ("host", "#8c564b", r"u_host/"),
    ("async FIFOs", "#e377c2", r"u_\w+_fifo/"),
    ("control, bridge", "#000000", r"u_(\w+_occ|\w+_wake|\w+_rst|bridge)/"),
    ("clock tree", "#d62728", r"[^/]*clk"),
    ("top-level cells", "#b4b4b4", r"[^/]*$"),
]

# Fillers, taps and antenna diodes only cover the rows evenly
SKIPPED_CELLS = re.compile(r"__(fill|tapvpwrvgnd|decap|diode)")

PIN_GROUPS = [
    ("link_out_flit", r"link_out_"),
    ("link_in_flit", r"link_in_"),
    ("AW", r"axi_aw"),
    ("W", r"axi_w"),
    ("AR", r"axi_ar"),
    ("B", r"axi_b"),
    ("R", r"axi_r"),
    ("scan, fault", r"scan_|fault_"),
]
CLOCK_PINS = ("fab_clk", "host_clk", "scan_clk")
ROTATED = {"R90", "R270", "E", "W", "FE", "FW", "MX90", "MY90"}

TEXT = 70.0
SMALL_TEXT = 66.0


def read_sizes(paths):
    sizes = {}
    name = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                    name = words[1]
                elif len(words) >= 4 and words[0] == "SIZE" and name:
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    design = {"rows": [], "components": [], "pins": []}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                    design["die"] = db.Box(*numbers[:4])
                elif words[0] == "ROW":
                    design["rows"].append((words[2], int(words[3]), int(words[4]), int(words[7]), int(words[11])))
                elif words[0] in ("COMPONENTS", "PINS"):
                    section = words[0]
                continue
            if words[0] == "END":
                if section == "PINS":
                    break
                section = None
                continue
            statement += words
            if statement[-1] != ";":
                continue
            place = next((i for i, word in enumerate(statement) if word in ("PLACED", "FIXED")), None)
            if place is not None:
                x, y = int(statement[place + 2]), int(statement[place + 3])
                if section == "COMPONENTS":
                    design["components"].append((statement[1], statement[2], x, y, statement[place + 5]))
                elif "POWER" not in statement and "GROUND" not in statement:
                    design["pins"].append((statement[1], x, y))
            statement = []
    return design


class Picture:
    def __init__(self, units):
        self.layout = db.Layout()
        self.layout.dbu = 1.0 / units
        self.top = self.layout.create_cell("floorplan")
        self.layers = []
        self.generator = db.TextGenerator.default_generator()

    def layer(self, color, fill=True, width=1):
        index = self.layout.layer(len(self.layers) + 1, 0)
        self.layers.append((len(self.layers) + 1, color, fill, width))
        return index

    def um(self, value):
        return int(round(value / self.layout.dbu))

    def text(self, layer, string, x, y, height=TEXT, anchor="left", rotation=0):
        # Text is drawn as polygons, so it scales with the picture
        region = self.generator.text(string, self.layout.dbu, height / self.generator.dheight())
        box = region.bbox()
        dx = {"left": 0, "centre": box.width() // 2, "right": box.width()}[anchor]
        region.transform(db.Trans(-box.left - dx, -box.bottom - box.height() // 2))
        region.transform(db.Trans(rotation, False, x, y))
        self.top.shapes(layer).insert(region)
        return region.bbox()

    def save(self, path, frame, width):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.show_layout(self.layout, False)
        view.max_hier()
        view.clear_layers()
        for number, color, fill, line_width in self.layers:
            node = lay.LayerPropertiesNode()
            node.source = f"{number}/0"
            node.frame_color = node.fill_color = int(color[1:], 16)
            node.dither_pattern = 0 if fill else 1
            node.width = line_width
            view.insert_layer(view.end_layers(), node)
        height = int(round(width * frame.height() / frame.width()))
        view.save_image_with_options(path, width, height, 0, 3, 0, frame.to_dtype(self.layout.dbu), False)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=960)
    parser.add_argument("--mark", nargs=2, metavar=("LABEL", "PATTERN"),
                        help="draw the cells whose names match PATTERN on top, framed and labelled")
    parser.add_argument("--no-frame", action="store_true",
                        help="leave out the frame and label of the marked cells, which the legend names")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    design = read_def(args.def_file)
    picture = Picture(design["units"])
    um = picture.um
    die = design["die"]

    # Layers in drawing order, the last on top
    macro_layer = picture.layer("#e6e6e6")
    unit_layers = [picture.layer(color) for _, color, _ in UNITS]
    core_layer = picture.layer("#808080", fill=False)
    macro_frame_layer = picture.layer("#404040", fill=False, width=2)
    die_layer = picture.layer("#000000", fill=False, width=2)
    pin_layer = picture.layer("#707070")
    label_box_layer = picture.layer("#ffffff")
    clock_layer = picture.layer("#d62728")
    text_layer = picture.layer("#000000")
    mark_layer = picture.layer("#00c000")
    mark_frame_layer = picture.layer("#00c000", fill=False, width=3)

    # Core from the rows
    core = db.Box()
    for site, x, y, count, step in design["rows"]:
        width, height = sizes[site]
        core += db.Box(x, y, x + (count - 1) * step + um(width), y + um(height))
    picture.top.shapes(core_layer).insert(core)
    picture.top.shapes(die_layer).insert(die)

    # Cells and macros
    patterns = [re.compile(pattern) for _, _, pattern in UNITS]
    counts = [0] * len(UNITS)
    macros = []
    marked = []
    for name, cell, x, y, orient in design["components"]:
        if SKIPPED_CELLS.search(cell):
            continue
        width, height = sizes[cell]
        if orient in ROTATED:
            width, height = height, width
        box = db.Box(x, y, x + um(width), y + um(height))
        if not cell.startswith("sky130_fd_sc"):
            macros.append((name, box))
            continue
        unit = next(i for i, pattern in enumerate(patterns) if pattern.match(name))
        counts[unit] += 1
        picture.top.shapes(unit_layers[unit]).insert(box)
        if args.mark and re.match(args.mark[1], name):
            marked.append(box)
    for name, box in macros:
        picture.top.shapes(macro_layer).insert(box)
        picture.top.shapes(macro_frame_layer).insert(box)
        parent, instance = name.split("/")[-2:]
        centre = box.center()
        picture.text(text_layer, parent, centre.x, centre.y + um(SMALL_TEXT * 0.8), SMALL_TEXT, "centre")
        picture.text(text_layer, instance, centre.x, centre.y - um(SMALL_TEXT * 0.8), SMALL_TEXT, "centre")

    # Marked cells, enlarged so that a window of a few tens of microns shows, in a frame
    # with its label above
    if args.mark:
        if not marked:
            raise SystemExit("no cell matches %s" % args.mark[1])
        bounds = db.Box()
        for box in marked:
            picture.top.shapes(mark_layer).insert(box.enlarged(um(4), um(4)))
            bounds += box
        if not args.no_frame:
            frame_box = bounds.enlarged(um(15), um(15))
            picture.top.shapes(mark_frame_layer).insert(frame_box)
            label = picture.text(text_layer, args.mark[0], frame_box.center().x, frame_box.top + um(SMALL_TEXT),
                                 SMALL_TEXT, "centre")
            picture.top.shapes(label_box_layer).insert(label.enlarged(um(10), um(10)))

    # Pins as ticks across the die edge, clock pins as triangles pointing in from it
    tick = um(30)
    size = um(45)
    spans = {}
    for name, x, y in design["pins"]:
        side = "west" if x <= die.left + tick else "east" if x >= die.right - tick else "south" if y <= tick else "north"
        along = y if side in ("west", "east") else x
        if name in CLOCK_PINS:
            inward = {"west": (1, 0), "east": (-1, 0), "south": (0, 1), "north": (0, -1)}[side]
            base = db.Point(die.left if side == "west" else die.right if side == "east" else x,
                            die.bottom if side == "south" else die.top if side == "north" else y)
            tip = base + db.Vector(inward[0] * 2 * size, inward[1] * 2 * size)
            across = db.Vector(inward[1] * size, inward[0] * size)
            picture.top.shapes(clock_layer).insert(db.Polygon([tip, base + across, base - across]))
            spans[name] = (side, along, along)
            continue
        if side in ("west", "east"):
            edge = die.left if side == "west" else die.right
            picture.top.shapes(pin_layer).insert(db.Box(edge - tick, y - um(1), edge + tick, y + um(1)))
        else:
            picture.top.shapes(pin_layer).insert(db.Box(x - um(1), die.bottom - tick, x + um(1), die.bottom + tick))
        label = next((label for label, pattern in PIN_GROUPS if re.match(pattern, name)), None)
        if label:
            low, high = spans.get(label, (side, along, along))[1:]
            spans[label] = (side, min(low, along), max(high, along))

    # Pin labels: buses beside their span, clocks beside their triangle
    gap = tick + um(40)
    for label, (side, low, high) in spans.items():
        middle = (low + high) // 2
        if label not in CLOCK_PINS:
            if side == "south":
                picture.text(text_layer, label, middle, die.bottom - gap - um(TEXT / 2), anchor="centre")
            else:
                rotation, edge = (1, die.left - gap) if side == "west" else (3, die.right + gap)
                picture.text(text_layer, label, edge, middle, anchor="centre", rotation=rotation)
        elif side == "south":
            x = middle - size - um(30)
            picture.text(clock_layer, label, x, die.bottom - gap - um(TEXT / 2), anchor="right")
        else:
            # The margin beside the west and east clocks holds bus labels, so these go inside the die
            x = die.left + 2 * size + um(30) if side == "west" else die.right - 2 * size - um(30)
            anchor = "left" if side == "west" else "right"
            box = picture.text(clock_layer, label, x, middle, anchor=anchor)
            picture.top.shapes(label_box_layer).insert(box.enlarged(um(15), um(15)))

    # Legend in three columns below the die
    margin = um(200)
    columns = 3
    pitch_x = (die.width() + 2 * margin) // columns
    pitch_y = um(SMALL_TEXT * 1.6)
    top = die.bottom - um(260)
    entries = [(layer, name) for (name, _, _), layer in zip(UNITS, unit_layers)]
    entries += [(macro_layer, "SRAM macro"), (clock_layer, "clock pin")]
    if args.mark:
        entries.append((mark_layer, args.mark[0]))
    for index, (layer, label) in enumerate(entries):
        x = die.left - margin + um(40) + (index % columns) * pitch_x
        y = top - (index // columns) * pitch_y
        swatch = db.Box(x, y - um(SMALL_TEXT / 2), x + um(SMALL_TEXT), y + um(SMALL_TEXT / 2))
        picture.top.shapes(layer).insert(swatch)
        if layer == macro_layer:
            picture.top.shapes(macro_frame_layer).insert(swatch)
        picture.text(text_layer, label, x + um(SMALL_TEXT * 1.5), y, height=SMALL_TEXT)
    bottom = top - ((len(entries) - 1) // columns) * pitch_y - um(SMALL_TEXT * 1.5)

    frame = db.Box(die.left - margin, bottom, die.right + margin, die.top + um(40))
    picture.save(args.out, frame, args.width)
    print(f"drew {sum(counts)} cells and {len(macros)} macros into {args.out}")
    if args.mark:
        scale = 1.0 / design["units"]
        print(f"{args.mark[0]}: {len(marked)} cells in {bounds.left * scale:.1f} {bounds.bottom * scale:.1f} "
              f"{bounds.right * scale:.1f} {bounds.top * scale:.1f} um")
    for (name, _, _), count in zip(UNITS, counts):
        print(f"{name:28} {count:7}")


if __name__ == "__main__":
    main()
