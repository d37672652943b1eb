"""Rename the top cell of a GDS."""

import argparse
import sys

import klayout.db as kdb


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("out")
    parser.add_argument("--top", required=True, help="top cell of the layout as read")
    parser.add_argument("--name", required=True, help="new name of the top cell")
    arguments = parser.parse_args()

    # Read the layout and find its single top cell
    layout = kdb.Layout()
    layout.read(arguments.gds)
    tops = [cell.name for cell in layout.top_cells()]
    print(f"gds: read {arguments.gds}, {layout.cells()} cells, top {' '.join(tops)}")
    if tops != [arguments.top]:
        sys.exit(f"gds: the top cells are {tops}, not {arguments.top} alone")

    # Refuse a name that another cell has already
    if layout.has_cell(arguments.name):
        sys.exit(f"gds: a cell {arguments.name} exists already")

    # Rename the top cell alone and write the copy
    layout.cell(arguments.top).name = arguments.name
    layout.write(arguments.out)
    print(f"gds: top cell {arguments.top} renamed {arguments.name}, wrote {arguments.out}")


if __name__ == "__main__":
    main()
