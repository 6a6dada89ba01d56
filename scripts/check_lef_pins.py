#!/usr/bin/env python3
"""Compare a LEF macro's class, origin, size and pins (direction, use and every port shape)
with a committed reference, or write that reference. Obstructions and antenna figures are
not compared.

  check_lef_pins.py --lef LEF --macro NAME --reference FILE
  check_lef_pins.py --lef LEF --macro NAME --release TEXT --write FILE
"""

import argparse
import hashlib
import re
import shlex
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation
from pathlib import Path

# statements that are read past, not compared
IGNORED_MACRO = {"FOREIGN", "SYMMETRY", "SITE", "SOURCE", "EEQ", "PROPERTY"}
IGNORED_PIN = {"SHAPE", "TAPERRULE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "PROPERTY"}


def number(text):
    try:
        value = Decimal(text)
    except InvalidOperation:
        raise ValueError(f"not a number: {text}") from None
    return format(value.normalize(), "f")


def digest(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()


class Tokens:
    def __init__(self, text, where):
        self.words = re.sub(r"#[^\n]*", "", text).replace(";", " ; ").split()
        self.index = 0
        self.where = where

    def next(self):
        if self.index >= len(self.words):
            raise ValueError(f"{self.where} ends inside a statement")
        word = self.words[self.index]
        self.index += 1
        return word

    def statement(self):
        """The words up to the next semicolon."""
        words = []
        while (word := self.next()) != ";":
            words.append(word)
        return words


def read_port(tokens, pin):
    shapes = []
    layer = None
    while True:
        word = tokens.next()
        if word == "END":
            return shapes
        if word == "LAYER":
            words = tokens.statement()
            if len(words) != 1:
                raise ValueError(f"unparsed LAYER statement in pin {pin}: {' '.join(words)}")
            layer = words[0]
        elif word == "RECT":
            words = tokens.statement()
            if layer is None or len(words) != 4:
                raise ValueError(f"unparsed RECT in pin {pin}: {' '.join(words)}")
            shapes.append((layer, *(number(value) for value in words)))
        elif word == "CLASS":
            tokens.statement()
        else:
            raise ValueError(f"unparsed statement {word} in a port of pin {pin}")


def read_pin(tokens, name):
    pin = {"direction": None, "use": None, "ports": []}
    while True:
        word = tokens.next()
        if word == "END":
            closing = tokens.next()
            if closing != name:
                raise ValueError(f"pin {name} is closed by END {closing}")
            break
        if word in ("DIRECTION", "USE"):
            words = tokens.statement()
            if len(words) != 1:
                raise ValueError(f"unparsed {word} of pin {name}: {' '.join(words)}")
            pin[word.lower()] = words[0]
        elif word == "PORT":
            shapes = read_port(tokens, name)
            if shapes:
                pin["ports"].append(shapes)
        elif word in IGNORED_PIN or word.startswith("ANTENNA"):
            tokens.statement()
        else:
            raise ValueError(f"unparsed statement {word} in pin {name}")
    for field in ("direction", "use"):
        if pin[field] is None:
            raise ValueError(f"pin {name} has no {field.upper()}")
    if not pin["ports"]:
        raise ValueError(f"pin {name} has no port shape")
    return pin


def read_lef(path, macro):
    text = Path(path).read_text()
    match = re.search(rf"^\s*MACRO\s+{re.escape(macro)}\s*$(.*?)^\s*END\s+{re.escape(macro)}\s*$", text, re.M | re.S)
    if not match:
        raise ValueError(f"no MACRO {macro} in {path}")
    tokens = Tokens(match.group(1), f"MACRO {macro} of {path}")
    abstract = {"class": None, "origin": "0 0", "size": None, "pins": {}}
    while tokens.index < len(tokens.words):
        word = tokens.next()
        if word == "CLASS":
            abstract["class"] = " ".join(tokens.statement())
        elif word == "ORIGIN":
            abstract["origin"] = " ".join(number(value) for value in tokens.statement())
        elif word == "SIZE":
            words = tokens.statement()
            if len(words) != 3 or words[1] != "BY":
                raise ValueError(f"unparsed SIZE of {macro}: {' '.join(words)}")
            abstract["size"] = f"{number(words[0])} {number(words[2])}"
        elif word == "PIN":
            name = tokens.next()
            if name in abstract["pins"]:
                raise ValueError(f"pin {name} is given twice")
            abstract["pins"][name] = read_pin(tokens, name)
        elif word == "OBS":
            while tokens.next() != "END":
                pass
        elif word in IGNORED_MACRO:
            tokens.statement()
        else:
            raise ValueError(f"unparsed statement {word} in MACRO {macro}")
    for field in ("class", "size"):
        if abstract[field] is None:
            raise ValueError(f"no {field.upper()} of {macro} in {path}")
    if not abstract["pins"]:
        raise ValueError(f"no PIN of {macro} in {path}")
    return abstract


def reference_lines(abstract, macro):
    lines = [f"macro {macro}", f"class {abstract['class']}", f"origin {abstract['origin']}",
             f"size {abstract['size']}"]
    for name, pin in abstract["pins"].items():
        lines.append(f"pin {name} direction {pin['direction']} use {pin['use']}")
        for index, port in enumerate(pin["ports"], 1):
            lines += [f"shape {name} {index} {' '.join(shape)}" for shape in port]
    return lines


def read_reference(path):
    abstract = {"class": None, "origin": None, "size": None, "pins": {}}
    macro = None
    for line_number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "macro" and len(words) == 2:
            macro = words[1]
        elif words[0] in ("class", "origin", "size") and len(words) >= 2:
            abstract[words[0]] = " ".join(words[1:])
        elif words[0] == "pin" and len(words) == 6 and words[2] == "direction" and words[4] == "use":
            abstract["pins"][words[1]] = {"direction": words[3], "use": words[5], "ports": []}
        elif words[0] == "shape" and len(words) == 8 and words[1] in abstract["pins"] and words[2].isdigit():
            ports = abstract["pins"][words[1]]["ports"]
            index = int(words[2])
            while len(ports) < index:
                ports.append([])
            ports[index - 1].append(tuple(words[3:]))
        else:
            raise ValueError(f"unparsed line {line_number} of {path}: {line.strip()}")
    if macro is None or None in (abstract["class"], abstract["origin"], abstract["size"]) or not abstract["pins"]:
        raise ValueError(f"{path} lacks its macro, class, origin, size or pins")
    return macro, abstract


def shapes_text(shapes):
    return ", ".join(" ".join(shape) for shape in sorted(shapes)) or "none"


def compare(reference, current, macro):
    failures = []
    for field in ("class", "origin", "size"):
        if reference[field] != current[field]:
            was, now = (value.replace(" ", " x " if field == "size" else " ") for value in (reference[field], current[field]))
            failures.append(f"{macro} {field}: was {was}, is {now}")
    for name in reference["pins"]:
        if name not in current["pins"]:
            failures.append(f"{macro} pin {name}: missing from the LEF")
    for name in current["pins"]:
        if name not in reference["pins"]:
            failures.append(f"{macro} pin {name}: not in the reference")
    for name, was in reference["pins"].items():
        now = current["pins"].get(name)
        if now is None:
            continue
        for field in ("direction", "use"):
            if was[field] != now[field]:
                failures.append(f"{macro} pin {name}: {field} was {was[field]}, is {now[field]}")
        old = sorted(shape for port in was["ports"] for shape in port)
        new = sorted(shape for port in now["ports"] for shape in port)
        if old != new:
            gone = list((Counter(old) - Counter(new)).elements())
            added = list((Counter(new) - Counter(old)).elements())
            failures.append(f"{macro} pin {name}: shapes differ, was {shapes_text(gone)}, is {shapes_text(added)}")
        elif sorted(map(sorted, was["ports"])) != sorted(map(sorted, now["ports"])):
            failures.append(f"{macro} pin {name}: the same shapes in other ports"
                            f" ({len(was['ports'])} ports, now {len(now['ports'])})")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--macro", required=True)
    mode = parser.add_mutually_exclusive_group(required=True)
    mode.add_argument("--reference", help="committed reference to compare with")
    mode.add_argument("--write", help="write the reference from the LEF")
    parser.add_argument("--release", help="the release of the LEF, for the reference's header")
    args = parser.parse_args()
    if args.write and not args.release:
        parser.error("--write needs --release")

    try:
        current = read_lef(args.lef, args.macro)
        if args.reference:
            macro, reference = read_reference(args.reference)
            if macro != args.macro:
                raise ValueError(f"{args.reference} holds macro {macro}, not {args.macro}")
    except (OSError, ValueError) as error:
        print(f"FAIL {args.macro} LEF: {error}")
        print("check_lef_pins: FAIL")
        return 1

    if args.write:
        command = " ".join(shlex.quote(word) for word in ["python3", "scripts/check_lef_pins.py", *sys.argv[1:]])
        lines = [
            f"# Class, size and pins of the {args.macro} LEF abstract, release {args.release}",
            f"# Generated from {args.lef} (sha256 {digest(args.lef)}) by",
            f"#   {command}",
            "# Do not edit. Remake it with make reference.",
            *reference_lines(current, args.macro),
        ]
        Path(args.write).parent.mkdir(parents=True, exist_ok=True)
        Path(args.write).write_text("\n".join(lines) + "\n")
        shapes = sum(len(port) for pin in current["pins"].values() for port in pin["ports"])
        print(f"check_lef_pins: {len(current['pins'])} pins with {shapes} shapes of {args.lef} in {args.write}")
        return 0

    failures = compare(reference, current, args.macro)
    for failure in failures:
        print(f"FAIL {failure}")
    if not failures:
        shapes = sum(len(port) for pin in current["pins"].values() for port in pin["ports"])
        print(f"PASS {args.macro} LEF: class {current['class']}, size {current['size'].replace(' ', ' x ')} um"
              f" and {len(current['pins'])} pins with {shapes} shapes, as in {args.reference}")
    count = f" ({len(failures)} difference{'s' if len(failures) != 1 else ''})" if failures else ""
    print(f"check_lef_pins: {'FAIL' if failures else 'PASS'}{count}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
