#!/usr/bin/env python3
"""Trace the scan chains of a stitched netlist and write their lengths."""

import argparse
import re
import sys
from collections import defaultdict

# cells that pass the chain on, with their input and output pins
PASS_CELLS = [
    (re.compile(r"sg13g2_(buf|dlygate)\w*$"), "A", "X", False),
    (re.compile(r"sg13g2_inv_\w+$"), "A", "Y", True),
]
SCAN_FLOP = re.compile(r"sg13g2_sdf\w+$")
TIE_CELL = re.compile(r"sg13g2_tie(lo|hi)$")

DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s+(\[(\d+):(\d+)\]\s+)?([^;]+);", re.M)
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", re.M)
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);\s*$", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{.*?\}|\\\S+\s|[^()]*?)\s*\)", re.S)


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text.replace(" ", "")


def parse(path):
    text = open(path).read()
    module = re.search(r"^module\s+(\w+)", text, re.M).group(1)
    body = text[text.index(";", text.index("module")) + 1:]
    ports = {}
    for kind, _, msb, lsb, names in DECLARATION.findall(body):
        if kind == "wire":
            continue
        for name in names.split(","):
            name = name.strip()
            if msb:
                for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                    ports[f"{name}[{bit}]"] = kind
            else:
                ports[name] = kind
    aliases = {net_name(left): net_name(right) for left, right in ASSIGN.findall(body)}
    loads = defaultdict(list)
    cells = {}
    for cell, inst, pins in INSTANCE.findall(body):
        if cell in ("module", "assign", "input", "output", "wire"):
            continue
        inst = net_name(inst)
        connections = {}
        for pin, expr in CONNECTION.findall(pins):
            expr = expr.strip()
            if expr.startswith("{"):
                items = [net_name(item) for item in re.findall(r"\\\S+\s|[^,{}\s]+", expr[1:-1])]
                for bit, item in enumerate(reversed(items)):
                    connections[f"{pin}[{bit}]"] = item
            elif expr:
                connections[pin] = net_name(expr)
        cells[inst] = (cell, connections)
        for pin, net in connections.items():
            loads[net].append((inst, pin))
    return module, ports, aliases, loads, cells


def pass_rule(cell):
    for pattern, in_pin, out_pin, inverts in PASS_CELLS:
        if pattern.match(cell):
            return in_pin, out_pin, inverts
    return None


def next_stops(net, netlist, block_cell):
    """Chain elements reached from a net through buffers and inverters."""
    module, ports, aliases, loads, cells = netlist
    stops = []
    frontier = [(net, False)]
    seen = set()
    while frontier:
        current, inverted = frontier.pop()
        if current in seen:
            continue
        seen.add(current)
        names = [current] + [left for left, right in aliases.items() if right == current]
        for name in names:
            if ports.get(name) == "output" and name.startswith("scan_out["):
                stops.append(("port", name, None, inverted))
            for inst, pin in loads.get(name, []):
                cell, connections = cells[inst]
                if SCAN_FLOP.match(cell) and pin == "SCD":
                    stops.append(("flop", inst, connections.get("Q"), inverted))
                elif cell == block_cell and pin.startswith("scan_in["):
                    out_pin = "scan_out" + pin[len("scan_in"):]
                    stops.append(("block", inst, (pin, connections.get(out_pin)), inverted))
                else:
                    rule = pass_rule(cell)
                    if rule and pin == rule[0] and rule[1] in connections:
                        frontier.append((connections[rule[1]], inverted ^ rule[2]))
    return stops


