#!/usr/bin/env python3
"""Compares two hand-off manifests by digest: views that must be equal, and views that must differ."""

import argparse
import fnmatch
import sys


def digests(path):
    table = {}
    header = None
    for line in open(path):
        fields = line.split()
        if fields[:1] == ["file"]:
            header = fields
            continue
        if header is None or not fields or line.startswith(("#", "note", "commit", "worktree")):
            continue
        table[fields[0]] = fields[-1]
    if not table:
        sys.exit(f"FAIL {path}: no file rows")
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True, help="manifest of the earlier release")
    parser.add_argument("--manifest", required=True, help="manifest of this release")
    parser.add_argument("--same", action="append", default=[], help="pattern of views that must be equal")
    parser.add_argument("--differ", action="append", default=[], help="pattern of views that must differ")
    args = parser.parse_args()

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
    print(f"compare_views: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
