#!/usr/bin/env python3
"""Merge the routed DEF with the cells' and SRAMs' layouts into one GDS."""

import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells and macros")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may have no layout")
    parser.add_argument("--top", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    for path in [args.def_file, args.tech, *args.lef, *args.gds]:
        if not os.path.isfile(path):
            sys.exit(f"gds_merge: missing input {path}")

    # Layer map and LEF/DEF settings from the technology, with the LEF paths made absolute
    # because the technology counts them from the DEF's folder.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = [os.path.abspath(path) for path in args.lef]
    lefdef.read_lef_with_def = False
    map_file = lefdef.map_file
    if map_file and not os.path.isabs(map_file):
        lefdef.map_file = os.path.join(technology.base_path(), map_file)

    # Cell layouts stand in for the LEF macros
    cell_layouts = []
    for path in args.gds:
        layout = db.Layout()
        layout.read(path)
        cell_layouts.append(layout)
    lefdef.macro_layouts = cell_layouts
    lefdef.macro_resolution_mode = 0
    options.lefdef_config = lefdef

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds_merge: no cell {args.top} in {args.def_file}")

    # Every instantiated cell must have a layout
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = []
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.is_empty() and not (allowed and allowed.fullmatch(cell.name)):
            empty.append(cell.name)
    if empty:
        sys.exit(f"gds_merge: cells without a layout: {' '.join(sorted(empty)[:20])}")

    layout.write(args.output)
    print(f"gds_merge: wrote {args.output} ({len(list(top.each_child_cell()))} cells under {args.top})")


if __name__ == "__main__":
    main()
