#!/usr/bin/env python3
# GDS merge

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the kit's cell layouts.")
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--tech", required=True, help="KLayout technology (.lyt) with the DEF layer map")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--cells", action="append", default=[], help="GDS of the cells")
    parser.add_argument("--top", default="bsdet")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may have no layout")
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    # Absolute LEF paths, since the technology's own count from the DEF's folder.
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    print(f"gds: reading {args.def_file}")
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        print(f"gds: FAIL no cell {args.top} in {args.def_file}")
        return 1

    # Empty the cells that came from LEF, so that the kit's layouts fill them.
    # Vias keep the shapes that the DEF gave them.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for path in args.cells:
        print(f"gds: merging {path}")
        layout.read(path)

    # Every cell under the top needs a layout, except those allowed empty.
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    missing = []
    allowed_empty = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty() and cell.child_cells() == 0:
            if allowed and allowed.fullmatch(cell.name):
                allowed_empty.append(cell.name)
            else:
                missing.append(cell.name)
    for name in sorted(allowed_empty):
        print(f"gds: {name} has no layout, allowed")
    if missing:
        for name in sorted(missing):
            print(f"gds: FAIL {name} has no layout")
        return 1

    # write only the design's own tree
    result = db.Layout()
    result.dbu = layout.dbu
    result_top = result.create_cell(args.top)
    result_top.copy_tree(top)
    result.write(args.gds_file)
    print(f"gds: {len(top.called_cells())} cells under {args.top}, written to {args.gds_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
