#!/usr/bin/env python3
"""Antenna markers of a KLayout report database: one line for each, and exit 1 if there are any."""

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

METAL_RATIOS = ["m1_ratio", "m2_ratio", "m3_ratio", "m4_ratio", "m5_ratio", "tm1_ratio", "tm2_ratio"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="the .lyrdb written by the antenna deck")
    parser.add_argument("--min-categories", type=int, default=20,
                        help="rules the deck must have reported on, so that a cut-short run fails")
    args = parser.parse_args()

    try:
        root = ElementTree.parse(args.report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        print(f"FAIL: cannot read {args.report}: {error}")
        return 1

    categories = [category.findtext("name") for category in root.iter("category") if category.findtext("name")]
    if len(categories) < args.min_categories:
        print(f"FAIL: {args.report} reports on {len(categories)} rules, fewer than {args.min_categories}")
        return 1

    markers = 0
    for item in root.find("items") if root.find("items") is not None else []:
        rule = item.findtext("category", "").strip("'")
        cell = item.findtext("cell", "")
        ratios = {}
        where = "?"
        for value in item.iter("value"):
            text = value.text or ""
            named = re.match(r"\[#(\w+)\] float: (\S+)", text)
            if named:
                ratios[named.group(1)] = float(named.group(2))
            elif text.startswith("polygon:") or text.startswith("box:"):
                points = [tuple(map(float, point.split(","))) for point in re.findall(r"-?[\d.]+,-?[\d.]+", text)]
                if points:
                    x = sum(point[0] for point in points) / len(points)
                    y = sum(point[1] for point in points) / len(points)
                    where = f"({x:.2f}, {y:.2f})"
        metal = sum(ratios.get(name, 0.0) for name in METAL_RATIOS)
        print(f"MARKER {rule} in {cell} at {where}: cumulative metal ratio {metal:.1f}")
        markers += 1

    print(f"antenna markers: {markers} ({len(categories)} rules)")
    return 1 if markers else 0


if __name__ == "__main__":
    sys.exit(main())
