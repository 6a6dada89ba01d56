#!/usr/bin/env python3
"""Compares two hand-off manifests by digest: views that must be equal, views that must differ,
and views that must be exactly the reference's. With --write it writes the reference of one
level's views from a manifest."""

import argparse
import fnmatch
import hashlib
import re
import shlex
import sys
from pathlib import Path


def rows(path):
    """Each file row of a manifest or a reference, as its fields."""
    table = {}
    header = None
    try:
        text = Path(path).read_text()
    except OSError as error:
        sys.exit(f"FAIL {path}: {error.strerror}")
    for line in text.splitlines():
        fields = line.split()
        if fields[:1] == ["file"]:
            header = fields
            continue
        if header is None or not fields or line.startswith(("#", "note", "commit", "worktree")):
            continue
        if len(fields) < 2 or not re.fullmatch(r"[0-9a-f]{64}", fields[-1]) or fields[0] in table:
            sys.exit(f"FAIL {path}: unparsed row: {line.strip()}")
        table[fields[0]] = fields
    if not table:
        sys.exit(f"FAIL {path}: no file rows")
    return table


def digests(path):
    return {name: fields[-1] for name, fields in rows(path).items()}


def write_reference(manifest, level, release, out):
    levels = {name: fields for name, fields in rows(manifest).items() if fields[1] == level}
    if not levels:
        sys.exit(f"FAIL {manifest}: no view of {level}")
    commit = next((line.split()[1] for line in Path(manifest).read_text().splitlines() if line.startswith("commit ")),
                  "unknown")
    source = hashlib.sha256(Path(manifest).read_bytes()).hexdigest()
    command = " ".join(shlex.quote(word) for word in ["python3", "scripts/compare_views.py", *sys.argv[1:]])
    width = max(len(name) for name in levels)
    lines = [
        f"# Hand-off views of {level}, release {release}, from its manifest at commit {commit}",
        f"# Generated from {manifest} (sha256 {source}) by",
        f"#   {command}",
        "# Do not edit. Remake it with make reference.",
        f"{'file':<{width}}  sha256",
        *(f"{name:<{width}}  {fields[-1]}" for name, fields in sorted(levels.items())),
    ]
    Path(out).parent.mkdir(parents=True, exist_ok=True)
    Path(out).write_text("\n".join(lines) + "\n")
    print(f"compare_views: {len(levels)} views of {level} from {manifest} in {out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", help="manifest of the earlier release, or a reference of its views")
    parser.add_argument("--manifest", required=True, help="manifest of this release")
    parser.add_argument("--same", action="append", default=[], help="pattern of views that must be equal")
    parser.add_argument("--differ", action="append", default=[], help="pattern of views that must differ")
    parser.add_argument("--exact", action="append", default=[],
                        help="pattern of views that must be the reference's, none missing and none added")
    parser.add_argument("--write", help="write the reference of the views of --level from --manifest")
    parser.add_argument("--level", help="the level whose views --write takes")
    parser.add_argument("--release", help="the release of --manifest, for the reference's header")
    args = parser.parse_args()

    if args.write:
        if not (args.level and args.release):
            parser.error("--write needs --level and --release")
        write_reference(args.manifest, args.level, args.release, args.write)
        return 0
    if not args.reference:
        parser.error("--reference is needed unless --write is given")
    if not (args.same or args.differ or args.exact):
        parser.error("nothing to compare: give --same, --differ or --exact")

    reference = digests(args.reference)
    current = digests(args.manifest)
    failures = 0
    for patterns, want_same in ((args.same, True), (args.differ, False)):
        for pattern in patterns:
            names = sorted(name for name in reference if fnmatch.fnmatch(name, pattern))
            if not names:
                print(f"FAIL {pattern}: no such view in {args.reference}")
                failures += 1
            for name in names:
                if name not in current:
                    print(f"FAIL {name}: missing from {args.manifest}")
                    failures += 1
                elif (current[name] == reference[name]) != want_same:
                    print(f"FAIL {name}: {'differs from' if want_same else 'equals'} the reference ({current[name][:12]})")
                    failures += 1
                else:
                    print(f"PASS {name}: {'equal to' if want_same else 'differs from'} the reference ({current[name][:12]})")

    # views of the pattern that the manifest adds fail as well
    for pattern in args.exact:
        wanted = {name for name in reference if fnmatch.fnmatch(name, pattern)}
        found = {name for name in current if fnmatch.fnmatch(name, pattern)}
        if not wanted:
            print(f"FAIL {pattern}: no such view in {args.reference}")
            failures += 1
        for name in sorted(wanted | found):
            if name not in found:
                print(f"FAIL {name}: missing from {args.manifest}")
            elif name not in wanted:
                print(f"FAIL {name}: not in the reference {args.reference}")
            elif current[name] != reference[name]:
                print(f"FAIL {name}: differs from the reference (was {reference[name][:12]}, is {current[name][:12]})")
            else:
                print(f"PASS {name}: equal to the reference ({current[name][:12]})")
                continue
            failures += 1
        if wanted and wanted == found and all(current[name] == reference[name] for name in wanted):
            print(f"PASS {pattern}: all {len(wanted)} views of the reference, with equal digests")
    print(f"compare_views: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
