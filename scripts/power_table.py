#!/usr/bin/env python3
"""Power tables of a routed block"""

import argparse
import collections
import itertools
import math
import re
import sys


class TableError(Exception):
    pass


BUFFER = re.compile(r"sg13g2_(buf|dlygate\w*)_\d+$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
GATE = re.compile(r"sg13g2_s?lgcp_\d+$")
FLOP = re.compile(r"sg13g2_(s?dfr\w*|sdfbbp\w*|dl[hl]\w*)_\d+$")
PHYSICAL = re.compile(r"sg13g2_(fill|decap|antenna|tie|sighold)\w*$")
MACRO = re.compile(r"RM_")
BIT = re.compile(r"\[\d+\]")
NUMBER = r"[-+0-9.eE]+|nan|inf"

TREE_PINS = {"buffer": ("A", "X"), "inverter": ("A", "Y"), "gate": ("CLK", "GCLK")}


def plain(name):
    return name.replace("\\", "")


def master_kind(master):
    if MACRO.match(master):
        return "macro"
    if GATE.match(master):
        return "gate"
    if FLOP.match(master):
        return "flop"
    if PHYSICAL.match(master):
        return "physical"
    if INVERTER.match(master):
        return "inverter"
    if BUFFER.match(master):
        return "buffer"
    return "logic"


# Layout: cell views and the routed DEF

def read_lef_directions(paths):
    directions = collections.defaultdict(dict)
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro, pin = words[1], None
                elif words[0] == "PIN" and macro and len(words) > 1:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = pin = None
    return directions


def read_def(path):
    components = {}
    nets = {}
    ports = {}
    section = None
    pending = ""
    with open(path) as layout:
        for number, line in enumerate(layout, 1):
            text = line.strip()
            if not text:
                continue
            if section is None:
                match = re.match(r"(COMPONENTS|NETS|PINS) \d+ ;$", text)
                if match:
                    section = match.group(1)
                    pending = ""
                continue
            if text == "END " + section:
                section = None
                continue
            if section == "COMPONENTS":
                pending = pending + " " + text if pending else text
                if not pending.endswith(";"):
                    continue
                match = re.match(r"- (\S+) (\S+)( \+ .*)? ;$", pending)
                if not match:
                    raise TableError(f"{path}:{number}: cannot read component '{pending[:120]}'")
                components[plain(match.group(1))] = match.group(2)
                pending = ""
            elif section == "PINS":
                if text.startswith("- "):
                    match = re.match(r"- (\S+) \+ NET (\S+)", text)
                    if not match:
                        raise TableError(f"{path}:{number}: cannot read pin '{text[:120]}'")
                    ports[plain(match.group(1))] = {"net": plain(match.group(2)), "direction": None}
                    current = ports[plain(match.group(1))]
                match = re.search(r"\+ DIRECTION (\w+)", text)
                if match:
                    current["direction"] = match.group(1)
            elif section == "NETS":
                if text.startswith("- "):
                    match = re.match(r"- (\S+)((?: \( \S+ \S+ \))*)( \+ .*| ;)?$", text)
                    if not match:
                        raise TableError(f"{path}:{number}: cannot read net '{text[:120]}'")
                    current_net = plain(match.group(1))
                    nets[current_net] = re.findall(r"\( (\S+) (\S+) \)", match.group(2))
                    connecting = match.group(3) is None
                elif connecting and text.startswith("("):
                    match = re.match(r"((?:\( \S+ \S+ \) ?)+)( \+ .*| ;)?$", text)
                    if not match:
                        raise TableError(f"{path}:{number}: cannot read net connection '{text[:120]}'")
                    nets[current_net] += re.findall(r"\( (\S+) (\S+) \)", match.group(1))
                    connecting = match.group(2) is None
                elif text.startswith(("+", "NEW")) or text == ";":
                    connecting = False
                else:
                    raise TableError(f"{path}:{number}: cannot read net line '{text[:120]}'")
    if not components or not nets:
        raise TableError(f"{path}: no COMPONENTS or NETS section")
    for name in nets:
        nets[name] = [(plain(instance), pin) for instance, pin in nets[name]]
    return components, nets, ports


class Netlist:
    def __init__(self, components, nets, ports, directions):
        self.master = components
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        self.inputs = collections.defaultdict(list)
        self.outputs = collections.defaultdict(list)
        self.pin_net = {}
        self.port_nets = {}
        for net, pins in nets.items():
            for instance, pin in pins:
                if instance == "PIN":
                    port = ports.get(pin, {})
                    self.port_nets[pin] = net
                    if port.get("direction") == "INPUT":
                        self.drivers[net] = ("PIN", pin)
                    continue
                if instance not in components:
                    raise TableError(f"net {net} names {instance}, which is not a component")
                direction = directions.get(components[instance], {}).get(pin)
                if direction is None:
                    raise TableError(f"no direction for pin {pin} of {components[instance]}")
                self.pin_net[(instance, pin)] = net
                if direction == "OUTPUT":
                    self.drivers[net] = (instance, pin)
                    self.outputs[instance].append(net)
                else:
                    self.loads[net].append((instance, pin))
                    self.inputs[instance].append(net)


# Clock networks from each clock port

def trace_clocks(netlist, clock_ports):
    tree = {}
    sinks = {}
    strays = collections.Counter()
    for port in clock_ports:
        if port not in netlist.port_nets:
            raise TableError(f"clock port {port} is not in the DEF")
        frontier = [(netlist.port_nets[port], 0, False)]
        while frontier:
            net, level, gated = frontier.pop()
            for instance, pin in netlist.loads[net]:
                master = netlist.master[instance]
                kind = master_kind(master)
                if kind in TREE_PINS and pin == TREE_PINS[kind][0]:
                    if instance in tree:
                        raise TableError(f"{instance} is reached twice from the clock ports")
                    tree[instance] = {"domain": port, "level": level + 1, "below_gate": gated, "kind": kind}
                    for out in netlist.outputs[instance]:
                        frontier.append((out, level + 1, gated or kind == "gate"))
                elif kind in ("flop", "macro"):
                    sinks[instance] = {"domain": port, "gated": gated, "kind": "macro" if kind == "macro" else "register"}
                else:
                    strays[(port, master, pin)] += 1
    return tree, sinks, strays


# Attribution of cells without their own hierarchy

def attribute(netlist, seeds, candidates):
    labels = dict(seeds)
    frontier = set(seeds)
    while frontier:
        votes = collections.defaultdict(collections.Counter)
        for instance in frontier:
            for net in netlist.inputs[instance]:
                driver = netlist.drivers.get(net)
                if driver and driver[0] in candidates and driver[0] not in labels:
                    votes[driver[0]][labels[instance]] += 1
        for instance, count in votes.items():
            labels[instance] = sorted(count.items(), key=lambda item: (-item[1], item[0]))[0][0]
        frontier = set(votes)
    frontier = set(labels)
    while frontier:
        votes = collections.defaultdict(collections.Counter)
        for instance in frontier:
            for net in netlist.outputs[instance]:
                for load, _ in netlist.loads[net]:
                    if load in candidates and load not in labels:
                        votes[load][labels[instance]] += 1
        for instance, count in votes.items():
            labels[instance] = sorted(count.items(), key=lambda item: (-item[1], item[0]))[0][0]
        frontier = set(votes)
    return labels


def hierarchy(instance):
    parts = instance.split(".")
    if len(parts) < 2 or not parts[0].startswith("u_"):
        return None
    if len(parts) > 2:
        return parts[0] + "." + parts[1]
    return parts[0]


# Per-instance power from the power run

def read_power(path):
    rows = {}
    file_total = [0.0] * 4
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise TableError(f"{path}:1: unexpected header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6 or not all(re.fullmatch(NUMBER, value) for value in fields[2:]):
                raise TableError(f"{path}:{number}: cannot read '{line.strip()[:120]}'")
            values = [float(value) * 1e3 for value in fields[2:]]
            if any(math.isnan(value) or math.isinf(value) for value in values):
                raise TableError(f"{path}:{number}: power is not a finite number")
            if abs(values[0] + values[1] + values[2] - values[3]) > 1e-9 + 1e-6 * abs(values[3]):
                raise TableError(f"{path}:{number}: internal, switching and leakage do not add up to the total")
            rows[plain(fields[0])] = (fields[1], values)
            file_total = [total + value for total, value in zip(file_total, values)]
    if not rows:
        raise TableError(f"{path}: no instances")
    return rows, file_total


def read_macro_pins(path):
    pins = []
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.split()
            if number == 1 and fields == ["instance", "pin", "density", "duty"]:
                continue
            if len(fields) != 4 or not all(re.fullmatch(NUMBER, value) for value in fields[2:]):
                raise TableError(f"{path}:{number}: cannot read '{line.strip()[:120]}'")
            pins.append((plain(fields[0]), fields[1], float(fields[2]), float(fields[3])))
    return pins


# Internal power of macro inputs by enable state, from scalar Liberty tables

def blocks(text, keyword):
    for match in re.finditer(r"\b" + keyword + r"\s*\(\s*\"?([^)\"]*)\"?\s*\)\s*\{", text):
        depth = 1
        position = match.end()
        while depth and position < len(text):
            depth += {"{": 1, "}": -1}.get(text[position], 0)
            position += 1
        yield match.group(1).strip(), text[match.end():position - 1]


def read_macro_liberty(paths):
    energies = collections.defaultdict(lambda: collections.defaultdict(list))
    clocks = collections.defaultdict(lambda: collections.defaultdict(list))
    for path in paths:
        with open(path) as liberty:
            text = re.sub(r"/\*.*?\*/", "", liberty.read(), flags=re.S)
        for cell, cell_body in blocks(text, "cell"):
            for pin, body in blocks(cell_body, "pin"):
                if re.search(r"direction\s*:\s*output", body):
                    continue
                clock = re.search(r"clock\s*:\s*\"?true", body) is not None
                for _, group in blocks(body, "internal_power"):
                    when = re.search(r"when\s*:\s*\"([^\"]*)\"", group)
                    values = re.findall(r"(rise|fall)_power\s*\(\s*\"?scalar\"?\s*\)\s*\{\s*values\s*\(\s*\"?([-0-9.eE]+)", group)
                    if not when or len(values) != 2:
                        continue
                    energy = sum(float(value) for _, value in values) / 2
                    for bit in expand(pin):
                        (clocks if clock else energies)[cell][bit].append((when.group(1), energy))
    if not energies or not clocks:
        raise TableError("no scalar pin energies with enable conditions in " + ", ".join(paths))
    return energies, clocks


def expand(pin):
    match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", pin)
    if not match:
        return [pin]
    low, high = sorted((int(match.group(2)), int(match.group(3))))
    return [f"{match.group(1)}[{index}]" for index in range(low, high + 1)]


def probability(condition, duties):
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", condition)))
    expression = condition.replace("!", " not ").replace("&", " and ").replace("|", " or ")
    total = 0.0
    for values in itertools.product((0, 1), repeat=len(names)):
        state = dict(zip(names, values))
        if eval(expression, {"__builtins__": {}}, state):
            weight = 1.0
            for name, value in state.items():
                weight *= duties.get(name, 0.0) if value else 1.0 - duties.get(name, 0.0)
            total += weight
    return total


def access_energy(conditions, state):
    for condition, energy in conditions:
        expression = condition.replace("!", " not ").replace("&", " and ").replace("|", " or ")
        if eval(expression, {"__builtins__": {}}, state):
            return energy
    return 0.0


def macro_input_split(pins, masters, liberty):
    energies, clocks = liberty
    duties = collections.defaultdict(dict)
    for instance, pin, density, duty in pins:
        duties[instance][pin] = duty
    split = collections.defaultdict(lambda: [0.0, 0.0, 0.0])
    for instance, pin, density, duty in pins:
        conditions = clocks.get(masters.get(instance, ""), {}).get(pin)
        if conditions:
            # Take each port's enables as exclusive and as high only with its MEN, so that
            # the access rate is the enable's high time, not a product of independent duties.
            port = pin[:-3]
            state = {name: 0 for condition, _ in conditions for name in re.findall(r"[A-Za-z_]\w*", condition)}
            write = dict(state, **{port + "MEN": 1, port + "WEN": 1})
            read = dict(state, **{port + "MEN": 1, port + "REN": 1})
            # The energy is the mean of rise and fall, so a cycle's energy comes with two transitions.
            split[instance][2] += density * 1e-12 * 1e3 * (duties[instance].get(port + "WEN", 0.0) * access_energy(conditions, write)
                                                          + duties[instance].get(port + "REN", 0.0) * access_energy(conditions, read))
            continue
        for condition, energy in energies.get(masters.get(instance, ""), {}).get(pin, []):
            power = density * energy * 1e-12 * probability(condition, duties[instance]) * 1e3
            disabled = re.search(r"!\s*\(?\s*[AB]?_?MEN\b", condition) is not None
            split[instance][1 if disabled else 0] += power
    return split


# Tables

class Table:
    def __init__(self, title, columns, note=None):
        self.title = title
        self.columns = columns
        self.rows = []
        self.note = note

    def add(self, label, values):
        self.rows.append((label, list(values)))

    def close(self, expected, summed):
        """Add the total, taken from the instances, after checking it against the rows."""
        for index in summed:
            rows = sum(values[index] for _, values in self.rows)
            if abs(rows - expected[index]) > 1e-6 * max(1.0, abs(expected[index])):
                raise TableError(f"table '{self.title}': rows add up to {rows:.6f}, "
                                 f"the instances to {expected[index]:.6f} in column {self.columns[index + 1]}")
        self.rows.append(("Total", list(expected)))

    def render(self, formats):
        cells = [list(self.columns)]
        for label, values in self.rows:
            cells.append([label] + [form.format(value) if value is not None else "" for form, value in zip(formats, values)])
        widths = [max(len(row[index]) for row in cells) for index in range(len(self.columns))]
        rule = "  ".join("=" * width for width in widths)
        lines = [self.title, "~" * len(self.title), ""]
        if self.note:
            lines += [self.note, ""]
        lines.append(rule)
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(cells[0], widths)).rstrip())
        lines.append(rule)
        for row in cells[1:]:
            if row[0] == "Total":
                lines.append(rule.replace("=", "-"))
            lines.append("  ".join(cell.rjust(width) if index and re.fullmatch(r"[-+0-9.]*", cell) else cell.ljust(width)
                                   for index, (cell, width) in enumerate(zip(row, widths))).rstrip())
        lines.append(rule)
        lines.append("")
        return "\n".join(lines)


