#!/usr/bin/env python3
"""Write the part of a final DEF that a later release must keep, as the start of sign-off's
frozen check: the header, die area, rows, fixed macros and the whole PINS section.

  frozen_extract.py --def DEF --release TEXT --out FILE [--target NAME]
"""

import argparse
import hashlib
import re
import shlex
import sys
from pathlib import Path

HEADER = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA")


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def read_def(path):
    """Header statements, rows, fixed components and the PINS section, up to END PINS."""
    header = {}
    rows = []
    fixed = []
    pins = []
    in_components = False
    in_pins = False
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if in_pins:
                pins.append(line.rstrip("\n"))
                if words[:2] == ["END", "PINS"]:
                    return header, rows, fixed, pins
            elif in_components:
                if words[:2] == ["END", "COMPONENTS"]:
                    in_components = False
                elif "FIXED" in words:
                    if words[0] != "-" or words[-1] != ";":
                        raise ValueError(f"unparsed component line in {path}: {line.strip()}")
                    fixed.append(line.rstrip("\n"))
            elif not words or words[0].startswith("#"):
                continue
            elif words[0] == "COMPONENTS":
                in_components = True
            elif words[0] in HEADER and words[0] not in header:
                header[words[0]] = line.strip()
            elif words[0] == "ROW":
                rows.append(line.strip())
            elif words[0] == "PINS":
                in_pins = True
                pins.append(line.rstrip("\n"))
    raise ValueError(f"no complete PINS section in {path}")


def check_pins(pins):
    """Every pin with its net, direction, use, a layer shape and a placement."""
    count = re.fullmatch(r"PINS (\d+) ;", pins[0].strip())
    if not count:
        raise ValueError(f"unparsed PINS line: {pins[0].strip()}")
    text = " ".join(line.strip() for line in pins[1:-1])
    statements = [statement.strip() for statement in text.split(" ;") if statement.strip()]
    names = []
    for statement in statements:
        name = re.match(r"- (\S+) ", statement)
        if not name:
            raise ValueError(f"unparsed pin statement: {statement[:80]}")
        names.append(name.group(1))
        for field, pattern in (("net", r"\+ NET \S+"), ("direction", r"\+ DIRECTION \S+"),
                               ("use", r"\+ USE \S+"), ("layer shape", r"\+ LAYER \S+ \( "),
                               ("placement", r"\+ (PLACED|FIXED|COVER) \( -?\d+ -?\d+ \) \S+")):
            if not re.search(pattern, statement):
                raise ValueError(f"pin {names[-1]} has no {field}")
    if len(names) != int(count.group(1)):
        raise ValueError(f"PINS says {count.group(1)} pins, the section holds {len(names)}")
    if len(set(names)) != len(names):
        raise ValueError("a pin is named twice")
    return len(names)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="def_file", required=True, type=Path)
    parser.add_argument("--release", required=True, help="the release whose layout the DEF is, as the header names it")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--target", default="frozen-extract",
                        help="the make target that remakes the file, as the header names it")
    args = parser.parse_args()

    try:
        header, rows, fixed, pins = read_def(args.def_file)
        missing = [key for key in HEADER if key not in header]
        if missing:
            raise ValueError(f"no {' '.join(missing)} in {args.def_file}")
        if not rows:
            raise ValueError(f"no ROW in {args.def_file}")
        if not fixed:
            raise ValueError(f"no FIXED component in {args.def_file}")
        count = check_pins(pins)
    except (OSError, ValueError) as error:
        print(f"FAIL frozen_extract: {error}")
        return 1

    command = " ".join(shlex.quote(word) for word in ["python3", "scripts/frozen_extract.py", *sys.argv[1:]])
    lines = [
        f"# Frozen outline and pins of {header['DESIGN'].split()[1]}, release {args.release}",
        f"# Generated from {args.def_file} (sha256 {digest(args.def_file)}) by",
        f"#   {command}",
        f"# Do not edit. Remake it with make {args.target}.",
        header["VERSION"],
        header["DIVIDERCHAR"],
        header["BUSBITCHARS"],
        header["DESIGN"],
        header["UNITS"],
        header["DIEAREA"],
        # The frozen check takes the core from the rows, and refuses a start without a cell, so
        # the rows and the floorplan's fixed macros are kept as well.
        *rows,
        f"COMPONENTS {len(fixed)} ;",
        *fixed,
        "END COMPONENTS",
        *pins,
        "END DESIGN",
    ]
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines) + "\n")
    print(f"frozen_extract: {count} pins, {len(rows)} rows and {len(fixed)} fixed components of {args.def_file}"
          f" in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
