"""Stream a routed DEF to GDS with the layouts of its cells and partitions."""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file of the kit")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of cells and partitions")
    parser.add_argument("--allow-empty", default="", help="cells that may have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top_index = layout.cell(args.top).cell_index()

    # Cells come from their own layouts, so the LEF views are emptied first.
    # Vias that the DEF reader builds stay.
    for cell in layout.each_cell():
        if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in args.gds:
        layout.read(path)

    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(args.top).copy_tree(layout.cell(args.top))

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    errors = 0
    for cell in result.each_cell():
        if cell.is_empty() and not (allowed and allowed.match(cell.name)):
            print(f"stream: cell {cell.name} has no layout")
            errors += 1
        if cell.name != args.top and cell.parent_cells() == 0:
            print(f"stream: cell {cell.name} is not placed")
            errors += 1
    if errors:
        print(f"stream: {errors} errors, no GDS written")
        return 1

    # No time stamps, so that the same layout always streams to the same bytes:
    # sign-off ties each level's report to its GDS by content.
    save_options = db.SaveLayoutOptions()
    save_options.gds2_write_timestamps = False
    result.write(args.out, save_options)
    print(f"stream: {args.out}, {result.cells()} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
