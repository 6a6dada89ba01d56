#!/usr/bin/env python3
"""Fail if a withdrawn SRAM macro is named in a netlist or a GDS."""

import argparse
import gzip
import re
import sys
from pathlib import Path

GDS_SUFFIXES = (".gds", ".gds2", ".gdsii", ".oas", ".gds.gz")


def netlist_names(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt", errors="replace") as text:
        return set(re.findall(r"\\?[A-Za-z_][A-Za-z0-9_$]*", text.read()))


def gds_names(path):
    try:
        import klayout.db as db
    except ImportError:
        db = None
    if db is not None:
        layout = db.Layout()
        layout.read(str(path))
        return {layout.cell_name(index) for index in range(layout.cells())}
    try:
        import gdstk
    except ImportError:
        sys.exit("check_withdrawn: reading a GDS needs the klayout or gdstk Python module (run it with $PYTHON_EXE)")
    library = gdstk.read_gds(str(path)) if path.suffix != ".oas" else gdstk.read_oas(str(path))
    return {cell.name for cell in library.cells}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--withdrawn", default="build/macros/withdrawn.txt", help="list of withdrawn macro names")
    parser.add_argument("files", nargs="+", type=Path, help="netlists (.v, .sv, .v.gz) or layouts (.gds, .oas)")
    args = parser.parse_args()

    withdrawn_list = Path(args.withdrawn)
    if not withdrawn_list.is_file():
        sys.exit(f"check_withdrawn: {withdrawn_list} is missing; make the macro lists first")
    withdrawn = {line.strip() for line in withdrawn_list.read_text().splitlines() if line.strip()}
    if not withdrawn:
        sys.exit(f"check_withdrawn: {withdrawn_list} is empty")

    failed = False
    for path in args.files:
        if not path.is_file():
            print(f"check_withdrawn: FAIL {path}: no such file")
            failed = True
            continue
        is_layout = path.name.lower().endswith(GDS_SUFFIXES)
        names = gds_names(path) if is_layout else netlist_names(path)
        names = {name.lstrip("\\") for name in names}
        if not names:
            print(f"check_withdrawn: FAIL {path}: no cell or identifier was read")
            failed = True
            continue
        found = sorted(withdrawn & names)
        if found:
            print(f"check_withdrawn: FAIL {path}: withdrawn macro {', '.join(found)}")
            failed = True
        else:
            kind = "cells" if is_layout else "identifiers"
            print(f"check_withdrawn: pass {path}: {len(names)} {kind}, no withdrawn macro")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
