import argparse
import os
import sys

import klayout.db as kdb


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--flat", nargs="*", default=[], help="layouts copied flat into the top cell")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # cells come in empty from the DEF and take their layout from the GDS libraries
    options = kdb.LoadLayoutOptions()
    config = options.lefdef_config
    # relative paths would count from the DEF's folder
    config.map_file = os.path.abspath(args.map)
    config.lef_files = [os.path.abspath(lef) for lef in args.lef]
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    layout = kdb.Layout()
    layout.read(args.def_file, options)
    for gds in args.gds:
        layout.read(gds)

    top = layout.cell(args.top)
    used = set(top.called_cells())
    empty = [layout.cell(index).name for index in used if layout.cell(index).is_ghost_cell()]
    if empty:
        print("cells without layout: " + " ".join(sorted(empty)), file=sys.stderr)
        sys.exit(1)

    # the seal ring goes into the top cell as plain shapes, since the layout
    # may carry extra shapes there but no cell that the database lacks
    for extra in args.flat:
        other = kdb.Layout()
        other.read(extra)
        source = other.top_cell()
        source.flatten(True)
        for index in other.layer_indexes():
            target = layout.layer(other.get_info(index))
            top.shapes(target).insert(source.shapes(index))

    # drop library cells that the die does not use
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()
    layout.write(args.out)
    print(f"wrote {args.out}: {len(used)} cells under {args.top}")


if __name__ == "__main__":
    main()
