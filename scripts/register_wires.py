#!/usr/bin/env python3
"""Wire length between the register block and the packer band."""

import argparse
import re
import sys
from collections import defaultdict

BAND_UNITS = ("u_packer", "u_ring", "u_drain", "u_channel0.u_encoder", "u_channel1.u_encoder", "u_reset_core")
REGISTER_UNIT = "u_registers"
SEQUENTIAL = re.compile(r"^sg13g2_(s?df|dl|slgcp|lgcp)|^RM_IHPSG13")


def read_directions(lef_files):
    directions = {}
    for path in lef_files:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[(macro, pin)] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return directions


def section(text, name):
    start = re.search(r"^%s \d+ ;" % name, text, re.M)
    end = text.index("END %s" % name, start.end())
    return text[start.end():end]


def route_length(route, units):
    length = 0
    for segment in re.split(r"\bNEW\b|\bROUTED\b", route):
        previous = None
        for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment):
            if previous is None:
                point = (int(x), int(y))
            else:
                point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
                length += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
            previous = point
    return length / units


def unit_of(name):
    name = name.replace("\\", "")
    if name.startswith(REGISTER_UNIT + "."):
        return "registers"
    for unit in BAND_UNITS:
        if name.startswith(unit + "."):
            return "band"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("def_file")
    args = parser.parse_args()

    # Read the cells, their places and every net's pins and wires
    print(f"register wires: reading {args.def_file}", flush=True)
    directions = read_directions(args.lef)
    text = open(args.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    cells = {}
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                             section(text, "COMPONENTS")):
        cells[match.group(1)] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units)
    net_pins = {}
    net_length = {}
    outputs_of = defaultdict(list)
    inputs_of = defaultdict(list)
    driver_of = {}
    loads_of = defaultdict(list)
    for block in re.split(r"\n\s*-\s+", section(text, "NETS"))[1:]:
        name = block.split()[0]
        head, _, route = block.partition("+ ROUTED")
        pins = [(cell, pin) for cell, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.split("+")[0])
                if cell in cells]
        net_pins[name] = pins
        net_length[name] = route_length("ROUTED" + route.split(";")[0], units) if route else 0.0
        for cell, pin in pins:
            direction = directions.get((cells[cell][0], pin))
            if direction is None:
                sys.exit(f"register wires: no direction for {cells[cell][0]} pin {pin}")
            if direction == "OUTPUT":
                outputs_of[cell].append(name)
                driver_of[name] = cell
            else:
                inputs_of[cell].append(name)
                loads_of[name].append(cell)

    # Trace each connection from a register of one side to a register of the other
    def is_register(cell):
        return bool(SEQUENTIAL.match(cells[cell][0]))

    def trace(start):
        reached = []
        stack = [(net, (net,)) for net in outputs_of[start]]
        seen = set()
        while stack:
            net, path = stack.pop()
            for load in loads_of[net]:
                if is_register(load):
                    reached.append((load, path))
                elif load not in seen and len(path) < 16:
                    seen.add(load)
                    stack.extend((out, path + (out,)) for out in outputs_of[load])
        return reached

    connections = []
    for cell in cells:
        side = unit_of(cell)
        if side is None or not is_register(cell):
            continue
        for sink, path in trace(cell):
            if {side, unit_of(sink)} == {"registers", "band"}:
                connections.append((cell, sink, path))
    if not connections:
        sys.exit("register wires: no connection between the register block and the band")

    # Compare each net's routed wire with the box around its pins
    nets = {net for _, _, path in connections for net in path}
    routed = sum(net_length[net] for net in nets)
    unrouted = [net for net in nets if net_length[net] == 0.0]
    if unrouted:
        sys.exit(f"register wires: {len(unrouted)} nets carry no routed wire, {unrouted[0]} first")
    detours = []
    box_total = 0.0
    for net in nets:
        xs = [cells[cell][1] for cell, _ in net_pins[net]]
        ys = [cells[cell][2] for cell, _ in net_pins[net]]
        box = max(xs) - min(xs) + max(ys) - min(ys)
        box_total += box
        detours.append((net_length[net] - box, net_length[net], box, net))
    detours.sort(reverse=True)
    print(f"register wires: {len(connections)} connections on {len(nets)} nets")
    print(f"register wires: {routed:.0f} um routed against {box_total:.0f} um of pin boxes ({routed / box_total:.2f} times)")
    over = [entry for entry in detours if entry[1] > 2 * entry[2] + 100]
    print(f"register wires: {len(over)} nets longer than twice their pin box plus 100 um, "
          f"{sum(entry[0] for entry in over):.0f} um beyond their boxes")
    for extra, length, box, net in detours[:5]:
        print(f"register wires: {length:.0f} um routed for a {box:.0f} um pin box, net {net}")

if __name__ == "__main__":
    main()
