#!/usr/bin/env python3
"""XOR two merged GDS files layer by layer, and allow changes only on the named layers."""

import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

DEFAULT_LAYERS = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")


def kit_names(path):
    names = {}
    for node in ElementTree.parse(path).getroot().iter("properties"):
        source = re.match(r"(\d+)/(\d+)", node.findtext("source") or "")
        if node.findtext("name") and source:
            names[(int(source.group(1)), int(source.group(2)))] = node.findtext("name")
    return names


def read(path, top_name):
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        raise ValueError(f"{path} has no cell {top_name}")
    return layout, top


def instance_key(instance):
    return (instance.cell.name, str(instance.cplx_trans), str(instance.a), str(instance.b), instance.na, instance.nb)


def own_labels(cell, layer):
    return {(text.string, text.trans) for text in db.Texts(cell.shapes(layer)).each()}


def unchanged_cells(before, after, top_name, layers):
    """Names of the cells whose shapes and labels, with all below them, are the same in both files."""
    same = set()
    called = set(before.cell(top_name).called_cells())
    for index in before.each_cell_bottom_up():
        cell = before.cell(index)
        other = after.cell(cell.name)
        if index not in called or other is None:
            continue
        if any(before.cell(child).name not in same for child in cell.each_child_cell()):
            continue
        if {instance_key(i) for i in cell.each_inst()} != {instance_key(i) for i in other.each_inst()}:
            continue
        if all((db.Region(cell.shapes(a)) ^ db.Region(other.shapes(b))).is_empty()
               and own_labels(cell, a) == own_labels(other, b) for a, b in layers):
            same.add(cell.name)
    return same


def match_instances(before, after, top_name, same):
    """Each differing cell's instances found in one file only, and its instances of differing cells."""
    matches = {}
    top = before.cell(top_name)
    for index in [top.cell_index()] + list(top.called_cells()):
        cell = before.cell(index)
        other = after.cell(cell.name)
        if cell.name in same or other is None:
            continue
        keys = [{instance_key(i): i for i in c.each_inst()} for c in (cell, other)]
        matches[cell.name] = (
            [instance for key, instance in keys[0].items() if key not in keys[1]],
            [instance for key, instance in keys[1].items() if key not in keys[0]],
            [instance for key, instance in keys[0].items() if key in keys[1] and instance.cell.name not in same])
    return matches


def window(name, layouts, layers, matches, windows):
    """Where the flattened layer of a cell can differ, in the cell's coordinates: its own shapes
    and labels that differ, and the instances that differ. Outside it both sides hold the same layout."""
    if name in windows:
        return windows[name]
    cells = [layout.cell(name) for layout in layouts]
    area = (db.Region(cells[0].shapes(layers[0])) ^ db.Region(cells[1].shapes(layers[1]))).extents()
    for _, trans in own_labels(cells[0], layers[0]) ^ own_labels(cells[1], layers[1]):
        area.insert(db.Box(trans.disp, trans.disp).enlarged(1, 1))
    before_only, after_only, differing = matches[name]
    for instances, layer in ((before_only, layers[0]), (after_only, layers[1])):
        for instance in instances:
            box = instance.bbox(layer)
            if not box.empty():
                area.insert(box)

    # A cell that differs in both files is followed down, so that only its changes are flattened.
    for instance in differing:
        inner = window(instance.cell.name, layouts, layers, matches, windows)
        for trans in instance.cell_inst.each_cplx_trans():
            area.insert(inner.transformed(trans))
    windows[name] = area.merged()
    return windows[name]


def flat(top, layer, area):
    shapes = top.begin_shapes_rec(layer)
    shapes.region = area
    return db.Region(shapes) & area, {(text.string, text.trans) for text in db.Texts(shapes).each()}


def compare(args, names, allowed, lines):
    failures = []
    before, before_top = read(args.before, args.top)
    after, after_top = read(args.after, args.top)
    if before.dbu != after.dbu:
        return [f"database units differ ({before.dbu} and {after.dbu} um)"]
    if before_top.bbox() != after_top.bbox():
        failures.append(f"top-cell bounding box was {before_top.dbbox()}, is {after_top.dbbox()}")

    keys = sorted({(info.layer, info.datatype) for layout in (before, after) for info in layout.layer_infos()})
    layers = {key: (before.layer(*key), after.layer(*key)) for key in keys}
    same = unchanged_cells(before, after, args.top, layers.values())
    matches = match_instances(before, after, args.top, same)
    lines.append(f"cells below {args.top}: {len(same)} the same in both files, compared shape by shape: {' '.join(sorted(matches))}")

    # area and labels of each layer
    lines.append(f"{'layer':<8} {'name':<20} {'xor um2':>14} {'labels changed':>15}  kind")
    frozen_changes = []
    label_changes = []
    count = 0
    for key in keys:
        name = names.get(key, "unnamed")
        number = f"{key[0]}/{key[1]}"
        kind = "allowed" if key[0] in allowed else "frozen"
        try:
            area = window(args.top, (before, after), layers[key], matches, {})
            (old_shapes, old_labels), (new_shapes, new_labels) = (
                flat(top, layer, area) for top, layer in zip((before_top, after_top), layers[key]))
            xor = (old_shapes ^ new_shapes).area() * before.dbu ** 2
        except Exception as error:
            failures.append(f"layer {name} ({number}) could not be compared: {error}")
            continue
        differing = [(label, "before") for label in old_labels - new_labels]
        differing += [(label, "after") for label in new_labels - old_labels]
        lines.append(f"{number:<8} {name:<20} {xor:>14.4f} {len(differing):>15}  {kind}")
        if xor > 0:
            count += 1
        if xor > 0 and kind == "frozen":
            frozen_changes.append(f"{name} ({number}) changed (area {xor:.4f} um2)")
        if differing and kind == "frozen":
            label_changes += [f"label {text} at {trans.to_dtype(before.dbu).disp} on {name} ({number}): only {side}"
                              for (text, trans), side in sorted(differing, key=str)]

    if frozen_changes:
        failures.insert(0, f"layer{'s' if len(frozen_changes) > 1 else ''} {', '.join(frozen_changes)}, outside the allowed layers")
    if label_changes:
        lines.extend(label_changes[:20])
        failures.append(f"{len(label_changes)} labels differ on frozen layers (pin names may change on the allowed layers only)")
    if not failures:
        lines.append(f"mask_diff: PASS, {count} layer{'' if count == 1 else 's'} changed, all within {' '.join(args.allow)}")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="merged GDS of the released layout")
    parser.add_argument("--after", required=True, help="merged GDS of the new layout")
    parser.add_argument("--top", required=True)
    parser.add_argument("--allow", nargs="+", required=True, help="kit layer names that may change (Metal1)")
    parser.add_argument("--layers", default=DEFAULT_LAYERS, help="the kit's layer properties (.lyp)")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = [f"mask_diff: {args.before} against {args.after}, top {args.top}"]
    try:
        names = kit_names(args.layers)
        bases = {key[0]: name.split(".")[0] for key, name in names.items()}
        unknown = [name for name in args.allow if name not in bases.values()]
        if unknown:
            failures = [f"{' '.join(unknown)} not named in {args.layers}"]
        else:
            allowed = {number for number, base in bases.items() if base in args.allow}
            lines.append(f"allowed: {' '.join(args.allow)} (every datatype of layers {' '.join(map(str, sorted(allowed)))})")
            failures = compare(args, names, allowed, lines)
    except Exception as error:
        failures = [str(error)]

    if failures:
        lines.append(f"mask_diff: FAIL, {'; '.join(failures)}")
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
