"""Compare a renamed GDS with the signed-off GDS, shape for shape."""

import argparse
import collections
import sys

import klayout.db as kdb

# Events of the comparison that name a difference, and what each counts
DIFFERENCES = {
    "on_box_in_a_only": "shapes",
    "on_box_in_b_only": "shapes",
    "on_polygon_in_a_only": "shapes",
    "on_polygon_in_b_only": "shapes",
    "on_path_in_a_only": "shapes",
    "on_path_in_b_only": "shapes",
    "on_edge_in_a_only": "shapes",
    "on_edge_in_b_only": "shapes",
    "on_edge_pair_in_a_only": "shapes",
    "on_edge_pair_in_b_only": "shapes",
    "on_text_in_a_only": "texts",
    "on_text_in_b_only": "texts",
    "on_instance_in_a_only": "instances",
    "on_instance_in_b_only": "instances",
    "on_cell_in_a_only": "cells",
    "on_cell_in_b_only": "cells",
    "on_layer_in_a_only": "layers",
    "on_layer_in_b_only": "layers",
    "on_layer_name_differs": "layers",
    "on_dbu_differs": "units",
    "on_bbox_differs": "extents",
    "on_per_layer_bbox_differs": "extents",
    "on_cell_meta_info_differs": "meta data",
    "on_layout_meta_info_differs": "meta data",
}

failures = []


def miss(text):
    failures.append(text)
    print(f"MISS  {text}")


def single_top(layout, gds, name):
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [name]:
        miss(f"{gds} has top cells {' '.join(tops) or 'none'}, not {name} alone")
        return None
    print(f"PASS  {gds} has the top cell {name}")
    return layout.cell(name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", help="renamed layout")
    parser.add_argument("reference", help="signed-off layout")
    parser.add_argument("--name", required=True, help="top cell of the renamed layout")
    parser.add_argument("--reference-name", required=True, help="top cell of the signed-off layout")
    arguments = parser.parse_args()

    # Read both layouts and their top cells
    layouts = []
    for gds in (arguments.gds, arguments.reference):
        layout = kdb.Layout()
        layout.read(gds)
        print(f"gds: read {gds}, {layout.cells()} cells, {layout.layers()} layers")
        layouts.append(layout)
    layout, reference = layouts
    top = single_top(layout, arguments.gds, arguments.name)
    reference_top = single_top(reference, arguments.reference, arguments.reference_name)
    if top is None or reference_top is None:
        sys.exit(1)

    # Match every cell below the tops by name
    names = {cell.name for cell in layout.each_cell()} - {arguments.name}
    reference_names = {cell.name for cell in reference.each_cell()} - {arguments.reference_name}
    if names != reference_names:
        only = sorted(names ^ reference_names)
        miss(f"{len(only)} cells are in one layout only: {' '.join(only[:10])}")
    else:
        print(f"PASS  both layouts hold the same {len(names)} cells below the top")

    # Count every difference by cell and layer. The two tops differ in name
    # by design, so that one event is expected.
    diff = kdb.LayoutDiff()
    place = {"cell": arguments.name, "layer": "-"}
    counts = collections.Counter()
    named = collections.Counter()

    def enter_cell(cell_a, cell_b):
        place["cell"] = (cell_a or cell_b).name
        place["layer"] = "-"

    def enter_layer(layer, index_a, index_b):
        place["layer"] = f"{layer.layer}/{layer.datatype}"

    def name_differs(cell_a, cell_b):
        if (cell_a.name, cell_b.name) == (arguments.name, arguments.reference_name):
            named["top"] += 1
        else:
            counts[(place["cell"], "-", "cell names")] += 1

    def counter(kind):
        def count(*_):
            counts[(place["cell"], place["layer"], kind)] += 1
        return count

    diff.on_begin_cell = enter_cell
    diff.on_begin_layer = enter_layer
    diff.on_cell_name_differs = name_differs
    for event, kind in DIFFERENCES.items():
        setattr(diff, event, counter(kind))
    print(f"gds: comparing {arguments.name} with {arguments.reference_name} and every cell below")
    equal = diff.compare(top, reference_top, kdb.LayoutDiff.Verbose | kdb.LayoutDiff.SmartCellMapping)

    # Report by layer, and stop on a difference that no event named
    if counts:
        layers = sorted({layer for _, layer, _ in counts if layer != "-"})
        total = sum(counts.values())
        miss(f"GDS differs from the signed-off GDS in {total} objects on {len(layers)} layers: {' '.join(layers[:10])}")
        for (cell, layer, kind), count in sorted(counts.items())[:20]:
            print(f"gds: {cell} layer {layer}: {count} {kind} in one layout only")
    elif not equal and not named["top"]:
        miss("the comparison found a difference that it did not name")
    else:
        print(f"PASS  GDS equals the signed-off GDS on all {layout.layers()} layers, shape for shape, "
              f"with the top named {arguments.name}")

    if failures:
        print(f"gds: {len(failures)} checks missed")
        sys.exit(1)
    print("gds: every check passed")


if __name__ == "__main__":
    main()
