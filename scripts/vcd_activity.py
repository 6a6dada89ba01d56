#!/usr/bin/env python3
"""Toggle rate and duty of every bit below scopes of a VCD, by flat netlist name, one file per scope."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("vcd")
    parser.add_argument("--scope", action="append", required=True,
                        help="dotted path of an instance, e.g. tb.dut.u_carrier0; may be repeated")
    parser.add_argument("--out", action="append", required=True, help="activity file, one for each --scope")
    parser.add_argument("--period-ns", type=float, required=True, help="clock period that activity counts in")
    args = parser.parse_args()
    if len(args.out) != len(args.scope):
        raise SystemExit("FAIL: give one --out for each --scope")

    # A bit belongs to the deepest scope that holds it, so a top's file leaves out its partitions.
    roots = [scope.split(".") for scope in args.scope]
    scope = []
    bits = {}       # id code -> list of (key, bit index or None)
    names = {}      # (root index, flat name) -> [toggles, time at 1, value, last change]
    timescale_ps = None
    time = 0
    window_ps = 0
    opened = None
    values = {}

    def close(at):
        nonlocal window_ps
        for state in names.values():
            if state[2] == "1":
                state[1] += at - state[3]
            state[3] = at
        window_ps += at - opened

    def change(code, text, counted):
        pad = "0" if text[0] == "1" else text[0]
        for name, index in bits.get(code, ()):
            state = names[name]
            position = 0 if index is None else index
            bit = text[-1 - position] if position < len(text) else pad
            if bit == state[2]:
                continue
            if counted:
                if state[2] == "1":
                    state[1] += time - state[3]
                if {state[2], bit} == {"0", "1"}:
                    state[0] += 1
            state[2] = bit
            state[3] = time

    with open(args.vcd) as handle:
        in_header = True
        block = None
        for line in handle:
            words = line.split()
            if not words:
                continue
            if in_header:
                if words[0] == "$timescale":
                    text = " ".join(words[1:]) if len(words) > 1 else next(handle).strip()
                    match = re.match(r"(\d+)\s*(fs|ps|ns|us|ms|s)", text)
                    scale = {"fs": 1e-3, "ps": 1, "ns": 1e3, "us": 1e6, "ms": 1e9, "s": 1e12}
                    timescale_ps = int(match.group(1)) * scale[match.group(2)]
                elif words[0] == "$scope":
                    scope.append(words[2])
                elif words[0] == "$upscope":
                    scope.pop()
                elif words[0] == "$var":
                    held = [k for k, root in enumerate(roots) if scope[:len(root)] == root]
                    if not held:
                        continue
                    owner = max(held, key=lambda k: len(roots[k]))
                    width, code, name = int(words[2]), words[3], words[4]
                    prefix = ".".join(scope[len(roots[owner]):] + [name])
                    if width == 1 and (len(words) < 7 or not words[5].startswith("[")):
                        entries = [(prefix, None)]
                    else:
                        match = re.match(r"\[(-?\d+):(-?\d+)\]", words[5]) if len(words) > 6 else None
                        msb, lsb = (int(match.group(1)), int(match.group(2))) if match else (width - 1, 0)
                        step = -1 if msb >= lsb else 1
                        entries = [(f"{prefix}[{msb + step * k}]", width - 1 - k) for k in range(width)]
                    for flat, index in entries:
                        if (owner, flat) not in names:
                            names[(owner, flat)] = [0, 0, "x", 0]
                            bits.setdefault(code, []).append(((owner, flat), index))
                elif words[0] == "$enddefinitions":
                    in_header = False
                    if timescale_ps is None:
                        raise SystemExit(f"FAIL {args.vcd}: no timescale")
                    for k, root in enumerate(args.scope):
                        if not any(owner == k for owner, _ in names):
                            raise SystemExit(f"FAIL {args.vcd}: nothing below scope {root}")
                continue

            token = words[0]
            if block:
                if token == "$end":
                    if block == "$dumpoff" and opened is not None:
                        close(time)
                        opened = None
                    elif block in ("$dumpon", "$dumpvars") and opened is None:
                        opened = time
                        for state in names.values():
                            state[3] = time
                    block = None
                elif block != "$dumpoff" and token[0] in "01xzXZ":
                    change(token[1:], token[0].lower(), False)
                elif block != "$dumpoff" and token[0] in "bB":
                    change(words[1], token[1:].lower(), False)
                continue
            if token.startswith("#"):
                time = int(token[1:]) * timescale_ps
            elif token in ("$dumpoff", "$dumpon", "$dumpvars", "$dumpall"):
                block = token
            elif token[0] in "01xzXZ":
                change(token[1:], token[0].lower(), opened is not None)
            elif token[0] in "bB":
                change(words[1], token[1:].lower(), opened is not None)
    if opened is not None:
        close(time)
    if window_ps <= 0:
        raise SystemExit(f"FAIL {args.vcd}: the dump window is empty")

    cycles = window_ps / (args.period_ns * 1000)
    for k, path in enumerate(args.out):
        rows = sorted((flat, state) for (owner, flat), state in names.items() if owner == k)
        with open(path, "w") as out:
            out.write(f"# window {window_ps / 1000:.1f} ns, {cycles:.0f} cycles of {args.period_ns} ns\n")
            for name, (toggles, high_ps, _, _) in rows:
                out.write(f"{name} {toggles / cycles:.6g} {high_ps / window_ps:.4f}\n")
        print(f"{args.vcd}: {len(rows)} bits below {args.scope[k]}, window {window_ps / 1000:.1f} ns ({cycles:.0f} cycles)")


if __name__ == "__main__":
    sys.exit(main())
