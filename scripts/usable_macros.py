#!/usr/bin/env python3
"""Write the usable and withdrawn SRAM macro lists from the installed kit."""

import argparse
import os
import re
import sys
from pathlib import Path

# Darwen-BEM specification, section Memories: no macro of 1,024 words or more
WORD_LIMIT = 1024
CORNERS = {
    "slow": "slow_1p08V_125C",
    "typ": "typ_1p20V_25C",
    "fast": "fast_1p32V_m55C",
}
NAME = re.compile(r"^RM_IHPSG13_(?P<ports>[12])P_(?P<words>\d+)x(?P<bits>\d+)_\w+$")


def write_list(path, lines):
    text = "".join(f"{line}\n" for line in lines)
    if not path.exists() or path.read_text() != text:
        path.write_text(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", help="SRAM folder of the kit (default: $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram)")
    parser.add_argument("--out", default="build/macros", help="output folder")
    args = parser.parse_args()

    if args.kit:
        kit = Path(args.kit)
    elif "PDK_ROOT" in os.environ:
        kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram"
    else:
        sys.exit("usable_macros: PDK_ROOT is not set and no --kit was given")
    if not (kit / "lef").is_dir():
        sys.exit(f"usable_macros: no LEF folder under {kit}")

    names = {path.stem for path in (kit / "lef").glob("RM_IHPSG13_*.lef")}
    names |= {path.stem for path in (kit / "gds").glob("RM_IHPSG13_*.gds")}
    for path in (kit / "lib").glob("RM_IHPSG13_*.lib"):
        names.add(re.sub(r"_(slow|typ|fast)_[^_]+_[^_]+$", "", path.stem))

    usable, withdrawn, incomplete = [], [], []
    for name in sorted(names):
        match = NAME.match(name)
        if not match:
            sys.exit(f"usable_macros: cannot read the size of {name}")
        if int(match["words"]) >= WORD_LIMIT:
            withdrawn.append(name)
            continue
        views = {"lef": kit / "lef" / f"{name}.lef", "gds": kit / "gds" / f"{name}.gds", "verilog": kit / "verilog" / f"{name}.v"}
        for role, corner in CORNERS.items():
            views[role] = kit / "lib" / f"{name}_{corner}.lib"
        missing = [role for role, path in views.items() if not path.is_file()]
        if missing:
            incomplete.append(f"{name} (no {', '.join(missing)})")
            continue
        usable.append((name, views))

    if not usable or not withdrawn:
        sys.exit(f"usable_macros: {len(usable)} usable and {len(withdrawn)} withdrawn macros in {kit}; expected both")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    write_list(out / "usable.txt", [name for name, _ in usable])
    write_list(out / "withdrawn.txt", withdrawn)
    write_list(out / "incomplete.txt", incomplete)
    for view in ("lef", "gds", "verilog", *CORNERS):
        write_list(out / f"{view}.txt", [str(views[view]) for _, views in usable])

    print(f"usable_macros: {len(usable)} usable, {len(withdrawn)} withdrawn, {len(incomplete)} without all views")
    for line in incomplete:
        print(f"usable_macros: left out {line}")


if __name__ == "__main__":
    main()