def sums(rows, instances):
    total = [0.0] * 4
    for instance in instances:
        for index, value in enumerate(rows[instance][1]):
            total[index] += value
    return total


def power_tables(window, rows, file_total, layout, split, group_limit):
    netlist, tree, sinks, units, domains = layout
    masters = netlist.master
    for instance, (cell, _) in rows.items():
        if instance not in masters:
            raise TableError(f"{window}: {instance} is in the power table, not in the DEF")
        if cell != masters[instance]:
            raise TableError(f"{window}: {instance} is {cell} in the power table, {masters[instance]} in the DEF")
    for instance in masters:
        if instance not in rows:
            raise TableError(f"{window}: {instance} is in the DEF, not in the power table")
    everyone = list(rows)
    grand = file_total
    four = ("Internal (mW)", "Switching (mW)", "Leakage (mW)", "Total (mW)")
    numeric = ["{:.0f}"] + ["{:.3f}"] * 4
    output = []

    def kind_of(instance):
        if instance in tree:
            return "clock gates" if tree[instance]["kind"] == "gate" else "clock tree buffers"
        kind = master_kind(masters[instance])
        return {"macro": "macros", "flop": "flops", "gate": "clock gates", "physical": "fill, antenna and tie cells"}.get(kind, "combinational")

    def unit_of(instance):
        if instance in tree:
            return "clock tree"
        if instance.startswith("spare_"):
            return "spares"
        label = units.get(instance)
        return label.split(".")[0] if label else "other"

    # Power by kind
    groups = collections.defaultdict(list)
    for instance in everyone:
        groups[kind_of(instance)].append(instance)
    table = Table(f"Power by kind, {window}", ("Kind", "Cells") + four)
    for kind in ("clock tree buffers", "clock gates", "flops", "combinational", "macros", "fill, antenna and tie cells"):
        table.add(kind, [len(groups[kind])] + sums(rows, groups[kind]))
    table.close([len(everyone)] + grand, range(5))
    output.append(table.render(numeric))

    # Power by unit and sub-unit
    groups = collections.defaultdict(list)
    subgroups = collections.defaultdict(list)
    for instance in everyone:
        unit = unit_of(instance)
        groups[unit].append(instance)
        if unit.startswith("u_"):
            subgroups[units[instance]].append(instance)
    order = sorted((unit for unit in groups if unit.startswith("u_")), key=lambda unit: -sums(rows, groups[unit])[3])
    table = Table(f"Power by unit, {window}", ("Unit", "Cells") + four)
    for unit in order + ["clock tree", "spares", "other"]:
        table.add(unit, [len(groups[unit])] + sums(rows, groups[unit]))
    table.close([len(everyone)] + grand, range(5))
    output.append(table.render(numeric))

    members = [instance for unit in order for instance in groups[unit]]
    table = Table(f"Power by sub-unit, {window}", ("Sub-unit", "Cells") + four,
                  "A unit's own row holds the registers and logic outside its sub-units.")
    for subunit in sorted(subgroups, key=lambda label: (label.split(".")[0], -sums(rows, subgroups[label])[3])):
        name = subunit if "." in subunit else subunit + " (own)"
        table.add(name, [len(subgroups[subunit])] + sums(rows, subgroups[subunit]))
    table.close([len(members)] + sums(rows, members), range(5))
    output.append(table.render(numeric))

    # Power by clock domain
    table = Table(f"Power by clock domain, {window}",
                  ("Domain", "Tree cells", "Sinks", "Tree (mW)", "Sinks (mW)", "Logic (mW)", "Total (mW)"),
                  "Logic is the combinational power of cells that feed the domain's registers and macros.")
    all_domains = sorted({info["domain"] for info in tree.values()} | {info["domain"] for info in sinks.values()})
    for domain in all_domains:
        tree_cells = [instance for instance, info in tree.items() if info["domain"] == domain]
        sink_cells = [instance for instance, info in sinks.items() if info["domain"] == domain]
        logic = [instance for instance in everyone if instance not in tree and instance not in sinks
                 and domains.get(instance) == domain]
        tree_power, sink_power, logic_power = (sums(rows, cells)[3] for cells in (tree_cells, sink_cells, logic))
        table.add(domain, [len(tree_cells), len(sink_cells), tree_power, sink_power, logic_power,
                           tree_power + sink_power + logic_power])
    unclocked = [instance for instance in everyone if instance not in tree and instance not in sinks
                 and domains.get(instance) not in all_domains]
    table.add("no clock", [0, 0, 0.0, 0.0, sums(rows, unclocked)[3], sums(rows, unclocked)[3]])
    table.close([len(tree), len(sinks), sums(rows, tree)[3], sums(rows, sinks)[3],
                 grand[3] - sums(rows, tree)[3] - sums(rows, sinks)[3], grand[3]], range(6))
    output.append(table.render(["{:.0f}", "{:.0f}", "{:.3f}", "{:.3f}", "{:.3f}", "{:.3f}"]))

    # Power of gated and ungated sinks
    table = Table(f"Power of clock sinks, {window}", ("Sinks", "Count") + four,
                  "A sink is a register or macro clock pin. It is gated when a clock gate lies between it and the port.")
    for domain in all_domains:
        for gated in (False, True):
            for kind in ("register", "macro"):
                members = [instance for instance, info in sinks.items()
                           if info["domain"] == domain and info["gated"] == gated and info["kind"] == kind]
                if members:
                    label = f"{domain}, {'gated' if gated else 'ungated'} {kind}s"
                    table.add(label, [len(members)] + sums(rows, members))
    table.close([len(sinks)] + sums(rows, sinks), range(5))
    output.append(table.render(numeric))

    # Power by clock tree level
    table = Table(f"Power by clock tree level, {window}",
                  ("Domain and level", "Buffers", "Gates", "Below gates") + four,
                  "Level 1 is driven by the clock port. Inverters count as buffers.")
    levels = collections.defaultdict(list)
    for instance, info in tree.items():
        levels[(info["domain"], info["level"])].append(instance)
    for domain, level in sorted(levels):
        members = levels[(domain, level)]
        gates = sum(1 for instance in members if tree[instance]["kind"] == "gate")
        below = sum(1 for instance in members if tree[instance]["below_gate"])
        table.add(f"{domain} {level}", [len(members) - gates, gates, below] + sums(rows, members))
    gates = sum(1 for info in tree.values() if info["kind"] == "gate")
    below = sum(1 for info in tree.values() if info["below_gate"])
    table.close([len(tree) - gates, gates, below] + sums(rows, tree), range(7))
    output.append(table.render(["{:.0f}"] * 3 + ["{:.3f}"] * 4))

    # Largest ungated register groups
    groups = collections.defaultdict(list)
    for instance, info in sinks.items():
        if not info["gated"] and info["kind"] == "register":
            name = BIT.sub("[*]", instance.split("$")[0])
            if name.startswith("spare_"):
                name = re.sub(r"\d+", "*", name)
            groups[name].append(instance)
    ranked = sorted(groups, key=lambda name: -sums(rows, groups[name])[3])
    table = Table(f"Largest ungated register groups, {window}",
                  ("Register group", "Domain", "Count", "Total (mW)", "Average (uW)"),
                  f"The {group_limit} largest of {len(groups)} groups of ungated registers, bit indices folded. "
                  "The total row covers every ungated register.")
    shown = 0.0
    for name in ranked[:group_limit]:
        power = sums(rows, groups[name])[3]
        shown += power
        domain = " ".join(sorted({sinks[instance]["domain"] for instance in groups[name]}))
        table.add(name, [domain, len(groups[name]), power, 1e3 * power / len(groups[name])])
    rest = [instance for name in ranked[group_limit:] for instance in groups[name]]
    table.add("other ungated registers", ["", len(rest), sums(rows, rest)[3], 1e3 * sums(rows, rest)[3] / max(1, len(rest))])
    ungated = [instance for name in ranked for instance in groups[name]]
    table.close(["", len(ungated), sums(rows, ungated)[3], 1e3 * sums(rows, ungated)[3] / max(1, len(ungated))], (1, 2))
    output.append(table.render(["{}", "{:.0f}", "{:.3f}", "{:.2f}"]))

    # Where the power goes
    table = Table(f"Breakdown, {window}", ("Part", "Cells", "Total (mW)", "Share (%)"),
                  "Gated branches hold the clock gates, the tree below them and their registers. "
                  "Macros are counted whole, gated or not.")
    parts = collections.defaultdict(list)
    for instance in everyone:
        kind = kind_of(instance)
        if instance in tree and tree[instance]["kind"] != "gate" and not tree[instance]["below_gate"]:
            part = "clock tree above gates"
        elif instance in tree or (instance in sinks and sinks[instance]["gated"] and sinks[instance]["kind"] == "register"):
            part = "gated branches"
        elif kind == "macros":
            part = "macros"
        elif instance in sinks:
            part = f"ungated registers, {unit_of(instance)}"
        elif kind == "combinational":
            part = f"combinational logic, {unit_of(instance)}"
        else:
            part = kind
        parts[part].append(instance)
    order = ["clock tree above gates", "gated branches"]
    order += sorted((part for part in parts if part.startswith("ungated")), key=lambda part: -sums(rows, parts[part])[3])
    order += ["macros"]
    order += sorted((part for part in parts if part.startswith("combinational")), key=lambda part: -sums(rows, parts[part])[3])
    order += sorted(part for part in parts if part not in order)
    for part in order:
        power = sums(rows, parts[part])[3]
        table.add(part, [len(parts[part]), power, 100.0 * power / grand[3]])
    table.close([len(everyone), grand[3], 100.0], (0, 1, 2))
    output.append(table.render(["{:.0f}", "{:.3f}", "{:.1f}"]))

    # Macro inputs while disabled
    if split is not None:
        table = Table(f"Macro input pins by enable state, {window}",
                      ("Macro", "Total (mW)", "Inputs enabled (mW)", "Inputs disabled (mW)", "Rest (mW)",
                       "Access by duty (mW)"),
                      "Input pin energy is taken from the Liberty's enabled and disabled tables, each weighted by "
                      "the probability of its condition from the pins' high times, as the power tool does. "
                      "The rest is the clock pin's access energy, the outputs' loads and leakage. "
                      "Access by duty is not part of the total: it is the clock pin's read and write energy at the "
                      "rate that the read and write enables' high times give, for comparison with the rest.")
        macros = sorted(instance for instance in everyone if master_kind(masters[instance]) == "macro")
        for instance in macros:
            total = rows[instance][1][3]
            enabled, disabled, access = split.get(instance, (0.0, 0.0, 0.0))
            table.add(instance, [total, enabled, disabled, total - enabled - disabled, access])
        enabled, disabled, access = (sum(split.get(instance, (0.0, 0.0, 0.0))[index] for instance in macros)
                                     for index in range(3))
        total = sums(rows, macros)[3]
        table.close([total, enabled, disabled, total - enabled - disabled, access], range(5))
        output.append(table.render(["{:.3f}"] * 5))

    return grand, output


