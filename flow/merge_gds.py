"""Stream the final DEF of sumbawa_cal to GDS with the layouts of its cells and SRAMs."""

import argparse
import os
import sys

import klayout.db as db

# Metal and li1 layers whose pin shapes the top level copies onto their drawing datatype
PIN_LAYERS = (67, 68, 69, 70, 71, 72)
PIN_DATATYPE = 16
DRAWING_DATATYPE = 20


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True, help="KLayout technology with the LEF/DEF layer map")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", action="append", default=[], help="layouts of the cells and macros")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # DEF with the technology's layer map. The LEFs are named in full, since the technology
    # would look for them beside the DEF.
    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.produce_regions = False
    options.lefdef_config.produce_placement_blockages = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # The cells from the LEFs hold abstracts only: empty them and read their layouts in.
    placed = {layout.cell(index).name for index in top.each_child_cell()}
    abstracts = [name for name in placed if not name.startswith("VIA_")]
    for name in abstracts:
        layout.cell(name).clear()
    for path in args.gds:
        layout.read(path)
    for cell in layout.top_cells():
        if cell.cell_index() != top.cell_index():
            layout.prune_cell(cell.cell_index(), -1)
    empty = sorted(name for name in abstracts if layout.cell(name).is_empty())
    if empty:
        sys.exit(f"merge_gds: no layout for {len(empty)} cells, such as {', '.join(empty[:5])}")

    # Pin shapes also on the drawing datatype, so that a wire of the level above meets them
    copied = 0
    for layer in PIN_LAYERS:
        source = layout.find_layer(layer, PIN_DATATYPE)
        if source is None:
            continue
        target = layout.layer(layer, DRAWING_DATATYPE)
        for shape in top.shapes(source).each():
            if shape.is_text():
                continue
            top.shapes(target).insert(shape)
            copied += 1

    layout.write(args.out)
    print(f"merge_gds: {len(abstracts)} cells from {len(args.gds)} GDS files, {copied} pin shapes copied, "
          f"top cell {top.name}, written {args.out}")


if __name__ == "__main__":
    main()
