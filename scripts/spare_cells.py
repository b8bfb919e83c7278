#!/usr/bin/env python3
"""Lists the spare cells of a layout, group by group, for a metal-only ECO.

A spare group is the tie cell spare_CC_R_tie and the cells spare_CC_R_NN beside it. The list
gives each cell's master, place and orientation, and whether it is still free: every input on
the group's tie net and no output wired (a tie-high among the spares has no input). The script fails if a group has no tie cell, or if the
layout holds fewer free cells than --expect.
"""
import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file", help="routed or placed DEF")
parser.add_argument("--out", help="tab-separated list, one cell a line")
parser.add_argument("--expect", type=int, default=0, help="free spare cells that must be there")
arguments = parser.parse_args()

text = open(arguments.def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))


def section(name):
    found = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.M | re.S)
    if not found:
        sys.exit(f"spare_cells: FAIL, no {name} section in {arguments.def_file}")
    return found.group(1)


SPARE = re.compile(r"spare_(\d+)_(\d+)_(tie|\d+)$")
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}
cells = {}
for entry in section("COMPONENTS").split(";"):
    found = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
    if not found or not SPARE.match(found.group(1)):
        continue
    name, master, rest = found.groups()
    place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
    if not place:
        sys.exit(f"spare_cells: FAIL, {name} is not placed")
    x, y, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
    cells[name] = {"master": master, "x": x / units, "y": y / units, "orient": orientation, "pins": []}

for entry in section("NETS").split(";"):
    found = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
    if not found:
        continue
    net, body = found.groups()
    for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body):
        if instance in cells:
            cells[instance]["pins"].append((pin, net))

groups = collections.defaultdict(list)
for name in sorted(cells):
    column, row, tail = SPARE.match(name).groups()
    groups[(int(column), int(row))].append(name)

lines = ["group\tcell\tmaster\tx_um\ty_um\torient\tstate"]
free = 0
for key in sorted(groups):
    group = "spare_%02d_%d" % key
    tie = f"{group}_tie"
    if tie not in cells:
        sys.exit(f"spare_cells: FAIL, group {group} has no tie cell")
    tie_net = dict(cells[tie]["pins"]).get("L")
    for name in groups[key]:
        if name == tie:
            continue
        cell = cells[name]
        wired = [pin for pin, net in cell["pins"] if pin in OUTPUT_PINS or net != tie_net]
        # a tie-high has no inputs, so it is free while its output is unwired
        tie_high = cell["master"].startswith("TIEHI")
        state = "free" if not wired and (cell["pins"] or tie_high) else "used: " + ",".join(wired or ["no pins"])
        free += state == "free"
        lines.append(f"{group}\t{name}\t{cell['master']}\t{cell['x']:.3f}\t{cell['y']:.3f}\t{cell['orient']}\t{state}")

report = "\n".join(lines) + "\n"
if arguments.out:
    open(arguments.out, "w").write(report)
else:
    sys.stdout.write(report)

masters = collections.Counter(cells[name]["master"] for name in cells if not name.endswith("_tie"))
print(f"spare_cells: {len(groups)} groups, {sum(masters.values())} cells, {sum(masters.values()) - free} used, "
      f"{free} free", file=sys.stderr)
for master, count in sorted(masters.items()):
    print(f"spare_cells:   {master} {count}", file=sys.stderr)
if free < arguments.expect:
    sys.exit(f"spare_cells: FAIL, {free} free spare cells, at least {arguments.expect} expected")
