#!/usr/bin/env python3
"""Turns output ports of a netlist's top module into plain wires: netlist_port_to_wire.py PORT.. < IN > OUT

eqcheck compares the outputs of both designs, so an output that only the layout drives (the
scan outputs) is taken off the netlist here and off the reference by gatesyn ref --remove-port.
"""

import re
import sys


def main():
    ports = sys.argv[1:]
    text = sys.stdin.read()
    header = re.search(r"^module\s+\S+\s*\((.*?)\);", text, re.M | re.S)
    if not header:
        sys.exit("no module header")
    names = [name.strip() for name in header.group(1).split(",")]
    kept = [name for name in names if name not in ports]
    if len(kept) != len(names) - len(ports):
        sys.exit(f"not all of {ports} are ports of the top")
    text = text[:header.start(1)] + ", ".join(kept) + text[header.end(1):]
    for port in ports:
        text, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?%s\s*;)" % re.escape(port), r"\1wire\2", text, flags=re.M)
        if count != 1:
            sys.exit(f"no output declaration of {port}")
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
