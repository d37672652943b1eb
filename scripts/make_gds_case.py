"""Move one shape of a GDS top cell, for the layout comparison's bad input."""

import argparse
import sys

import klayout.db as kdb


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("out")
    parser.add_argument("--layer", required=True, help="layer/datatype, such as 10/0")
    parser.add_argument("--shift", type=float, default=1.0, help="move east in um")
    arguments = parser.parse_args()

    # Read the layout and take the top cell's first shape on the layer
    layout = kdb.Layout()
    layout.read(arguments.gds)
    top = layout.top_cell()
    number, datatype = (int(field) for field in arguments.layer.split("/"))
    index = layout.find_layer(number, datatype)
    if index is None:
        sys.exit(f"gds case: no layer {arguments.layer} in {arguments.gds}")
    shape = next(iter(top.shapes(index).each()), None)
    if shape is None:
        sys.exit(f"gds case: {top.name} has no shape on {arguments.layer}")

    # Move it and write the copy
    before = shape.bbox()
    shape.transform(kdb.Trans(int(round(arguments.shift / layout.dbu)), 0))
    layout.write(arguments.out)
    print(f"gds case: moved a shape of {top.name} on {arguments.layer} from {before} to {shape.bbox()}, wrote {arguments.out}")


if __name__ == "__main__":
    main()
