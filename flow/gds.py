#!/usr/bin/env python3
"""Stream the finished block to GDS: the DEF through the platform's KLayout technology and layer
map, with each standard cell's own layout merged in and kept as an instance."""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db


def kit_lists(kit_tcl):
    """The kit's Tcl set-up holds each list as: set kit(NAME) {ITEMS}."""
    lists = {}
    for name, items in re.findall(r"^set kit\((\w+)\) \{([^}]*)\}", Path(kit_tcl).read_text(), re.M):
        lists[name] = items.split()
    return lists


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--kit", required=True, help="the kit's Tcl set-up, for the LEF files")
    parser.add_argument("--platform", required=True, help="the platform folder, for the .lyt and the cells' GDS")
    parser.add_argument("--allow-empty", default="fake.*", help="cells that may have no layout (regular expression)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    kit = kit_lists(args.kit)
    platform = Path(args.platform)
    technology = db.Technology()
    technology.load(str(platform / "KLayout" / "asap7.lyt"))

    # the .lyt's LEF paths count from the DEF's folder, so the LEF files are given in full; a via
    # that is not found would be dropped with a warning only
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = [kit["tech_lef"][0]] + kit["cell_lefs"] + kit["macro_lefs"]
    lefdef.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # the cells keep the LEF's abstract until their own layout replaces it
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    cell_gds = sorted(str(path) for path in (platform / "gds").glob("asap7sc7p5t_28_*_220121a.gds"))
    for path in cell_gds:
        layout.read(path)

    # a second layout holds the top and the cells below it alone, without the libraries' other cells
    streamed = db.Layout()
    streamed.dbu = layout.dbu
    streamed.create_cell(top.name).copy_tree(top)

    allowed = re.compile(args.allow_empty)
    empty = []
    for cell in streamed.each_cell():
        if cell.is_empty() and not allowed.fullmatch(cell.name):
            empty.append(cell.name)
    if empty:
        print(f"error: {len(empty)} cells have no layout: {' '.join(sorted(empty)[:20])}", file=sys.stderr)
        return 1
    blank = sorted(cell.name for cell in streamed.each_cell() if cell.is_empty())

    streamed.write(args.out)
    print(f"{args.out}: top {top.name}, {streamed.cells()} cells from {len(cell_gds)} libraries; "
          f"without layout (allowed): {' '.join(blank) or 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
