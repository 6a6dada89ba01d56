#!/usr/bin/env python3
"""Check the top floorplan: partition places, channel widths and the die edge of every top pin."""

import argparse
import fnmatch
import re
import sys

CHANNEL_LIMIT_UM = 40.0
EDGE_TOLERANCE_UM = 1.0

# partition: die quarter and orientation, DEF names
PARTITIONS = {
    "u_carrier0": ("left", "bottom", "N"),
    "u_carrier1": ("left", "top", "FS"),
    "u_carrier2": ("right", "bottom", "FN"),
    "u_carrier3": ("right", "top", "S"),
}

# top ports by interface, first matching pattern wins
PIN_EDGES = [
    ("clk_sample", "east"),
    ("rst_sample_n", "east"),
    ("dac_*", "east"),
    ("clk_fabric", "north"),
    ("rst_fabric_n", "north"),
    ("ahb_*", "north"),
    ("corr_*", "west"),
    ("ncr_*", "west"),
    ("scan_*", "south"),
    ("test_mode", "south"),
]

ORIENT_NAMES = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}


class CheckError(Exception):
    pass


def read_lef_macro(path, name):
    """Size and signal pin boxes of one macro."""
    text = open(path).read()
    match = re.search(r"^MACRO\s+%s\s*$(.*?)^END\s+%s\s*$" % (re.escape(name), re.escape(name)), text, re.M | re.S)
    if not match:
        raise CheckError(f"{path}: no MACRO {name}")
    body = match.group(1)
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    if not size:
        raise CheckError(f"{path}: {name} has no SIZE")
    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        if re.search(r"USE\s+(POWER|GROUND)", pin.group(2)):
            continue
        rects = [tuple(float(v) for v in r) for r in re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin.group(2))]
        if rects:
            pins[pin.group(1)] = rects
    if not pins:
        raise CheckError(f"{path}: {name} has no signal pins")
    return float(size.group(1)), float(size.group(2)), pins


def statements(section):
    """Split a DEF section body into its '- NAME ... ;' statements."""
    for chunk in re.split(r"^\s*-\s+", section, flags=re.M)[1:]:
        yield " ".join(chunk.split(";")[0].split())


def read_def(path):
    text = open(path).read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text)
    if not units or not die:
        raise CheckError(f"{path}: no UNITS or rectangular DIEAREA")
    dbu = float(units.group(1))
    die_box = tuple(int(v) / dbu for v in die.groups())

    components = {}
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise CheckError(f"{path}: no COMPONENTS section")
    for statement in statements(section.group(1)):
        fields = statement.split()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        if place:
            components[fields[0]] = (fields[1], int(place.group(2)) / dbu, int(place.group(3)) / dbu, place.group(4))

    pins = {}
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.M | re.S)
    if not section:
        raise CheckError(f"{path}: no PINS section")
    for statement in statements(section.group(1)):
        name = statement.split()[0]
        if re.search(r"\+\s+USE\s+(POWER|GROUND)", statement) or "+ SPECIAL" in statement:
            continue
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        if not place:
            pins[name] = None
            continue
        pins[name] = (int(place.group(2)) / dbu, int(place.group(3)) / dbu)
    return die_box, components, pins


def transform(box, orient, x, y, width, height):
    """Place a macro-relative box; (x, y) is the placed lower-left corner."""
    x0, y0, x1, y1 = box
    if orient == "N":
        return (x + x0, y + y0, x + x1, y + y1)
    if orient == "FS":
        return (x + x0, y + height - y1, x + x1, y + height - y0)
    if orient == "FN":
        return (x + width - x1, y + y0, x + width - x0, y + y1)
    if orient == "S":
        return (x + width - x1, y + height - y1, x + width - x0, y + height - y0)
    raise CheckError(f"orientation {orient} not handled")


def edge_of(point, die):
    x, y = point
    x0, y0, x1, y1 = die
    near = []
    if abs(x - x0) <= EDGE_TOLERANCE_UM:
        near.append("west")
    if abs(x - x1) <= EDGE_TOLERANCE_UM:
        near.append("east")
    if abs(y - y0) <= EDGE_TOLERANCE_UM:
        near.append("south")
    if abs(y - y1) <= EDGE_TOLERANCE_UM:
        near.append("north")
    return near


