#!/usr/bin/env python3
"""Copy a flat netlist with some output ports turned into plain wires, for eqcheck."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True, help="output port to take off (repeatable)")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("copy", type=Path)
    args = parser.parse_args()

    text = args.netlist.read_text()
    header = re.search(rf"\bmodule\s+{re.escape(args.top)}\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"remove_ports: no module {args.top} in {args.netlist}")
    end = text.find("endmodule", header.end())
    body = text[header.end():end]

    ports = [name.strip() for name in header.group(1).split(",")]
    for port in args.port:
        if port not in ports:
            sys.exit(f"remove_ports: {args.top} has no port {port}")
        ports.remove(port)
        declaration = re.compile(rf"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?{re.escape(port)}\s*;)", re.M)
        body, count = declaration.subn(r"\1wire\2", body)
        if count != 1:
            sys.exit(f"remove_ports: cannot find the declaration of output {port}")

    new_header = f"module {args.top}({', '.join(ports)});"
    args.copy.write_text(text[:header.start()] + new_header + body + text[end:])


if __name__ == "__main__":
    main()