def main():
    parser = argparse.ArgumentParser(description="Power tables of a routed block by unit, clock and kind")
    parser.add_argument("--def", dest="layout", required=True, help="routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="cell views, for pin directions")
    parser.add_argument("--clock", action="append", required=True, help="clock port")
    parser.add_argument("--window", nargs=4, action="append", required=True,
                        metavar=("NAME", "TABLE", "START_NS", "END_NS"), help="per-instance power of one window")
    parser.add_argument("--macro-pins", nargs=2, action="append", default=[], metavar=("NAME", "PINS"),
                        help="macro input pin activity of a window")
    parser.add_argument("--liberty", action="append", default=[], help="macro Liberty, for the enable split")
    parser.add_argument("--reference", nargs=2, metavar=("NAME", "MW"), help="window and total that a window is held to")
    parser.add_argument("--tolerance", type=float, default=3.0, help="allowed difference from the reference, in percent")
    parser.add_argument("--title", default="Power tables")
    parser.add_argument("--groups", type=int, default=30)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        print(f"power_table: reading {arguments.layout}", flush=True)
        directions = read_lef_directions(arguments.lef)
        components, nets, ports = read_def(arguments.layout)
        netlist = Netlist(components, nets, ports, directions)
        tree, sinks, strays = trace_clocks(netlist, arguments.clock)
        print(f"power_table: {len(components)} cells, {len(tree)} clock tree cells, {len(sinks)} clock sinks", flush=True)
        for (port, master, pin), count in sorted(strays.items()):
            print(f"power_table: {port} also reaches {count} {master} {pin} pins", flush=True)

        named = {instance: hierarchy(instance) for instance in components
                 if instance not in tree and hierarchy(instance)}
        candidates = {instance for instance in components
                      if instance not in tree and instance not in named and not instance.startswith("spare_")
                      and master_kind(components[instance]) not in ("physical", "flop", "macro")}
        units = attribute(netlist, named, candidates)
        clocked = {instance: info["domain"] for instance, info in sinks.items()}
        domains = attribute(netlist, clocked, candidates)
        print(f"power_table: {len(units) - len(named)} cells placed in a unit by their connections, "
              f"{len(candidates) - len(units) + len(named)} left over", flush=True)

        liberty = read_macro_liberty(arguments.liberty) if arguments.liberty else None
        pin_files = dict(arguments.macro_pins)
        layout = (netlist, tree, sinks, units, domains)
        sections = []
        summary = []
        totals = {}
        for name, path, start, end in arguments.window:
            print(f"power_table: window {name} from {path}", flush=True)
            rows, file_total = read_power(path)
            split = None
            if name in pin_files:
                if not liberty:
                    raise TableError("macro pins were given without a macro Liberty")
                split = macro_input_split(read_macro_pins(pin_files[name]), components, liberty)
            grand, output = power_tables(name, rows, file_total, layout, split, arguments.groups)
            totals[name] = grand
            summary.append((name, float(start), float(end), grand))
            heading = f"{name.capitalize()}, {float(start):.1f} ns to {float(end):.1f} ns"
            sections.append("\n".join([heading, "-" * len(heading), ""] + output))
            print(f"power_table: {name} {grand[3]:.3f} mW", flush=True)

        lines = [arguments.title, "=" * len(arguments.title), "", "Windows", "-------", ""]
        windows = Table("Window totals", ("Window", "Start (ns)", "End (ns)", "Internal (mW)", "Switching (mW)",
                        "Leakage (mW)", "Total (mW)", "Per-instance power"))
        for (name, start, end, grand), (_, path, _, _) in zip(summary, arguments.window):
            windows.add(name, [start, end] + grand + [path])
        text = windows.render(["{:.1f}", "{:.1f}"] + ["{:.3f}"] * 4 + ["{}"])
        lines.append("\n".join(text.split("\n")[3:]))
        if arguments.reference:
            name, reference = arguments.reference[0], float(arguments.reference[1])
            if name not in totals:
                raise TableError(f"reference window {name} is not among the windows")
            difference = 100.0 * (totals[name][3] - reference) / reference
            lines.append(f"The {name} window gives {totals[name][3]:.3f} mW against {reference:.3f} mW, "
                         f"a difference of {difference:+.2f} %.\n")
            print(f"power_table: {name} differs from {reference:.3f} mW by {difference:+.2f} %", flush=True)
            if abs(difference) > arguments.tolerance:
                raise TableError(f"{name} is {difference:+.2f} % from {reference:.3f} mW, "
                                 f"beyond {arguments.tolerance} %")
        with open(arguments.out, "w") as out:
            out.write("\n".join(lines + sections))
        print(f"power_table: wrote {arguments.out}", flush=True)
    except (OSError, TableError) as error:
        print(f"power_table: ERROR {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
