#!/usr/bin/env python3
"""Hold every stage report of one level to the flow's bars, with signoff/pending's flow rows."""

import argparse
import fnmatch
import math
import re
import sys
from pathlib import Path

# Each bar: the check name of its pending rows, the key, the bound, and the first report that
# is held to it. Slack before placement is timed on unbuffered nets and ideal clocks, and hold
# is only repaired once the tree is built, so those reports are read but not judged.
BARS = [
    ("setup", "setup_worst_slack_ns", "min", 0.0, "4_place"),
    ("setup", "setup_tns_ns", "min", 0.0, "4_place"),
    ("setup", "held_setup_worst_slack_ns", "min", 0.0, "4_place"),
    ("hold", "hold_worst_slack_ns", "min", 0.0, "5_cts"),
    ("hold", "held_hold_worst_slack_ns", "min", 0.0, "5_cts"),
    ("overflow", "global_route_overflow_gcells", "max", 0, "6_global_route"),
    ("drc", "drc_violations", "max", 0, "6_route"),
    ("antenna", "antenna_violations", "max", 0, "6_route"),
    ("supply", "unconnected_supply_pins", "max", 0, "connections"),
    ("supply", "broken_supply_nets", "max", 0, "connections"),
    ("unrouted", "unrouted_nets", "max", 0, "connections"),
]

# keys every stage report must give as a number, and those that only some reports give
NUMERIC_KEYS = ["setup_wns_ns", "setup_worst_slack_ns", "setup_tns_ns", "hold_worst_slack_ns",
                "cell_area_um2", "free_core_um2", "utilization_pct", "instances"]
ROUTED_KEYS = {
    "global_route_overflow_gcells": "6_global_route",
    "drc_violations": "6_route",
}
ONLY_IN = {
    "antenna_violations": ["6_route"],
    "unconnected_supply_pins": ["connections"],
    "broken_supply_nets": ["connections"],
    "supply_nets": ["connections"],
    "unrouted_nets": ["connections"],
}
LINE = re.compile(r"^(\S+) (\S+)$")


def read_report(path):
    """Keys and values of a report, and the lines that are not 'key value'."""
    values = {}
    bad_lines = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        match = LINE.match(line)
        if not match or match.group(1) in values:
            bad_lines.append(f"line {number}: {line.strip()[:80] or '(empty)'}")
            continue
        values[match.group(1)] = match.group(2)
    return values, bad_lines


def number(text):
    try:
        value = float(text)
    except ValueError:
        return None
    return value if math.isfinite(value) else None


# rows of the floorplan check, which reads the same file
OTHER_CHECKS = {"floorplan"}


def read_pending(path, level):
    """The flow rows of this level, keyed flow/LEVEL:CHECK or flow/LEVEL:CHECK:REPORT.

    Sign-off refuses a row whose name is a configuration's and whose check is not its own, so
    the flow's rows carry a name of their own, as the early run's do."""
    rows = []
    if not path.exists():
        return rows
    for line in path.read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        key, _, reason = line.partition(" ")
        parts = key.split(":")
        if len(parts) < 2 or not parts[0].startswith("flow/"):
            continue
        if not fnmatch.fnmatchcase(level, parts[0][len("flow/"):]):
            continue
        rows.append({"key": key, "check": parts[1], "item": parts[2] if len(parts) > 2 else "*",
                     "reason": reason.strip(), "used": False})
    return rows


def pending_row(rows, check, report):
    for row in rows:
        if row["check"] == check and fnmatch.fnmatchcase(report, row["item"]):
            return row
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--folder", required=True, type=Path, help="the level's build folder")
    parser.add_argument("--reports", required=True, nargs="+", help="stage reports in flow order, without .rpt")
    parser.add_argument("--connections", required=True, type=Path, help="report of check_connections.tcl")
    parser.add_argument("--pending", type=Path, default=Path("signoff/pending"))
    args = parser.parse_args()

    order = list(args.reports) + ["connections"]
    paths = {name: args.folder / f"{name}.rpt" for name in args.reports}
    paths["connections"] = args.connections
    rows = read_pending(args.pending, args.level)
    counts = {"PASS": 0, "OPEN": 0, "FAIL": 0}

    def result(verdict, report, text):
        counts[verdict] += 1
        print(f"{verdict:4}  {args.level} {report}: {text}")

    for row in rows:
        if not row["reason"]:
            result("FAIL", "pending", f"row {row['key']} gives no reason")
        if row["check"] not in {bar[0] for bar in BARS} | OTHER_CHECKS:
            result("FAIL", "pending", f"row {row['key']} names no check of this script")

    def judged_from(report, first):
        return first in order and order.index(report) >= order.index(first)

    for report in order:
        path = paths[report]
        if not path.is_file():
            result("FAIL", report, f"{path} is missing")
            continue
        values, bad_lines = read_report(path)
        for line in bad_lines:
            result("FAIL", report, f"unparsed {line}")

        expected_stage = report
        if values.get("stage") != expected_stage:
            result("FAIL", report, f"stage line reads '{values.get('stage', '(none)')}', not '{expected_stage}'")

        required = [] if report == "connections" else list(NUMERIC_KEYS)
        for key, first in ROUTED_KEYS.items():
            if report != "connections" and judged_from(report, first):
                required.append(key)
        for key, reports in ONLY_IN.items():
            if report in reports:
                required.append(key)
        for key in required:
            if key not in values:
                result("FAIL", report, f"no {key}")
            elif number(values[key]) is None:
                result("FAIL", report, f"{key} '{values[key]}' is not a number")

        for check, key, kind, bound, first in BARS:
            if key not in values or not judged_from(report, first):
                continue
            value = number(values[key])
            if value is None:
                continue
            ok = value >= bound if kind == "min" else value <= bound
            text = f"{key} {values[key]} ({'at least' if kind == 'min' else 'at most'} {bound})"
            if ok:
                result("PASS", report, text)
                continue
            row = pending_row(rows, check, report)
            if row:
                row["used"] = True
                result("OPEN", report, f"{text}, pending {row['key']}")
            else:
                result("FAIL", report, text)

    # A pending row that covers nothing that fails must go. The floorplan check judges its own.
    for row in rows:
        if not row["used"] and row["check"] not in OTHER_CHECKS:
            result("FAIL", "pending", f"row {row['key']} covers nothing that fails; remove it")

    print(f"check_flow_reports {args.level}: {counts['PASS']} passed, {counts['OPEN']} open, "
          f"{counts['FAIL']} failed")
    return 1 if counts["FAIL"] else 0


if __name__ == "__main__":
    sys.exit(main())
