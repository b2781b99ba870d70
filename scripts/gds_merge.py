#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the cells' layouts."""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed layout")
    parser.add_argument("--top", required=True, help="name of the design")
    parser.add_argument("--tech", required=True, help="KLayout technology file of the platform")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells' and macros' LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells")
    parser.add_argument("--allow-empty", default="", help="pattern of cells that may have no layout, such as black-box macros")
    parser.add_argument("--out", required=True, help="GDS file to write")
    args = parser.parse_args()

    # Read the DEF with the platform's layer map and the LEFs by full path
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        print(f"gds: no cell {args.top} in {args.def_file}")
        return 1
    print(f"gds: read {args.def_file} with {len(args.lef)} LEF files")

    # Empty the cells that the DEF made from LEF, keeping its vias
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()

    # Bring in the cells' layouts
    for path in args.gds:
        layout.read(path)
        print(f"gds: read {path}")

    # Copy the design alone into a fresh layout
    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(args.top).copy_tree(top)

    # Refuse a cell without layout, but for those allowed
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    faults = 0
    for cell in result.each_cell():
        if cell.name == args.top or not cell.is_empty():
            continue
        if allowed and allowed.fullmatch(cell.name):
            print(f"gds: {cell.name} stays empty, as a black box")
        else:
            print(f"gds: {cell.name} has no layout")
            faults += 1
    for cell in result.each_cell():
        if cell.name != args.top and cell.parent_cells() == 0:
            print(f"gds: {cell.name} is placed nowhere")
            faults += 1

    result.write(args.out)
    print(f"gds: wrote {args.out} with {result.cells()} cells")
    if faults:
        print(f"gds: FAIL with {faults} faults")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
