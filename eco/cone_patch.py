#!/usr/bin/env python3
"""Finds the logic that a functional ECO adds, from the patched RTL's netlist.

The registers that the patched netlist has and the released one lacks are new. A register whose
data cone reaches a new register's output has changed. Each cone is taken back to register
outputs, ports, macro pins and tie cells, and written as a Tcl patch that the ECO script builds
into the released database. Register names match between the two netlists; gate and net names
do not. Equivalence proves the result, so a changed register missed here fails there.
"""

import argparse
import re
import sys
from collections import defaultdict

CELL = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)\s*\)")
REGISTER_SUFFIX = re.compile(r"\$_\w+_$")


def read_directions(liberty):
    """Output pins of each library cell."""
    outputs = defaultdict(set)
    inputs = defaultdict(set)
    cell = pin = None
    for line in open(liberty):
        match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
        if match:
            cell = match.group(1)
            continue
        match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
        if match and cell and pin:
            (outputs if match.group(1) == "output" else inputs)[cell].add(pin)
    return outputs, inputs


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(";") + 1:]
    cells = {}
    for master, name, pins in CELL.findall(body):
        if master in ("input", "output", "wire", "module", "inout"):
            continue
        connections = {}
        for pin, net in PIN.findall(pins + " "):
            if net.startswith("{"):
                bits = [clean(bit) for bit in re.findall(r"\\\S+\s|[^,{}\s]+", net[1:-1] + " ")]
                for index, bit in enumerate(reversed(bits)):
                    if "'" not in bit:
                        connections[f"{pin}[{index}]"] = bit
            else:
                connections[pin] = clean(net)
        cells[clean(name)] = (master, connections)
    ports = set()
    for match in re.finditer(r"^\s*input\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", text, re.M):
        high, low, port = match.groups()
        if high is None:
            ports.add(port)
        else:
            ports.update(f"{port}[{bit}]" for bit in range(int(low), int(high) + 1))
    return cells, ports


def signatures(cells, ports, outputs, is_register, named):
    """A structural signature of each net, buffers looked through, with registers, ports,
    named cells and other instances as its leaves. Equal signatures in two netlists mean
    the same function of the same leaves."""
    driver = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if master in outputs and pin in outputs[master]:
                driver[net] = (name, pin)
            elif master not in outputs:
                driver.setdefault(net, (name, pin))
    table = {}

    def leaf(net):
        if net in ports:
            return ("port", net)
        if net not in driver:
            return ("undriven", net)
        name, pin = driver[net]
        master = cells[name][0]
        if master not in outputs or is_register(master) or name in named:
            return ("pin", REGISTER_SUFFIX.sub("", name), pin)
        if master.startswith("sg13g2_tie"):
            return ("tie", master)
        return None

    for start in list(driver) + list(ports):
        stack = [start]
        while stack:
            net = stack[-1]
            if net in table:
                stack.pop()
                continue
            value = leaf(net)
            if value is not None:
                table[net] = hash(value)
                stack.pop()
                continue
            name, pin = driver[net]
            master, pins = cells[name]
            inputs = sorted((input_pin, other) for input_pin, other in pins.items() if input_pin not in outputs[master])
            waiting = [other for _, other in inputs if other not in table]
            if waiting:
                stack.extend(waiting)
                continue
            if master.startswith("sg13g2_buf_"):
                table[net] = table[inputs[0][1]]
            else:
                table[net] = hash((master.rsplit("_", 1)[0], pin, tuple((input_pin, table[other]) for input_pin, other in inputs)))
            stack.pop()
    return table


