"""Stream the final DEF to GDS with the cell and SRAM layouts, and draw a picture of it."""

import argparse
import os
import sys

import klayout.db as db

PIN_DATATYPE = 16
DRAWING_DATATYPE = 20
# li1 and met1 to met5
PIN_LAYERS = range(67, 73)


def read_design(args):
    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    config = options.lefdef_config
    # LEF paths in the technology file count from the DEF's folder, so they are given whole
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    # Cells come in as empty shells, filled from the GDS libraries below
    config.macro_resolution_mode = 2
    layout = db.Layout()
    layout.read(args.def_file, options)
    for library in args.gds:
        layout.read(library)
    return layout


def check_cells(layout, top):
    empty = []
    for index in layout.cell(top).called_cells():
        cell = layout.cell(index)
        if cell.name.startswith("VIA_"):
            continue
        if cell.is_empty() and cell.child_instances() == 0:
            empty.append(cell.name)
    return sorted(set(empty))


def copy_pins(layout, top):
    cell = layout.cell(top)
    copied = 0
    for number in PIN_LAYERS:
        source = layout.find_layer(number, PIN_DATATYPE)
        if source is None:
            continue
        target = layout.layer(number, DRAWING_DATATYPE)
        for shape in cell.shapes(source).each():
            cell.shapes(target).insert(shape)
            copied += 1
    return copied


def write_top(layout, top, path):
    name = layout.cell(top).name
    # Only the design's own hierarchy: the libraries' other cells stay out
    result = db.Layout()
    result.dbu = layout.dbu
    cell = result.create_cell(name)
    cell.copy_tree(layout.cell(top))
    result.write(path)
    return result


def draw(layout, top, lyp, path, width):
    import klayout.lay as lay

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.show_layout(layout, False)
    view.active_cellview_index = index
    view.cellview(index).cell = layout.cell(top)
    view.load_layer_props(lyp)
    # Metals and cell outlines only: the device layers hide the routing at this scale
    shown = {(number, DRAWING_DATATYPE) for number in range(68, 73)} | {(235, 4)}
    for layer in view.each_layer():
        layer.visible = (layer.source_layer, layer.source_datatype) in shown
    view.max_hier()
    view.zoom_fit()
    box = layout.cell(top).dbbox()
    height = int(round(width * box.height() / box.width()))
    view.save_image(path, width, height)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gds", action="append", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--lyp", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--png")
    parser.add_argument("--width", type=int, default=800)
    args = parser.parse_args()

    layout = read_design(args)
    if not layout.has_cell(args.top):
        sys.exit(f"{args.def_file} has no cell {args.top}")
    top = layout.cell(args.top).cell_index()

    empty = check_cells(layout, top)
    if empty:
        sys.exit(f"no layout for {len(empty)} cells: {' '.join(empty[:10])}")
    print(f"copied {copy_pins(layout, top)} pin shapes to the drawing datatype")

    result = write_top(layout, top, args.out)
    print(f"wrote {args.out} with {result.cells()} cells")
    if args.png:
        draw(result, result.cell(args.top).cell_index(), args.lyp, args.png, args.width)
        print(f"wrote {args.png}")


if __name__ == "__main__":
    main()
