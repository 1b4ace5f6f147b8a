#!/usr/bin/env python3
"""Merge a routed DEF with the cell layouts into one GDS."""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--allow-empty", default="", help="pattern of cells that have no layout")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # Read the DEF with the technology's layer map. The LEF files are given with their full paths, because the
    # technology's own paths count from the DEF's folder and the vias are lost without a warning otherwise.
    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = arguments.lef
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    print(f"reading {arguments.def_path}")
    layout.read(arguments.def_path, options)
    top = layout.cell(arguments.top)
    if top is None:
        print(f"FAIL no cell {arguments.top} in {arguments.def_path}")
        return 1

    # Clear the cells that the LEF views gave, keeping the vias, and read the cell layouts over them.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for path in arguments.gds:
        print(f"reading {path}")
        layout.read(path)

    # Keep the design's own tree alone, and stop on a cell without layout.
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(arguments.top)
    merged_top.copy_tree(layout.cell(arguments.top))
    allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
    empty = [cell.name for cell in merged.each_cell()
             if cell.is_empty() and cell.cell_index() != merged_top.cell_index()]
    missing = [name for name in empty if not (allowed and allowed.fullmatch(name))]
    for name in empty:
        if name not in missing:
            print(f"cell {name} has no layout, as allowed")
    if missing:
        print(f"FAIL cells without layout: {' '.join(sorted(missing)[:20])}")
        return 1
    merged.write(arguments.out)
    print(f"wrote {arguments.out} with {merged.cells()} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
