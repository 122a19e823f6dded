#!/usr/bin/env python3
"""Global-routing overflow by place, against the slice register lanes."""

import argparse
import re
import sys
from collections import defaultdict


def read_overflow(path):
    edges = []
    pattern = re.compile(r"capacity:(\d+) usage:(\d+) congestion:(\d+)")
    box = re.compile(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
    kind = None
    figures = None
    with open(path) as report:
        for line in report:
            if line.startswith("violation type:"):
                kind = line.split(":", 1)[1].strip()
            elif "comment:" in line:
                match = pattern.search(line)
                if not match:
                    sys.exit(f"congestion: unparsed line: {line.strip()}")
                figures = [int(value) for value in match.groups()]
            elif "bbox" in line:
                match = box.search(line)
                if not match or figures is None or kind is None:
                    sys.exit(f"congestion: unparsed line: {line.strip()}")
                x0, y0, x1, y1 = (float(value) for value in match.groups())
                edges.append((kind, (x0 + x1) / 2, (y0 + y1) / 2, *figures))
                figures = None
    return edges


def read_lanes(path):
    lanes = set()
    with open(path) as slots:
        header = slots.readline().split("\t")
        if header[:2] != ["register", "x_um"]:
            sys.exit(f"congestion: {path} is not a slot record")
        for line in slots:
            lanes.add(round(float(line.split("\t")[1]), 3))
    return sorted(lanes)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="congestion report of the global router")
    parser.add_argument("slots", help="slot record of the slice placement")
    parser.add_argument("--near", type=float, default=2.0, help="distance to a lane that counts as at it, um")
    parser.add_argument("--map", type=float, metavar="BIN", help="also print the overflow in bins of this size, um")
    parser.add_argument("--def", dest="def_file", help="DEF whose die the map covers")
    args = parser.parse_args()
    if args.map and not args.def_file:
        sys.exit("congestion: --map needs --def")

    print(f"congestion: reading {args.report} and {args.slots}")
    edges = read_overflow(args.report)
    lanes = read_lanes(args.slots)
    if not lanes:
        sys.exit("congestion: no slice lanes in the slot record")

    # Group the overflowing edges by column
    columns = defaultdict(lambda: [0, 0, 1e9, -1e9, 0.0])
    at_lane = 0
    for kind, x, y, capacity, usage, overflow in edges:
        column = columns[(kind, round(x, 2))]
        column[0] += 1
        column[1] += overflow
        column[2] = min(column[2], y)
        column[3] = max(column[3], y)
        column[4] = max(column[4], usage / capacity if capacity else float("inf"))
        if min(abs(x - lane) for lane in lanes) <= args.near:
            at_lane += 1

    print(f"{'direction':<24} {'x um':>8} {'edges':>6} {'tracks':>7} {'y from':>7} {'y to':>7} "
          f"{'worst':>6} {'lane um':>8}")
    for (kind, x), (count, tracks, low, high, worst) in sorted(columns.items(), key=lambda item: -item[1][1]):
        lane = min(lanes, key=lambda value: abs(x - value))
        print(f"{kind:<24} {x:8.2f} {count:6d} {tracks:7d} {low:7.2f} {high:7.2f} {worst:6.0%} {lane:8.2f}")
    total = sum(edge[5] for edge in edges)
    print(f"congestion: {len(edges)} edges over adjusted capacity by {total} tracks, "
          f"{at_lane} within {args.near} um of a slice lane ({len(lanes)} lanes)")

    # Print the overflow map, north up, in tracks a bin
    if args.map:
        with open(args.def_file) as design:
            text = design.read(200000)
        units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        if not units or not die:
            sys.exit(f"congestion: no units or die area in {args.def_file}")
        width = (int(die.group(3)) - int(die.group(1))) / int(units.group(1))
        height = (int(die.group(4)) - int(die.group(2))) / int(units.group(1))
        columns = int(-(-width // args.map))
        rows = int(-(-height // args.map))
        grid = defaultdict(int)
        for kind, x, y, capacity, usage, overflow in edges:
            grid[(min(columns - 1, int(x // args.map)), min(rows - 1, int(y // args.map)))] += overflow
        print(f"congestion: overflow tracks in {args.map:.0f} um bins, north up, a dot for none")
        for row in range(rows - 1, -1, -1):
            cells = "".join(f"{grid[(column, row)]:4d}" if grid[(column, row)] else "   ." for column in range(columns))
            print(f"{row * args.map:6.1f} |{cells}")
        print("       " + "".join(f"{column * args.map:<8.0f}" for column in range(0, columns, 2)))


if __name__ == "__main__":
    main()
