import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the layouts of the kit's cells and macros.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file, whose LEF/DEF settings and map are used")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first")
    parser.add_argument("--gds", action="append", default=[], help="layouts of the cells and macros")
    parser.add_argument("--top", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    # LEF/DEF SETTINGS
    # The technology gives the layer map and what the reader produces. Its
    # paths would count from the DEF's folder, so they are made absolute.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.map_file = os.path.join(os.path.dirname(os.path.abspath(args.tech)), config.map_file)
    config.lef_files = args.lef
    config.read_lef_with_def = False

    # Cells take their drawn layout, never the LEF's abstract.
    libraries = []
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        libraries.append(library)
    config.macro_layouts = libraries
    config.macro_resolution_mode = 2
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)

    # CHECKS
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"no cell {args.top} in {args.def_file}")
    drawn = {cell.name for library in libraries for cell in library.each_cell()}
    empty = []
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.name.startswith("VIA_") or cell.name in drawn:
            continue
        if cell.is_empty():
            empty.append(cell.name)
    if empty:
        sys.exit(f"cells without layout: {' '.join(sorted(empty))}")
    for cell in layout.top_cells():
        if cell.name != args.top:
            sys.exit(f"second top cell {cell.name}")

    layout.write(args.output)
    print(f"{args.output}: {layout.cells()} cells, top {args.top}, "
          f"{sum(1 for _ in top.each_inst())} instances")


if __name__ == "__main__":
    main()
