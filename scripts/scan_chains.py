"""Scan chain listing from a flat netlist."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[\w\[\]]+)\s*\)")

# Cell classes on scan and clock paths
BUFFER = re.compile(r"^sg13g2_(buf|dlygate\w*)_\d+$")
INVERTER = re.compile(r"^sg13g2_inv_\d+$")
SCAN_FLOP = re.compile(r"^sg13g2_sdf\w+$")
CLOCK_GATE = re.compile(r"^sg13g2_slgcp_\d+$")


def net_name(text):
    return text.strip().lstrip("\\")


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    body = text[text.index(";") + 1:text.rindex("endmodule")]

    cells = {}
    driver = {}
    for statement in body.split(";"):
        match = INSTANCE.match(statement)
        if not match or match.group(1) in ("input", "output", "wire", "inout"):
            continue
        cell, name, pins = match.groups()
        connections = {pin: net_name(net) for pin, net in PIN.findall(pins)}
        name = net_name(name)
        cells[name] = (cell, connections)
        for pin in ("Q", "Q_N", "X", "Y", "GCLK"):
            if pin in connections:
                driver[connections[pin]] = name
    return cells, driver


def walk_back(net, cells, driver):
    """Follow buffers and inverters back from a net to a flop or a port."""
    inversions = 0
    while net in driver:
        cell, connections = cells[driver[net]]
        if SCAN_FLOP.match(cell):
            return driver[net], inversions
        if BUFFER.match(cell):
            net = connections["A"]
        elif INVERTER.match(cell):
            net = connections["A"]
            inversions += 1
        else:
            return f"{cell} {driver[net]}", inversions
    return net, inversions


def clock_root(net, cells, driver):
    """Follow the clock tree back to its port, counting inversions."""
    inversions = 0
    while net in driver:
        cell, connections = cells[driver[net]]
        if BUFFER.match(cell):
            net = connections["A"]
        elif INVERTER.match(cell):
            net = connections["A"]
            inversions += 1
        elif CLOCK_GATE.match(cell):
            net = connections["CLK"]
        else:
            return f"{cell} {driver[net]}", inversions
    return net, inversions


def shift_delay(falling):
    """Clocks from driving scan_in after a rising edge to reading scan_out
    before a rising edge. Rising edges fall on even half cycles."""
    half = 0
    for edge in falling:
        half += 1
        if half % 2 != edge:
            half += 1
    return half // 2


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--out", help="chain lengths as Verilog defines")
    parser.add_argument("--list", help="every chain's flops in shift order")
    arguments = parser.parse_args()

    # Read cells and net drivers
    cells, driver = read_netlist(arguments.netlist)
    flops = sorted(name for name, (cell, _) in cells.items() if SCAN_FLOP.match(cell))
    print(f"scan chains: {len(cells)} cells, {len(flops)} scan flops in {arguments.netlist}")

    # Trace each chain back from its scan output
    problems = []
    seen = {}
    lengths = []
    delays = []
    orders = []
    for chain in range(arguments.chains):
        order = []
        polarity = 0
        start, inversions = walk_back(f"scan_out[{chain}]", cells, driver)
        polarity += inversions
        while start in cells:
            if start in seen:
                problems.append(f"chain {chain}: {start} is already in chain {seen[start]}")
                break
            seen[start] = chain
            order.append(start)
            start, inversions = walk_back(cells[start][1].get("SCD", "a constant"), cells, driver)
            polarity += inversions
        if start != f"scan_in[{chain}]":
            problems.append(f"chain {chain}: traced back to {start}, not scan_in[{chain}]")
        if polarity % 2:
            problems.append(f"chain {chain}: {polarity} inversions between scan_in and scan_out")
        order.reverse()
        lengths.append(len(order))
        orders.append(order)

        # Check the domain and find the falling-edge flops
        roots = [clock_root(cells[name][1].get("CLK", "a constant"), cells, driver) for name in order]
        ports = sorted({port for port, _ in roots})
        if len(ports) != 1 or not ports[0].startswith("clk_"):
            problems.append(f"chain {chain}: clocked from {', '.join(ports) or 'nothing'}")
        falling = [inversions % 2 for _, inversions in roots]
        positions = [position for position, edge in enumerate(falling) if edge]
        delays.append(shift_delay(falling))
        print(f"scan chains: chain {chain} has {len(order)} flops on {', '.join(ports)}, "
              f"shifts in {delays[-1]} clocks, first {order[0] if order else '-'}")
        if positions:
            print(f"scan chains: chain {chain} has falling-edge flops at positions "
                  f"{', '.join(str(position) for position in positions)} from scan_in: "
                  f"{', '.join(order[position] for position in positions)}")

    # Account for every scan flop
    missing = [name for name in flops if name not in seen]
    for name in missing[:10]:
        problems.append(f"{name} is in no chain")
    if len(missing) > 10:
        problems.append(f"{len(missing) - 10} more flops are in no chain")
    print(f"scan chains: {sum(lengths)} flops chained of {len(flops)}")

    # Write the lengths and the listing
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write(f"`define SCAN_FLOPS {len(flops)}\n")
            for chain, length in enumerate(lengths):
                handle.write(f"`define SCAN_LENGTH_{chain} {length}\n")
            for chain, delay in enumerate(delays):
                handle.write(f"`define SCAN_DELAY_{chain} {delay}\n")
    if arguments.list:
        with open(arguments.list, "w") as handle:
            for chain, order in enumerate(orders):
                for position, name in enumerate(order):
                    handle.write(f"{chain} {position} {name}\n")

    for problem in problems:
        print(f"scan chains: ERROR {problem}")
    if problems:
        sys.exit(1)


if __name__ == "__main__":
    main()
