#!/usr/bin/env python3
"""Outlines of the cells that a layout has and its start lacks, from both DEFs and the cell LEF."""

import argparse
import re
import sys


def components(path):
    placed = {}
    for line in open(path):
        match = re.match(r"\s*- (\S+) (\S+) .*?(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
        if match:
            name, master, x, y, orient = match.groups()
            placed[name] = (master, int(x), int(y), orient)
    units = 1000
    for line in open(path):
        match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            units = int(match.group(1))
            break
    return placed, units


def sizes(lef):
    table = {}
    macro = None
    for line in open(lef):
        match = re.match(r"\s*MACRO (\S+)", line)
        if match:
            macro = match.group(1)
        match = re.match(r"\s*SIZE ([\d.]+) BY ([\d.]+)", line)
        if match and macro:
            table[macro] = (float(match.group(1)), float(match.group(2)))
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF of the start")
    parser.add_argument("--final", required=True, help="DEF of the changed layout")
    parser.add_argument("--lef", required=True, help="cell LEF")
    parser.add_argument("--margin", type=float, default=40.0, help="um around the cells for the window")
    parser.add_argument("--boxes", required=True, help="output: one box a line, in um")
    parser.add_argument("--window", required=True, help="output: the region around them, in um")
    args = parser.parse_args()

    start, _ = components(args.start)
    final, units = components(args.final)
    table = sizes(args.lef)
    boxes = []
    for name, (master, x, y, orient) in sorted(final.items()):
        if name in start or "fill" in master:
            continue
        if master not in table:
            sys.exit(f"new_cells: no size for {master}")
        width, height = table[master]
        if orient in ("R90", "R270", "MX90", "MY90"):
            width, height = height, width
        boxes.append((x / units, y / units, x / units + width, y / units + height))
    if not boxes:
        sys.exit("new_cells: no new cell")
    with open(args.boxes, "w") as out:
        for box in boxes:
            out.write("%.3f %.3f %.3f %.3f\n" % box)
    left = min(box[0] for box in boxes) - args.margin
    bottom = min(box[1] for box in boxes) - args.margin
    right = max(box[2] for box in boxes) + args.margin
    top = max(box[3] for box in boxes) + args.margin
    with open(args.window, "w") as out:
        out.write("%.1f %.1f %.1f %.1f\n" % (left, bottom, right, top))
    print(f"new_cells: {len(boxes)} new cells within {left:.1f} {bottom:.1f} {right:.1f} {top:.1f} um")


if __name__ == "__main__":
    main()