def tcl_list(items):
    return "{" + " ".join(items) + "}"


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patched", required=True, help="netlist of the patched RTL")
    parser.add_argument("--released", required=True, help="netlist of the released RTL")
    parser.add_argument("--layout", required=True, help="released layout's netlist, for the nets it kept")
    parser.add_argument("--liberty", required=True, help="the cell library, for pin directions")
    parser.add_argument("--rectify", help="netlist of a hand-written patch for some changed registers")
    parser.add_argument("--rectify-map", help="what each of its ports reads or drives in the released top")
    parser.add_argument("--out", required=True, help="Tcl patch")
    parser.add_argument("--summary", required=True, help="counts for the ECO's plan")
    args = parser.parse_args()

    outputs, _ = read_directions(args.liberty)
    patched, patched_ports = read_netlist(args.patched)
    released, _ = read_netlist(args.released)

    def is_register(master):
        return master in outputs and "Q" in outputs[master] and master.startswith("sg13g2_") and "dfr" in master

    def is_logic(master):
        return master in outputs and not is_register(master) and not master.startswith(("sg13g2_tie", "sg13g2_slgcp", "sg13g2_lgcp"))

    driver = {}
    block_pins = {}
    for name, (master, pins) in patched.items():
        for pin, net in pins.items():
            if master in outputs and pin in outputs[master]:
                driver[net] = (name, pin)
            elif master not in outputs:
                block_pins.setdefault(net, (name, pin))

    # Cells that the RTL instantiates by name (bypass multiplexers, clock gates) keep it in
    # both netlists and in the layout, so a cone stops at them.
    instantiated = {name for name in patched if name in released and not re.fullmatch(r"_\d+_", name)
                    and "$" not in name and is_logic(patched[name][0])}

    # A net whose logic is the released netlist's, under the same name in the released layout,
    # is read there, so that only logic that changed is added.
    patched_signature = signatures(patched, patched_ports, outputs, is_register, instantiated)
    released_signature = signatures(released, read_netlist(args.released)[1], outputs, is_register, instantiated)
    layout_nets = set(clean(name) for name in re.findall(r"^\s*wire\s+(?:\[[^]]*\]\s*)?(\\\S+|\w+)", open(args.layout).read(), re.M))
    released_by_signature = {}
    for net, value in released_signature.items():
        if net in layout_nets and not re.fullmatch(r"\d+'.*", net):
            released_by_signature.setdefault(value, net)

    registers = {name for name, (master, _) in patched.items() if is_register(master)}
    released_registers = {name for name, (master, _) in released.items() if is_register(master)}
    if not released_registers & registers:
        sys.exit("cone_patch: no register name is common to both netlists")
    new = sorted(registers - released_registers)
    lost = sorted(released_registers - registers)
    if lost:
        sys.exit(f"cone_patch: the patched netlist lacks released registers: {' '.join(lost[:10])}")

    def cone(net, cells, leaves):
        stack = [net]
        while stack:
            net = stack.pop()
            if net in leaves or net in cells_by_output:
                continue
            if net in patched_ports:
                leaves[net] = ("port", net, "")
                continue
            if net not in driver and net in block_pins:
                leaves[net] = ("pin",) + block_pins[net]
                continue
            if net not in driver:
                sys.exit(f"cone_patch: net {net} has no driver")
            name, pin = driver[net]
            master, pins = patched[name]
            shared = released_by_signature.get(patched_signature.get(net))
            if shared is not None and is_logic(master) and name not in instantiated:
                leaves[net] = ("net", shared, "")
            elif name in instantiated:
                leaves[net] = ("pin", name, pin)
            elif is_logic(master):
                cells.add(name)
                cells_by_output[net] = name
                stack.extend(other for input_pin, other in pins.items() if input_pin not in outputs[master])
            elif master.startswith("sg13g2_tie"):
                leaves[net] = ("tie", master, pin)
            else:
                leaves[net] = ("pin", name, pin)

    # registers whose data cone reaches a new register
    cells_by_output = {}
    data_pins = ("D",)
    reach = {}
    for name in sorted(registers):
        master, pins = patched[name]
        cells, leaves = set(), {}
        cells_by_output = {}
        for pin in data_pins:
            cone(pins[pin], cells, leaves)
        reach[name] = (cells, leaves)
    changed = sorted(name for name in registers - set(new)
                     if any(kind == "pin" and ref in new for kind, ref, _ in reach[name][1].values()))

    # Registers that the hand-written patch drives take its output in place of their cone.
    rectified = {}
    rectify_cells = {}
    if args.rectify:
        patch_cells, patch_ports = read_netlist(args.rectify)
        connections = {}
        for line in open(args.rectify_map):
            fields = line.split()
            if fields and not fields[0].startswith("#"):
                port, kind, ref, pin = fields
                connections[port] = (kind, ref, pin)
        used = {net for _, pins in patch_cells.values() for net in pins.values()}
        for port in patch_ports & used:
            if port not in connections:
                sys.exit(f"cone_patch: input {port} of the patch is not mapped")
        for name, (master, pins) in patch_cells.items():
            rectify_cells["readback." + name] = (master, {pin: "readback." + net for pin, net in pins.items()})
        for port, (kind, ref, pin) in connections.items():
            if kind == "register":
                if ref not in changed:
                    sys.exit(f"cone_patch: {ref} is not a changed register")
                rectified[ref] = "readback." + port
            elif kind in ("pin", "data"):
                if kind == "pin" and ref not in patched:
                    sys.exit(f"cone_patch: no {ref} in the patched netlist")
        patch_leaves = {"readback." + port: (kind, ref, pin) for port, (kind, ref, pin) in connections.items()
                        if kind != "register"}
        if not rectified:
            sys.exit("cone_patch: the patch drives no register")

    cells, leaves = set(), {}
    for name in new + changed:
        if name in rectified:
            continue
        cells |= reach[name][0]
        leaves.update(reach[name][1])
    if rectified:
        leaves.update(patch_leaves)

    # nets each new register shares with released registers, by pin
    net_users = defaultdict(list)
    for name in sorted(registers - set(new)):
        for pin, net in patched[name][1].items():
            net_users[(pin, net)].append(name)

    with open(args.out, "w") as out:
        out.write(f"# generated by eco/cone_patch.py from {args.patched} and {args.released}\n")
        out.write("set eco(new_registers) {\n")
        for name in new:
            master, pins = patched[name]
            siblings = {pin: net_users[(pin, net)] for pin, net in pins.items() if pin in ("CLK", "RESET_B")}
            for pin in ("CLK", "RESET_B"):
                if pin in pins and not siblings[pin]:
                    sys.exit(f"cone_patch: no released register shares {name}/{pin}")
            out.write("  " + tcl_list([tcl_word(name), master, tcl_word(pins["D"]), pins["Q"] and tcl_word(pins["Q"]),
                                        tcl_list(tcl_word(s) for s in siblings.get("CLK", [])),
                                        tcl_list(tcl_word(s) for s in siblings.get("RESET_B", []))]) + "\n")
        out.write("}\n")
        out.write("set eco(changed_registers) {\n")
        for name in changed:
            data = rectified.get(name, patched[name][1]["D"])
            out.write("  " + tcl_list([tcl_word(name), tcl_word(data)]) + "\n")
        out.write("}\n")
        out.write("set eco(cells) {\n")
        every = dict((name, patched[name]) for name in cells)
        every.update(rectify_cells)
        for name in sorted(every):
            master, pins = every[name]
            flat = []
            for pin, net in sorted(pins.items()):
                flat += [pin, tcl_word(net)]
            out.write("  " + tcl_list([tcl_word(name), master, tcl_list(flat)]) + "\n")
        out.write("}\n")
        out.write("set eco(leaves) {\n")
        for net, (kind, ref, pin) in sorted(leaves.items()):
            out.write("  " + tcl_list([tcl_word(net), kind, tcl_word(ref), pin or "{}"]) + "\n")
        out.write("}\n")

    masters = defaultdict(int)
    for name in cells:
        masters[patched[name][0]] += 1
    for master, _ in rectify_cells.values():
        masters[master] += 1
    with open(args.summary, "w") as out:
        out.write(f"new_registers {len(new)}\n")
        out.write(f"changed_registers {len(changed)}\n")
        out.write(f"cone_cells {len(cells)}\n")
        out.write(f"patch_cells {len(rectify_cells)}\n")
        for name in sorted(rectified):
            out.write(f"patched {name}\n")
        out.write(f"leaf_nets {len(leaves)}\n")
        for name in new:
            out.write(f"new {name}\n")
        for name in changed:
            out.write(f"changed {name}\n")
        for master, count in sorted(masters.items()):
            out.write(f"master {master} {count}\n")
    print(open(args.summary).read(), end="")


if __name__ == "__main__":
    main()
