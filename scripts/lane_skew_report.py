#!/usr/bin/env python3
"""Per-lane skew report."""

import argparse
import re
import sys

LINE = re.compile(r"^lane (\d) (\S+)\s+data (rise|fall)\s+clock (rise|fall)\s+late ([-+]\d+\.\d+) early ([-+]\d+\.\d+) ns$")
LANES = ("0", "1")
BITS = 8


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--window", type=float, required=True)
    parser.add_argument("--spread-limit", type=float, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--design", default="rpl_top")
    parser.add_argument("corner_reports", nargs="+", help="CORNER=REPORT of the clock check")
    args = parser.parse_args()

    lines = ["Per-lane skew report of " + args.design,
             "",
             "Each line gives a data bit's switching time at its port against its lane",
             "clock's edge less the 5.0 ns quarter period, latest (late) and earliest",
             f"(early), for each data edge and clock edge. Window +/-{args.window:.3f} ns,",
             f"lane clock spread at most {args.spread_limit:.1f} ns.",
             ""]
    failures = []

    for entry in args.corner_reports:
        corner, _, path = entry.partition("=")
        print(f"lane skew: reading the {corner} corner from {path}", flush=True)
        try:
            text = open(path).read().splitlines()
        except OSError as error:
            failures.append(f"{corner}: no clock check report ({error.strerror})")
            continue

        # Take every bit and edge of both lanes
        rows = [LINE.match(line) for line in text if line.startswith("lane ") and " data " in line]
        if any(row is None for row in rows):
            failures.append(f"{corner}: a lane line could not be read")
            rows = [row for row in rows if row]
        lines.append(f"{corner} corner")
        lines.append(f"  {'lane':<5} {'port':<11} {'data':<5} {'clock':<6} {'late':>8} {'early':>8}  result")
        for lane in LANES:
            seen = set()
            for row in rows:
                if row.group(1) != lane:
                    continue
                late = float(row.group(5))
                early = float(row.group(6))
                inside = late <= args.window and early >= -args.window
                seen.add((row.group(2), row.group(3), row.group(4)))
                lines.append(f"  {lane:<5} {row.group(2):<11} {row.group(3):<5} {row.group(4):<6} "
                             f"{late:+8.3f} {early:+8.3f}  {'inside' if inside else 'OUTSIDE'}")
                if not inside:
                    failures.append(f"{corner}: {row.group(2)} data {row.group(3)} clock {row.group(4)} "
                                    f"at {early:+.3f}..{late:+.3f} ns")
            if len(seen) != BITS * 4:
                failures.append(f"{corner}: lane {lane} has {len(seen)} of {BITS * 4} bit and edge lines")

        # Take the spread between the lane clocks
        spread = [re.search(r"lane clocks \S+ trc_clk0 against trc_clk1: (\d+\.\d+) ns apart", line) for line in text]
        spread = [match for match in spread if match]
        if len(spread) != 1:
            failures.append(f"{corner}: no lane clock spread line")
        else:
            value = float(spread[0].group(1))
            verdict = "inside" if value <= args.spread_limit else "OUTSIDE"
            lines.append(f"  lane clocks trc_clk0 against trc_clk1: {value:.3f} ns apart, "
                         f"limit {args.spread_limit:.1f} ns  {verdict}")
            if value > args.spread_limit:
                failures.append(f"{corner}: lane clocks {value:.3f} ns apart")
        lines.append("")

    # Give the verdict last
    for failure in failures:
        lines.append(f"miss: {failure}")
    lines.append("FAIL" if failures else "PASS")
    with open(args.out, "w") as report:
        report.write("\n".join(lines) + "\n")
    for failure in failures:
        print(f"lane skew: miss: {failure}")
    print(f"lane skew: {'FAIL' if failures else 'PASS'}, report in {args.out}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
