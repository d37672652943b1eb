#!/usr/bin/env python3
"""Marked cell picture"""

import argparse
import re

import klayout.db as db
import klayout.lay as lay


# Read the marked cells from the DEF
def added_cells(def_path, names):
    wanted = set(names)
    places = []
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    units = 1000
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            match = pattern.match(line)
            if match and match.group(1).replace("\\", "") in wanted:
                places.append((match.group(1), match.group(2), int(match.group(3)) / units, int(match.group(4)) / units))
    return places


# Read the macros' outlines from the DEF and their LEF sizes
def macro_outlines(def_path, lef_paths):
    sizes = {}
    for path in lef_paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                    name = None
    outlines = []
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    units = 1000
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            match = pattern.match(line)
            if match and match.group(2) in sizes:
                width, height = sizes[match.group(2)]
                if match.group(5) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x = int(match.group(3)) / units
                y = int(match.group(4)) / units
                outlines.append(db.DBox(x, y, x + width, y + height))
    return outlines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--cells", required=True, help="file with one cell name a line")
    parser.add_argument("--out", required=True)
    parser.add_argument("--marker", type=float, default=12.0, help="marker size in um")
    parser.add_argument("--lef", action="append", default=[], help="LEF with macro sizes")
    args = parser.parse_args()

    names = [line.strip().replace("\\", "") for line in open(args.cells) if line.strip()]
    places = added_cells(args.def_path, names)
    print(f"picture: {len(places)} of {len(names)} marked cells found in the DEF")
    if len(places) != len(names):
        raise SystemExit("picture: some marked cells are missing from the DEF")

    # Mark each cell with a box on a layer of its own
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.load_layout(args.gds, True)
    layout = view.cellview(index).layout()
    top = view.cellview(index).cell
    marker_layer = layout.layer(250, 0)
    macro_layer = layout.layer(251, 0)
    outlines = macro_outlines(args.def_path, args.lef)
    print(f"picture: {len(outlines)} macros")
    for box in outlines:
        top.shapes(macro_layer).insert(box)
    half = args.marker / 2.0
    for name, master, x, y in places:
        box = db.DBox(x - half, y - half, x + half, y + half)
        top.shapes(marker_layer).insert(box)

    # Show the macros, Metal5 and the markers only, markers on top
    view.clear_layers()
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        node = lay.LayerPropertiesNode()
        node.source = f"{info.layer}/{info.datatype}@1"
        if (info.layer, info.datatype) == (250, 0):
            node.fill_color = 0xff0000
            node.frame_color = 0xff0000
            node.dither_pattern = 0
        elif (info.layer, info.datatype) == (251, 0):
            node.fill_color = 0x6080c0
            node.frame_color = 0x203060
            node.dither_pattern = 2
        elif (info.layer, info.datatype) == (67, 0):
            node.fill_color = 0xd8d8d8
            node.frame_color = 0xd8d8d8
            node.dither_pattern = 1
        else:
            continue
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    view.save_image(args.out, 1600, 820)
    print(f"picture: wrote {args.out}")


if __name__ == "__main__":
    main()