def trace(netlist, in_port, block_cell, block_lengths):
    cells = netlist[4]
    net = in_port
    length = 0
    flops = 0
    inverted = False
    visited = set()
    while True:
        stops = next_stops(net, netlist, block_cell)
        if len(stops) != 1:
            found = ", ".join(f"{kind} {name}" for kind, name, _, _ in stops) or "nothing"
            raise SystemExit(f"FAIL {in_port}: net {net} after {length} flops leads to {found}")
        kind, name, rest, stop_inverted = stops[0]
        inverted ^= stop_inverted
        if kind == "port":
            return name, length, flops, inverted
        if name in visited:
            raise SystemExit(f"FAIL {in_port}: loop at {name}")
        visited.add(name)
        if kind == "flop":
            length += 1
            flops += 1
            net = rest
        else:
            pin, out_net = rest
            bit = int(pin[pin.index("[") + 1:-1])
            if bit not in block_lengths:
                raise SystemExit(f"FAIL {in_port}: no length for {block_cell} chain {bit}")
            block_length, block_inverted = block_lengths[bit]
            length += block_length
            inverted ^= block_inverted
            net = out_net
        if net is None:
            raise SystemExit(f"FAIL {in_port}: {name} has an open output")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--block", help="chain list of a partition that the netlist instantiates")
    parser.add_argument("--block-cell", default="bem_carrier")
    parser.add_argument("--log", help="layout log whose scan_stitch lines must agree")
    parser.add_argument("--out", required=True, help="chain list to write")
    parser.add_argument("--include", help="SystemVerilog include to write for the testbench")
    args = parser.parse_args()

    block_lengths = {}
    if args.block:
        for line in open(args.block):
            in_port, out_port, length, flops, inverted = line.split()
            block_lengths[int(in_port[in_port.index("[") + 1:-1])] = (int(length), inverted == "1")

    netlist = parse(args.netlist)
    module, ports = netlist[0], netlist[1]
    in_ports = sorted((name for name, kind in ports.items() if kind == "input" and name.startswith("scan_in[")),
                      key=lambda name: int(name[8:-1]))
    if not in_ports:
        raise SystemExit(f"FAIL {args.netlist}: no scan_in port")

    chains = []
    for in_port in in_ports:
        out_port, length, flops, inverted = trace(netlist, in_port, args.block_cell, block_lengths)
        if out_port[8:] != in_port[7:]:
            raise SystemExit(f"FAIL {in_port} ends at {out_port}")
        chains.append((in_port, out_port, length, flops, inverted))

    # Spare flops, whose clock a tie cell holds, stand outside the chains.
    tied_nets = {connections.get(pin) for cell, connections in netlist[4].values() if TIE_CELL.match(cell)
                 for pin in ("L_LO", "L_HI")}
    tied_nets.discard(None)
    spare_flops = sum(1 for cell, connections in netlist[4].values()
                      if SCAN_FLOP.match(cell) and connections.get("CLK") in tied_nets)
    all_flops = sum(1 for cell, _ in netlist[4].values() if SCAN_FLOP.match(cell)) - spare_flops
    if all_flops != sum(chain[3] for chain in chains):
        raise SystemExit(f"FAIL {args.netlist}: {all_flops} scan flops, {sum(chain[3] for chain in chains)} on chains")
    if spare_flops:
        print(f"{args.netlist}: {spare_flops} spare flops with a tied clock outside the chains")

    if args.log:
        logged = {}
        for line in open(args.log):
            match = re.match(r"scan_stitch: (\S+) -> (\S+): (\d+) flops", line)
            if match:
                logged[match.group(1)] = int(match.group(3))
        if not logged:
            raise SystemExit(f"FAIL {args.log}: no scan_stitch lines")
        for in_port, _, _, flops, _ in chains:
            if in_port in logged and logged[in_port] != flops:
                raise SystemExit(f"FAIL {in_port}: {flops} flops in the netlist, {logged[in_port]} in {args.log}")

    with open(args.out, "w") as out:
        for in_port, out_port, length, flops, inverted in chains:
            out.write(f"{in_port} {out_port} {length} {flops} {int(inverted)}\n")
    if args.include:
        bits = [int(chain[0][8:-1]) for chain in chains]
        with open(args.include, "w") as out:
            out.write(f"localparam int CHAINS = {len(chains)};\n")
            out.write(f"localparam int CHAIN_BIT [CHAINS] = '{{{', '.join(map(str, bits))}}};\n")
            out.write(f"localparam int CHAIN_LENGTH [CHAINS] = '{{{', '.join(str(c[2]) for c in chains)}}};\n")
            out.write(f"localparam bit CHAIN_INVERTED [CHAINS] = '{{{', '.join(str(int(c[4])) for c in chains)}}};\n")
    for in_port, out_port, length, flops, inverted in chains:
        print(f"{module} {in_port} -> {out_port}: {length} cycles, {flops} own flops{', inverted' if inverted else ''}")


if __name__ == "__main__":
    sys.exit(main())
