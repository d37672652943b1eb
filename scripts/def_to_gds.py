"""Stream a routed DEF to GDS with the layouts of its cells and macros."""

import argparse
import sys

import klayout.db as kdb


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--map", required=True, help="layer map of the kit")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first")
    parser.add_argument("--gds", action="append", default=[], help="layout of cells and macros")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # Read the DEF with its LEF abstracts and the kit's layer map
    options = kdb.LoadLayoutOptions()
    lefdef = options.lefdef_config
    lefdef.map_file = arguments.map
    lefdef.lef_files = arguments.lef
    lefdef.read_lef_with_def = False
    lefdef.dbu = 0.001
    layout = kdb.Layout()
    layout.read(arguments.def_file, options)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"gds: no top cell {arguments.top} in {arguments.def_file}")
    print(f"gds: read {arguments.def_file}, {layout.cells()} cells")

    # Empty every cell that the DEF placed, keeping vias and fill, so that
    # the layouts read next fill them
    placed = set()
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index():
            continue
        if cell.name.startswith("VIA") or cell.name.endswith("_DEF_FILL"):
            continue
        placed.add(cell.name)
        cell.clear()

    # Merge the layouts of cells and macros
    for gds in arguments.gds:
        layout.read(gds)
        print(f"gds: merged {gds}")

    # Stop on a cell that no layout filled
    empty = sorted(name for name in placed if layout.cell(name).is_empty())
    if empty:
        sys.exit(f"gds: {len(empty)} cells have no layout: {' '.join(empty[:10])}")

    top.write(arguments.out)
    print(f"gds: wrote {arguments.out}")


if __name__ == "__main__":
    main()
