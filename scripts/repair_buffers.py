#!/usr/bin/env python3
"""Repair buffers of a routed layout by the net that they buffer and the setup path through them.

The input is the table of flow/repair_buffers.tcl, one buffer a line. A tree is the net above
the first repair buffer with all the repair buffers below it. A buffer on a path with more than
--slack ps of setup slack at the slow corner is counted as one for load, slew or length; the
others as setup repair, by the class of their worst path (scripts/path_classes.py).
"""
import argparse
import collections
import pathlib
import re
import sys

from cell_areas import RULES, classify, read_sizes
from hold_buffers import unit_of
from path_classes import classify as path_class

HEADER = ["buffer", "master", "root", "root_net", "tree_buffers", "loads", "span_um", "slack_ps", "start", "end"]


def fail(message):
    sys.exit(f"repair buffers: FAIL, {message}")


def root_kind(root):
    if root.startswith("port:"):
        return "input port"
    instance, pin = root.rsplit("/", 1)
    if pin in ("QN", "Q"):
        return "register output"
    if instance.endswith(".u_macro"):
        return "macro read data"
    if instance.startswith("scan_"):
        return "scan cells"
    return "logic"


def bucket(value, limits, unit):
    for limit in limits:
        if value <= limit:
            return f"up to {limit} {unit}"
    return f"over {limits[-1]} {unit}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table", type=pathlib.Path)
    parser.add_argument("--lef", action="append", required=True, help="LEF with cell sizes, once a file")
    parser.add_argument("--slack", type=float, default=100.0, help="setup slack (ps) above which a buffer is no setup repair")
    parser.add_argument("--title", default="")
    arguments = parser.parse_args()

    sizes, _ = read_sizes(arguments.lef)
    if not arguments.table.is_file():
        fail(f"{arguments.table} is missing")
    lines = arguments.table.read_text().splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        fail(f"{arguments.table} has no header")

    rows = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(HEADER):
            fail(f"line {number} of {arguments.table} could not be read")
        row = dict(zip(HEADER, fields))
        if row["master"] not in sizes:
            fail(f"no size for {row['master']}")
        found = classify(row["buffer"], row["master"])
        if found is None or found[0] != "repair buffers":
            fail(f"{row['buffer']} ({row['master']}) is no repair buffer by the rules of cell_areas.py")
        width, height = sizes[row["master"]]
        row["area"] = width * height
        row["kind"] = found[1]
        row["loads"] = int(row["loads"])
        row["span"] = float(row["span_um"])
        row["slack"] = None if row["slack_ps"] == "-" else float(row["slack_ps"])
        if row["slack"] is None:
            row["reason"] = "no timed path"
        elif row["slack"] > arguments.slack:
            row["reason"] = "load, slew or length"
        else:
            row["reason"] = "setup: " + (path_class(row["start"], row["end"]) or "other paths")
        row["root kind"] = root_kind(row["root"])
        # The logic has flat names, so the unit is that of the path's end, or of a named driver.
        if row["end"] != "-":
            row["unit"] = unit_of(row["end"])
        elif row["root kind"] in ("register output", "macro read data"):
            row["unit"] = unit_of(row["root"])
        else:
            row["unit"] = "untimed"
        rows.append(row)

    out = []
    if arguments.title:
        out += [arguments.title, ""]
    trees = {row["root_net"] for row in rows}
    out.append(f"{len(rows):,} repair buffers ({sum(row['area'] for row in rows):,.1f} um2) on {len(trees):,} nets. "
               f"A buffer whose worst setup path has more than {arguments.slack:g} ps of slack at the slow corner "
               f"is counted as one for load, slew or length.")

    def table(key, title, order=None):
        count = collections.Counter()
        area = collections.Counter()
        nets = collections.defaultdict(set)
        for row in rows:
            count[row[key]] += 1
            area[row[key]] += row["area"]
            nets[row[key]].add(row["root_net"])
        names = order or sorted(count, key=lambda name: -area[name])
        out.extend(["", f"| {title} | buffers | area (um2) | nets |", "| --- | ---: | ---: | ---: |"])
        for name in names:
            if count[name]:
                out.append(f"| {name} | {count[name]:,} | {area[name]:.1f} | {len(nets[name]):,} |")

    table("kind", "kind", list(dict.fromkeys(rule[1] for rule in RULES if rule[0] == "repair buffers")))
    table("reason", "reason")
    table("root kind", "driver of the net")
    table("unit", "unit at the end of the worst path")
    for row in rows:
        row["fanout"] = bucket(row["loads"], [1, 4, 16, 64], "loads")
        row["length"] = bucket(row["span"], [10, 30, 100], "um")
    table("fanout", "loads of the net", [bucket(limit, [1, 4, 16, 64], "loads") for limit in (1, 4, 16, 64, 65)])
    table("length", "span of the net", [bucket(limit, [10, 30, 100], "um") for limit in (10, 30, 100, 101)])

    masters = collections.Counter(re.sub(r"_ASAP7_75t_\w+$", "", row["master"]) for row in rows)
    out.extend(["", "Masters: " + ", ".join(f"{name} {count:,}" for name, count in masters.most_common()) + "."])
    print("\n".join(out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
