#!/usr/bin/env python3
"""Splice the routed nets of a scratch DEF into the patched DEF, leaving every other line as it is."""

import argparse
import re
import sys


def section(lines, name):
    start = next(i for i, line in enumerate(lines) if re.match(rf"{name} \d+ ;", line))
    end = next(i for i in range(start, len(lines)) if lines[i].startswith(f"END {name}"))
    return start, end


def net_entries(lines, start, end):
    entries = {}
    order = []
    current = None
    for i in range(start + 1, end):
        match = re.match(r"\s*- (\S+)", lines[i])
        if match:
            current = match.group(1)
            entries[current] = [lines[i]]
            order.append(current)
        elif current is not None:
            entries[current].append(lines[i])
    return entries, order


parser = argparse.ArgumentParser()
parser.add_argument("--patched", required=True)
parser.add_argument("--routed", required=True, help="scratch DEF that holds the routes")
parser.add_argument("--nets", required=True, help="list of the nets routed there")
parser.add_argument("--near", help="list of the nets left free to move there; taken only where they moved")
parser.add_argument("--changed", help="file that gets the names of all nets whose wiring changed")
parser.add_argument("--out", required=True)
args = parser.parse_args()

patched = open(args.patched).read().split("\n")
routed = open(args.routed).read().split("\n")
names = [line.strip() for line in open(args.nets) if line.strip()]

via_patched = patched[slice(*section(patched, "VIAS"))]
via_routed = routed[slice(*section(routed, "VIAS"))]
if via_patched != via_routed:
    sys.exit("FAIL: the scratch DEF defines vias that the patched DEF lacks")

start, end = section(patched, "NETS")
entries, order = net_entries(patched, start, end)
new_entries, _ = net_entries(routed, *section(routed, "NETS"))
for name in names:
    if name not in entries or name not in new_entries:
        sys.exit(f"FAIL: net {name} is missing from a DEF")
    if entries[name][0].rstrip(" ;") != new_entries[name][0].rstrip(" ;"):
        sys.exit(f"FAIL: net {name} connects differently in the two DEFs")
    if len(new_entries[name]) < 2 and not new_entries[name][0].rstrip().endswith(";"):
        sys.exit(f"FAIL: net {name} has no end in the scratch DEF")
    pins = len(re.findall(r"\( \S+ \S+ \)", " ".join(new_entries[name])))
    if pins > 1 and not any("ROUTED" in line for line in new_entries[name]):
        sys.exit(f"FAIL: net {name} of {pins} pins is not routed in the scratch DEF")
    entries[name] = new_entries[name]

moved = []
for name in [line.strip() for line in open(args.near) if line.strip()] if args.near else []:
    if name not in entries or name not in new_entries:
        sys.exit(f"FAIL: net {name} is missing from a DEF")
    old = [line.rstrip(" ;") for line in entries[name]]
    new = [line.rstrip(" ;") for line in new_entries[name]]
    if old != new:
        moved.append(name)
        entries[name] = new_entries[name]
if args.changed:
    with open(args.changed, "w") as handle:
        handle.write("".join(f"{name}\n" for name in sorted(names + moved)))

body = [line for name in order for line in entries[name]]
out = patched[:start + 1] + body + patched[end:]
with open(args.out, "w") as handle:
    handle.write("\n".join(out))
print(f"splice_def: {len(names)} routed nets and {len(moved)} moved neighbours taken from {args.routed}, "
      f"{len(order) - len(names) - len(moved)} nets kept as they were")
for name in moved:
    print(f"splice_def: neighbour {name} moved")
