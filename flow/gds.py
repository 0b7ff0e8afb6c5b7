import os
import re
import sys

import klayout.db as db


def paths(name):
    return [os.path.abspath(path) for path in os.environ.get(name, "").split()]


def main(def_file, gds_file):
    # READER OPTIONS
    # The layer map and the reader settings come from the kit's technology file. Its LEF
    # paths count from the DEF's folder, so they are given here in full, or the vias of a
    # DEF from elsewhere would be dropped with only a warning.
    technology = db.Technology()
    technology.load(os.environ["KLAYOUT_TECH_FILE"])
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = paths("TECH_LEF") + paths("SC_LEF") + paths("ADDITIONAL_LEFS")
    lefdef.read_lef_with_def = False

    # CELL LAYOUTS
    # Every instance takes its layout from the kit's GDS, never from its LEF. A macro with
    # no layout stays an empty cell, which is allowed only for names in GDS_ALLOW_EMPTY.
    cells = db.Layout()
    for path in paths("GDS_FILES"):
        cells.read(path)
    lefdef.macro_layouts = [cells]
    lefdef.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.top_cell()

    allowed = re.compile(os.environ.get("GDS_ALLOW_EMPTY", "^$"))
    empty = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.bbox().empty() and not allowed.fullmatch(cell.name):
            empty.append(cell.name)
    if empty:
        sys.exit(f"no layout for {len(empty)} cells: {' '.join(sorted(empty)[:10])}")

    layout.write(gds_file)
    print(f"wrote {gds_file}: top cell {top.name}, {len(top.called_cells())} cells, "
          f"{top.bbox().to_dtype(layout.dbu)} um")


if __name__ == "__main__":
    main(*sys.argv[1:3])
