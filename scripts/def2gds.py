#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="merge a routed DEF with the layouts of its cells into one GDS")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--map", required=True, help="DEF layer map file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--cell-gds", nargs="+", required=True)
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may have no layout")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = args.lef
    config.map_file = args.map
    config.read_lef_with_def = False

    # cell views come from their GDS files, not from the LEF abstracts
    cells = []
    for path in args.cell_gds:
        library = db.Layout()
        library.read(path)
        cells.append(library)
    config.macro_layouts = cells
    config.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"def2gds: no cell {args.top} in {args.def_file}")

    # every cell used under the top must have a drawn layout
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty() and not (allowed and allowed.fullmatch(cell.name)):
            empty.append(cell.name)
    if empty:
        sys.exit(f"def2gds: {len(empty)} cells have no layout, such as {' '.join(sorted(empty)[:5])}")

    for index in list(layout.each_top_cell()):
        if index != top.cell_index():
            layout.delete_cell_rec(index)
    layout.write(args.out)
    print(f"def2gds: wrote {args.out}, top {args.top}, {len(list(top.each_inst()))} instances")


if __name__ == "__main__":
    main()
