"""Stream a routed DEF to GDS with the layouts of its cells and blocks."""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file for the layer map")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--gds", action="append", required=True)
    parser.add_argument("--allow-empty", default="", help="cells that may have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The technology's reader options give the layer map. Its LEF list is
    # relative to the DEF's folder, so every LEF is named by its own path.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False

    # Cells are taken from the GDS files, never from the LEF abstracts.
    libraries = []
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        libraries.append(library)
    config.macro_resolution_mode = 2
    config.macro_layouts = libraries
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = []
    for cell in top.each_child_cell():
        child = layout.cell(cell)
        if child.is_empty() or child.bbox().empty():
            if allowed and allowed.fullmatch(child.name):
                print(f"no layout for {child.name}, allowed")
                continue
            empty.append(child.name)
    if empty:
        print(f"error: {len(empty)} cells have no layout, such as {', '.join(sorted(empty)[:5])}")
        return 1

    layout.write(args.out)
    print(f"wrote {args.out}: top cell {top.name}, {len(list(top.each_child_cell()))} cells below it")
    return 0


if __name__ == "__main__":
    sys.exit(main())