def check(def_path, lef_path):
    failures = []
    die, components, pins = read_def(def_path)
    width, height, carrier_pins = read_lef_macro(lef_path, "bem_carrier")
    print(f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, partition {width:.2f} x {height:.2f} um")

    # partition places
    boxes = {}
    for name, (column, row, orient) in PARTITIONS.items():
        if name not in components:
            raise CheckError(f"{def_path}: partition {name} is missing or unplaced")
        master, x, y, placed = components[name]
        if master != "bem_carrier":
            failures.append(f"{name} is a {master}, not bem_carrier")
        if placed != orient:
            failures.append(f"{name} is {ORIENT_NAMES.get(placed, placed)}, expected {ORIENT_NAMES[orient]}")
        boxes[name] = (x, y, x + width, y + height)
        middle_x = (x + width / 2) - (die[0] + die[2]) / 2
        middle_y = (y + height / 2) - (die[1] + die[3]) / 2
        if (middle_x < 0) != (column == "left") or (middle_y < 0) != (row == "bottom"):
            failures.append(f"{name} is not in the {row} {column} quarter")

        # every signal pin on the edge that faces the spine
        spine_edge = boxes[name][2] if column == "left" else boxes[name][0]
        wrong = 0
        for pin, rects in carrier_pins.items():
            placed_rects = [transform(rect, placed, x, y, width, height) for rect in rects]
            if not any(abs(r[2] - spine_edge) < EDGE_TOLERANCE_UM or abs(r[0] - spine_edge) < EDGE_TOLERANCE_UM for r in placed_rects):
                wrong += 1
        if wrong:
            failures.append(f"{name}: {wrong} pins are off the edge that faces the spine")

    # channels between stacked partitions, and the spine
    rows = []
    for lower, upper in (("u_carrier0", "u_carrier1"), ("u_carrier2", "u_carrier3")):
        gap = boxes[upper][1] - boxes[lower][3]
        rows.append((f"{lower} / {upper}", gap))
        if gap < 0:
            failures.append(f"{lower} and {upper} overlap by {-gap:.2f} um")
        elif gap > CHANNEL_LIMIT_UM:
            failures.append(f"channel {lower} / {upper} is {gap:.2f} um, limit {CHANNEL_LIMIT_UM:.0f}")
    spine = boxes["u_carrier2"][0] - boxes["u_carrier0"][2]
    rows.append(("spine u_carrier0 / u_carrier2", spine))
    for name, gap in rows:
        print(f"  {name:32s} {gap:8.2f} um")

    # top pins by interface
    channel_low = max(boxes["u_carrier0"][3], boxes["u_carrier2"][3])
    channel_high = min(boxes["u_carrier1"][1], boxes["u_carrier3"][1])
    counts = {}
    for pin, point in sorted(pins.items()):
        expected = next((edge for pattern, edge in PIN_EDGES if fnmatch.fnmatchcase(pin, pattern)), None)
        if expected is None:
            failures.append(f"pin {pin} belongs to no interface")
            continue
        if point is None:
            failures.append(f"pin {pin} is not placed")
            continue
        edges = edge_of(point, die)
        if expected not in edges:
            failures.append(f"pin {pin} at ({point[0]:.2f}, {point[1]:.2f}) is not on the {expected} edge")
            continue
        if expected in ("west", "east") and not channel_low <= point[1] <= channel_high:
            failures.append(f"pin {pin} at y {point[1]:.2f} is outside the channel {channel_low:.2f} to {channel_high:.2f}")
        if expected in ("north", "south") and not boxes["u_carrier0"][2] <= point[0] <= boxes["u_carrier2"][0]:
            failures.append(f"pin {pin} at x {point[0]:.2f} is outside the spine")
        counts[expected] = counts.get(expected, 0) + 1
    for edge in ("north", "east", "south", "west"):
        print(f"  pins on the {edge:5s} edge {counts.get(edge, 0):6d}")
    for pattern, edge in PIN_EDGES:
        if not any(fnmatch.fnmatchcase(pin, pattern) for pin in pins):
            failures.append(f"no top pin matches {pattern}")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="top DEF, from the floorplan on")
    parser.add_argument("--lef", required=True, help="LEF with the bem_carrier abstract")
    args = parser.parse_args()
    try:
        failures = check(args.def_file, args.lef)
    except (CheckError, OSError) as error:
        print(f"FAIL: {error}")
        return 1
    for failure in failures:
        print(f"FAIL: {failure}")
    print("channels and pin edges: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
