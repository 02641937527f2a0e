#!/usr/bin/env python3
"""Streams a routed DEF to GDS, with the kit's cell layouts placed as instances."""

import argparse
import re
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", action="append", required=True,
                        help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", action="append", required=True, help="GDS of the cell libraries")
    parser.add_argument("--allow-empty", default="^$",
                        help="cells that may stay without a layout, as a regular expression")
    parser.add_argument("--out", required=True, help="GDS to write")
    return parser.parse_args()


def main():
    arguments = parse_arguments()
    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options

    # The technology file names its LEF relative to the DEF's folder, and a DEF read from
    # elsewhere then loses its vias with a warning only, so every LEF is given by its full path.
    lefdef = options.lefdef_config
    lefdef.lef_files = arguments.lef
    lefdef.read_lef_with_def = False
    # Cells are read from the DEF as empty instances, and the libraries' GDS fills them.
    lefdef.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(arguments.def_file, options)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"expected one top cell in {arguments.def_file}, found {len(tops)}")
    top = tops[0]
    # A partition's GDS holds the kit's cells again, so a cell that is already filled keeps its
    # shapes, or every shape of it would be drawn twice. Empty cells from the DEF are still filled.
    gds_options = db.LoadLayoutOptions()
    gds_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
    for path in arguments.gds:
        layout.read(path, gds_options)

    allow_empty = re.compile(arguments.allow_empty)
    used = set(top.called_cells())
    missing = []
    for index in used:
        cell = layout.cell(index)
        if cell.is_empty() and not cell.name.startswith("VIA") and not allow_empty.match(cell.name):
            missing.append(cell.name)
    if missing:
        sys.exit("no layout for " + ", ".join(sorted(missing)))

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.select_cell(top.cell_index())
    layout.write(arguments.out, save)
    empty = sorted(layout.cell(index).name for index in used if layout.cell(index).is_empty())
    print(f"{arguments.out}: top cell {top.name}, {len(used)} cells below it, "
          f"left empty: {' '.join(empty) if empty else 'none'}")


if __name__ == "__main__":
    main()
