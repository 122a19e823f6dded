#!/usr/bin/env python3
# GDS from the routed DEF

import argparse
import re
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser(description="Stream a routed DEF and its cells' layouts to one GDS file.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--cells", action="append", required=True, help="GDS files with the cells' layouts")
    parser.add_argument("--allow-empty", default="^$", help="cells that may have no layout")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def main():
    args = parse_arguments()

    # Read the DEF with placeholders for the cells
    # The technology file names its LEF relative to the DEF's folder, so the
    # LEF files are given here with full paths instead.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.macro_resolution_mode = 2
    layout = db.Layout()
    layout.read(args.def_file, options)
    print(f"gds: read {args.def_file}")

    # Fill the placeholders from the cell libraries
    for cells in args.cells:
        layout.read(cells)
        print(f"gds: merged {cells}")

    # Drop library cells that the design does not use
    top = layout.cell(args.top)
    if top is None:
        print(f"gds: FAIL no top cell {args.top}")
        return 1
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.prune_cell(cell.cell_index(), -1)

    # Fail on a used cell that has no layout
    allowed = re.compile(args.allow_empty)
    empty = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty() and not allowed.search(cell.name):
            empty.append(cell.name)
    if empty:
        print(f"gds: FAIL {len(empty)} cells without layout, first {sorted(empty)[:5]}")
        return 1
    allowed_empty = sorted({layout.cell(index).name for index in top.called_cells() if layout.cell(index).is_empty()})
    print(f"gds: cells without layout, as allowed: {allowed_empty}")

    # Write the merged layout
    layout.write(args.out, technology.save_layout_options)
    print(f"gds: wrote {args.out} with {len(list(top.called_cells()))} cells under {args.top}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
