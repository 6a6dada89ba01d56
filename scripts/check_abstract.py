#!/usr/bin/env python3
"""Check a level's LEF abstract against its final DEF: the same pins, and every routing
blockage of the keep-out layers inside the abstract's obstructions on that layer.

  check_abstract.py --lef LEF --def DEF --macro NAME [--keepout-layer LAYER]..
"""

import argparse
import re
import sys


def lef_macro(path, macro):
    with open(path) as handle:
        text = handle.read()
    match = re.search(rf"^MACRO\s+{re.escape(macro)}\s*$(.*?)^END\s+{re.escape(macro)}\s*$", text, re.M | re.S)
    if not match:
        raise ValueError(f"no MACRO {macro} in {path}")
    body = match.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        raise ValueError(f"no SIZE of {macro} in {path}")
    pins = re.findall(r"^\s*PIN\s+(\S+)\s*$", body, re.M)
    obstructions = {}
    obs = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
    if obs:
        layer = None
        for line in obs.group(1).splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
                obstructions.setdefault(layer, [])
            elif words[0] == "RECT" and layer is not None and len(words) == 5:
                obstructions[layer].append(tuple(float(value) for value in words[1:]))
            else:
                raise ValueError(f"unparsed OBS line in {path}: {line.strip()}")
    return (float(size.group(1)), float(size.group(2))), pins, obstructions


def def_design(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    if not units:
        raise ValueError(f"no UNITS in {path}")
    scale = float(units.group(1))
    pins_section = re.search(r"^PINS \d+\s*;(.*?)^END PINS", text, re.M | re.S)
    pins = re.findall(r"^\s*-\s+(\S+)\s+\+\s+NET", pins_section.group(1), re.M) if pins_section else []
    blockages = {}
    section = re.search(r"^BLOCKAGES \d+\s*;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if section:
        pattern = r"-\s+LAYER\s+(\S+)[^;]*?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)"
        for layer, *corners in re.findall(pattern, section.group(1)):
            blockages.setdefault(layer, []).append(tuple(int(value) / scale for value in corners))
    return pins, blockages


def subtract(box, cutter):
    """Parts of box outside cutter, as up to four boxes."""
    x0, y0, x1, y1 = box
    cx0, cy0, cx1, cy1 = cutter
    if cx0 >= x1 or cx1 <= x0 or cy0 >= y1 or cy1 <= y0:
        return [box]
    parts = []
    if cy0 > y0:
        parts.append((x0, y0, x1, cy0))
    if cy1 < y1:
        parts.append((x0, cy1, x1, y1))
    middle_y0, middle_y1 = max(y0, cy0), min(y1, cy1)
    if cx0 > x0:
        parts.append((x0, middle_y0, cx0, middle_y1))
    if cx1 < x1:
        parts.append((cx1, middle_y0, x1, middle_y1))
    return parts


def uncovered(box, cover):
    left = [box]
    for cutter in cover:
        left = [part for piece in left for part in subtract(piece, cutter)]
    return [part for part in left if part[2] - part[0] > 1e-6 and part[3] - part[1] > 1e-6]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--keepout-layer", action="append", default=[])
    args = parser.parse_args()

    try:
        (width, height), lef_pins, obstructions = lef_macro(args.lef, args.macro)
        def_pins, blockages = def_design(args.def_file)
    except (OSError, ValueError) as error:
        print(f"FAIL abstract: {error}")
        return 1

    failures = 0
    name = f"{args.macro} abstract"

    # pins
    missing = sorted(set(def_pins) - set(lef_pins))
    extra = sorted(set(lef_pins) - set(def_pins))
    if not def_pins:
        print(f"FAIL {name}: no pins in {args.def_file}")
        failures += 1
    elif missing or extra:
        print(f"FAIL {name}: pins differ from the layout, missing {' '.join(missing) or 'none'},"
              f" extra {' '.join(extra) or 'none'}")
        failures += 1
    else:
        print(f"PASS {name}: {len(lef_pins)} pins, as in the layout")

    # obstructions by layer, and how far they reach past the outline
    print(f"check_abstract: outline {width:.2f} x {height:.2f} um")
    for layer, boxes in obstructions.items():
        reach = max(max(-x0, -y0, x1 - width, y1 - height) for x0, y0, x1, y1 in boxes) if boxes else 0.0
        beyond = f", {reach:.2f} um past the outline" if reach > 1e-6 else ""
        count = f"{len(boxes)} rectangle" + ("s" if len(boxes) != 1 else "")
        print(f"check_abstract: OBS {layer} {count}{beyond}")

    # keep-outs
    for layer in args.keepout_layer:
        wanted = blockages.get(layer, [])
        if not wanted:
            print(f"FAIL {name}: the layout has no {layer} blockage to carry")
            failures += 1
            continue
        left = [box for box in wanted if uncovered(box, obstructions.get(layer, []))]
        if left:
            x0, y0, x1, y1 = left[0]
            print(f"FAIL {name}: {len(left)} of {len(wanted)} {layer} keep-outs are not covered by its OBS,"
                  f" first ({x0:.2f} {y0:.2f}) ({x1:.2f} {y1:.2f})")
            failures += 1
        else:
            outside = sum(1 for x0, y0, x1, y1 in wanted if x0 < 0 or y0 < 0 or x1 > width or y1 > height)
            print(f"PASS {name}: all {len(wanted)} {layer} keep-outs lie under its OBS"
                  f" ({outside} reach past the outline)")

    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
