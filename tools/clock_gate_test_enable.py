#!/usr/bin/env python3
"""Joins the test enable of the clock gates that gatesyn infers to the scan_en port.

gatesyn ties the SE pin of an inferred ICG low, which would stop the clocks of its registers
during scan shift. Such a gate replaces a register's enable, so it must open in shift alone:
joined to test_mode as well, its registers would load every cycle of a capture in test mode,
which the RTL never does. The RTL's own gates at the SRAMs (instances u_clock_gate.u_icg) keep
their SE from scan_en or test_mode. The tie cell goes if nothing else reads it.
"""

import re
import sys

GATE = re.compile(r"^(\s*)(ICGx\w+)\s+(\S+)\s*\((.*?)\);", re.M | re.S)
TIE = re.compile(r"^\s*TIELO\w*\s+(\S+)\s*\(\s*\.L\(([^)]+)\)\s*\);\n", re.M)


def pin(connections, name):
    found = re.search(r"\.%s\(([^)]*)\)" % name, connections)
    return found.group(1).strip() if found else None


def main():
    text = sys.stdin.read()

    gates = [(match.group(3), pin(match.group(4), "SE")) for match in GATE.finditer(text)]
    own = {net for name, net in gates if name.rstrip().endswith("u_clock_gate.u_icg")}
    if len(own) != 1:
        sys.exit(f"expected one test enable net at the RTL's clock gates, found {sorted(own)}")
    test_enable = own.pop()
    if not re.search(r"^\s*input\s+scan_en\s*;", text, re.M):
        sys.exit("the netlist has no scan_en input")

    ties = {net: name for name, net in TIE.findall(text)}
    tied = {net for name, net in gates if net in ties}
    joined = 0

    def rewire(match):
        nonlocal joined
        connections = match.group(4)
        if pin(connections, "SE") in tied:
            connections = re.sub(r"\.SE\([^)]*\)", ".SE(scan_en)", connections)
            joined += 1
        return f"{match.group(1)}{match.group(2)} {match.group(3)} ({connections});"

    text = GATE.sub(rewire, text)

    for net in tied:
        if len(re.findall(r"\(%s\)" % re.escape(net), text)) == 1:
            text = re.sub(r"^\s*TIELO\w*\s+%s\s*\(\s*\.L\(%s\)\s*\);\n" % (re.escape(ties[net]), re.escape(net)), "", text, flags=re.M)
            text = re.sub(r"^\s*wire %s;\n" % re.escape(net), "", text, flags=re.M)

    untied = [name for name, net in gates if net != test_enable and net not in tied]
    if joined + len([net for name, net in gates if net == test_enable]) != len(gates):
        sys.exit("some clock gates were neither joined nor the RTL's own")
    if untied:
        sys.exit(f"clock gates with another test enable: {untied[:5]}")
    sys.stdout.write(text)
    print(f"{joined} inferred clock gates joined to scan_en", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
