#!/usr/bin/env python3
"""Merge the partitions' and SRAMs' layouts into the top GDS, and check that no placed cell is left empty."""

import argparse
import os
import re
import sys

import klayout.db as pya

# The kit's SRAM views hold a few bit-cell frames with no shapes of their own.
DEFAULT_ALLOW_EMPTY = r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)"


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for macro in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", macro.group(2))
            if size:
                sizes[macro.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def has_shapes(cell):
    layout = cell.layout()
    return any(not cell.shapes(layer).is_empty() for layer in layout.layer_indexes())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="top GDS from the flow")
    parser.add_argument("--top-cell", default="darwen_bem")
    parser.add_argument("--cells", nargs="+", required=True, help="GDS of each block and SRAM")
    parser.add_argument("--lef", nargs="*", default=[], help="LEFs whose outlines the merged cells must match")
    parser.add_argument("--allow-empty", default=DEFAULT_ALLOW_EMPTY, help="cells that may have no shapes")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    failures = []
    for path in [args.top] + args.cells + args.lef:
        if not os.path.isfile(path):
            print(f"FAIL: no file {path}")
            return 1

    layout = pya.Layout()
    layout.read(args.top)
    top = layout.cell(args.top_cell)
    if top is None:
        print(f"FAIL: {args.top} has no cell {args.top_cell}")
        return 1
    dbu = layout.dbu

    # Cells of the same name are replaced whole, so the flow's empty stand-ins
    # for the blocks give way to the real layouts.
    options = pya.LoadLayoutOptions()
    options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for path in args.cells:
        source = pya.Layout()
        source.read(path)
        names = [cell.name for cell in source.top_cells()]
        if source.dbu != dbu:
            failures.append(f"{path}: database unit {source.dbu}, top has {dbu}")
            continue
        layout.read(path, options)
        print(f"merged {os.path.basename(path)}: {', '.join(names)}")

    # every cell under the top has shapes, or is allowed to be empty
    allow_empty = re.compile(args.allow_empty) if args.allow_empty else None
    placed = set(top.called_cells())
    for index in sorted(placed):
        cell = layout.cell(index)
        if cell.is_empty() or (cell.child_cells() == 0 and not has_shapes(cell)):
            if allow_empty is None or not allow_empty.fullmatch(cell.name):
                failures.append(f"cell {cell.name} is placed but has no layout")

    # merged outlines against the abstracts
    sizes = lef_sizes(args.lef)
    for name, (width, height) in sorted(sizes.items()):
        cell = layout.cell(name)
        if cell is None or cell.cell_index() not in placed:
            continue
        box = cell.dbbox()
        if abs(box.width() - width) > 1.0 or abs(box.height() - height) > 1.0:
            failures.append(f"cell {name} is {box.width():.2f} x {box.height():.2f} um, its LEF {width:.2f} x {height:.2f}")
        else:
            print(f"outline {name}: {box.width():.2f} x {box.height():.2f} um")

    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        print("merge: FAIL")
        return 1

    layout.write(args.out)
    print(f"wrote {args.out}: {len(placed)} cells under {args.top_cell}")
    print("merge: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
