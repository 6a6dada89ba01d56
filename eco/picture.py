"""Picture of the metal-only change: the cells as outlines, the changed nets' wires and the
used spare cells outlined, drawn from the final DEF."""
import argparse
import os
import re
import subprocess
import sys
import tempfile

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--nets", required=True, help="list of the changed nets")
parser.add_argument("--used", required=True, help="used spare cells, as scripts/spare_cells.py writes them")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--window", type=float, nargs=4, required=True)
parser.add_argument("--layer-properties", required=True)
parser.add_argument("--png", required=True)
parser.add_argument("--width", type=int, default=480)
parser.add_argument("--hide", nargs="*", default=[], help="layers to leave out, by the start of their names")
args = parser.parse_args()

text = open(args.def_path).read()
names = {line.strip() for line in open(args.nets) if line.strip()}

# the DEF with its own nets left out but the changed ones
start = text.index("\nNETS ")
end = text.index("\nEND NETS", start)
entries = re.split(r"\n(?=\s*- )", text[start:end])
kept = [entry for entry in entries[1:] if entry.split()[1] in names]
if len(kept) != len(names):
    sys.exit(f"FAIL: {len(names) - len(kept)} changed nets are missing from {args.def_path}")
special_start = text.index("\nSPECIALNETS ")
special_end = text.index("\nEND SPECIALNETS", special_start) + len("\nEND SPECIALNETS")
reduced = (text[:special_start] + text[special_end:start] + f"\nNETS {len(kept)} ;\n"
           + "\n".join(kept) + text[end:])

boxes = []
for line in open(args.used):
    fields = line.split()
    if len(fields) >= 4 and fields[0].startswith("spare_"):
        boxes.append(fields[0])

with tempfile.TemporaryDirectory() as folder:
    def_copy = os.path.join(folder, "change.def")
    open(def_copy, "w").write(reduced)
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.produce_cell_outlines = False
    config.macro_resolution_mode = 1
    layout = db.Layout()
    layout.read(def_copy, options)
    # the used spares' outlines, from their places and their masters' size
    outlines = []
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    for name in boxes:
        match = re.search(rf"- {re.escape(name)} (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", components)
        if not match:
            sys.exit(f"FAIL: no component {name}")
        master = layout.cell(match.group(1))
        width = master.dbbox().width() if master else 2.0
        height = master.dbbox().height() if master else 3.78
        x, y = int(match.group(2)) / units, int(match.group(3)) / units
        outlines.append(f"{x} {y} {x + width} {y + height}")
    gds = os.path.join(folder, "change.gds")
    layout.write(gds)
    box_file = os.path.join(folder, "boxes.txt")
    open(box_file, "w").write("\n".join(outlines) + "\n")
    subprocess.run([sys.executable, os.path.join(os.path.dirname(__file__), "..", "scripts", "gds_picture.py"),
                    gds, args.png, "--width", str(args.width), "--layer-properties", args.layer_properties,
                    "--window", *map(str, args.window), "--boxes", box_file]
                   + (["--hide", *args.hide] if args.hide else []), check=True)
print(f"eco picture: {len(kept)} changed nets, {len(boxes)} used spare cells outlined")
