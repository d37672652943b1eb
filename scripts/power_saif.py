#!/usr/bin/env python3
"""Workload windows of switching activity"""

import argparse
import json
import re
import sys

NET = re.compile(r"\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)$")


class ActivityError(Exception):
    pass


def figure(log, name):
    if log.endswith(".json"):
        with open(log) as report:
            figures = json.load(report).get("figures", {})
        if name not in figures:
            raise ActivityError(f"{log} has no figure {name}")
        return float(figures[name])
    values = []
    with open(log) as lines:
        for line in lines:
            match = re.match(r"FIGURE (\S+) ([-0-9.eE]+)\s*$", line)
            if match and match.group(1) == name:
                values.append(float(match.group(2)))
    if len(values) != 1:
        raise ActivityError(f"{log} prints FIGURE {name} {len(values)} times, not once")
    return values[0]


def read_saif(path):
    header = []
    nets = {}
    scope = []
    duration = None
    with open(path) as saif:
        for number, line in enumerate(saif, 1):
            text = line.strip()
            match = NET.match(text)
            if match:
                key = ("/".join(scope), match.group(1))
                if key in nets:
                    raise ActivityError(f"{path}:{number}: net {match.group(1)} appears twice")
                nets[key] = [int(match.group(index)) for index in range(2, 6)]
            elif text.startswith("(INSTANCE "):
                scope.append(text.split()[1])
            elif text == ")":
                if scope:
                    scope.pop()
            elif text.startswith("(DURATION "):
                duration = int(re.match(r"\(DURATION (\d+)\)$", text).group(1))
            elif re.match(r"\((SAIFILE|SAIFVERSION|DIRECTION|DESIGN|PROGRAM_NAME|DIVIDER|TIMESCALE|NET)\b", text):
                if not scope and text.startswith(("(SAIFVERSION", "(DIRECTION", "(DESIGN", "(PROGRAM_NAME",
                                                   "(DIVIDER", "(TIMESCALE")):
                    header.append(text)
            else:
                raise ActivityError(f"{path}:{number}: cannot read '{text[:120]}'")
    if duration is None or not nets:
        raise ActivityError(f"{path}: no duration or no nets")
    return header, duration, nets


def write_saif(path, header, duration, nets):
    scopes = {}
    for (scope, net), values in nets.items():
        scopes.setdefault(scope, []).append((net, values))
    with open(path, "w") as saif:
        saif.write("(SAIFILE\n")
        for line in header:
            saif.write(line + "\n")
        saif.write(f"(DURATION {duration})\n")
        for scope in sorted(scopes):
            names = scope.split("/")
            for name in names:
                saif.write(f"(INSTANCE {name}\n")
            saif.write("(NET\n")
            for net, (low, high, unknown, toggles) in scopes[scope]:
                saif.write(f"({net} (T0 {low}) (T1 {high}) (TX {unknown}) (TC {toggles}))\n")
            saif.write(")\n" + ")\n" * len(names))
        saif.write(")\n")


def window(from_start, from_end, out):
    """Activity between two start times, as the difference of two runs that both end with the workload."""
    header, long_duration, long_nets = read_saif(from_start)
    _, short_duration, short_nets = read_saif(from_end)
    if set(long_nets) != set(short_nets):
        raise ActivityError(f"{from_start} and {from_end} do not list the same nets")
    duration = long_duration - short_duration
    if duration <= 0:
        raise ActivityError(f"{from_start} is no longer than {from_end}")
    nets = {}
    for key, values in long_nets.items():
        difference = [earlier - later for earlier, later in zip(values, short_nets[key])]
        if min(difference) < 0 or sum(difference[:3]) != duration:
            raise ActivityError(f"net {key[1]} does not fit a window of {duration} ticks: {difference}")
        nets[key] = difference
    write_saif(out, header, duration, nets)
    print(f"power_saif: {len(nets)} nets over {duration} ticks in {out}", flush=True)


def main():
    parser = argparse.ArgumentParser(description="Workload figures and activity windows")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("figure", help="print a FIGURE of a run log or a sign-off report, in ns or ps")
    command.add_argument("log")
    command.add_argument("name")
    command.add_argument("--ps", action="store_true")
    command = commands.add_parser("duration", help="print the time that a SAIF covers, in ns")
    command.add_argument("saif")
    command = commands.add_parser("window", help="activity from one start time to another")
    command.add_argument("from_start")
    command.add_argument("from_end")
    command.add_argument("out")
    arguments = parser.parse_args()
    try:
        if arguments.command == "figure":
            value = figure(arguments.log, arguments.name)
            print(round(value * 1000) if arguments.ps else value)
        elif arguments.command == "duration":
            header, duration, _ = read_saif(arguments.saif)
            scale = [line for line in header if line.startswith("(TIMESCALE")]
            match = re.match(r"\(TIMESCALE (\d+) ?(ps|ns)\)$", scale[0]) if scale else None
            if not match:
                raise ActivityError(f"{arguments.saif} has no time scale in ps or ns")
            print(duration * int(match.group(1)) * (0.001 if match.group(2) == "ps" else 1.0))
        else:
            window(arguments.from_start, arguments.from_end, arguments.out)
    except (OSError, ActivityError, AttributeError) as error:
        print(f"power_saif: ERROR {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
