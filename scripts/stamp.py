#!/usr/bin/env python3
"""Content stamps, so that make redoes a step only when what it reads has changed.

  stamp.py inputs STAMP [--text WORDS].. [--glob PATTERN].. FILE..
      rewrite STAMP only if the names and contents differ; a pattern may match nothing
  stamp.py outputs RECORD --since MARKER FOLDER   record the digests of the design files a step wrote
"""

import argparse
import glob
import hashlib
import os
import sys
from pathlib import Path

# Logs and reports carry times, so only design data count as a step's result.
DESIGN_SUFFIXES = (".odb", ".def", ".v", ".gds", ".gds.gz", ".oas", ".lef", ".lib", ".sdc", ".spef")


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def write_if_changed(path, text):
    path.parent.mkdir(parents=True, exist_ok=True)
    if path.exists() and path.read_text() == text:
        return False
    temporary = path.with_name(path.name + ".tmp")
    temporary.write_text(text)
    os.replace(temporary, path)
    return True


def inputs(args):
    lines = [f"text {text}" for text in args.text]
    missing = [name for name in args.files if not Path(name).is_file()]
    if missing:
        sys.exit(f"stamp: missing input {' '.join(missing)}")
    names = list(args.files)
    for pattern in args.glob:
        names += sorted(glob.glob(pattern))
    lines += [f"{digest(name)}  {name}" for name in names]
    changed = write_if_changed(Path(args.stamp), "".join(line + "\n" for line in lines))
    if changed:
        print(f"stamp: {args.stamp} changed")


def outputs(args):
    since = Path(args.since).stat().st_mtime
    folder = Path(args.folder)
    written = sorted(
        path for path in folder.rglob("*")
        if path.is_file() and path.name.endswith(DESIGN_SUFFIXES) and path.stat().st_mtime >= since
    )
    if not written:
        sys.exit(f"stamp: the step wrote no design file under {folder}")
    record = Path(args.record)
    record.parent.mkdir(parents=True, exist_ok=True)
    record.write_text("".join(f"{digest(path)}  {path}\n" for path in written))


def main():
    command = sys.argv[1] if len(sys.argv) > 1 else ""
    parser = argparse.ArgumentParser(prog=f"stamp.py {command}", description=__doc__,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    if command == "inputs":
        parser.add_argument("stamp")
        parser.add_argument("--text", action="append", default=[])
        parser.add_argument("--glob", action="append", default=[])
        parser.add_argument("files", nargs="*")
        inputs(parser.parse_intermixed_args(sys.argv[2:]))
    elif command == "outputs":
        parser.add_argument("record")
        parser.add_argument("--since", required=True)
        parser.add_argument("folder")
        outputs(parser.parse_args(sys.argv[2:]))
    else:
        parser.print_help()
        sys.exit(2)


if __name__ == "__main__":
    main()
