#!/usr/bin/env python3
"""Setup paths of a placed or routed design by class: worst slack and the endpoints below 0 and
below -50 ps in each unit and kind of path.

The input is the table that flow/path_classes.tcl writes (slack in ps, start point, end point,
one line per endpoint). Each endpoint goes to the first class whose rule matches its start and
end points; an endpoint that no rule takes fails the script, so that a new unit or name is never
left out of the table silently.
"""
import argparse
import collections
import pathlib
import re
import sys

# (class, rule on start and end). Names are the flat netlist's: unit instances joined by dots,
# register names with their bit, and the macro pins after a slash.
MACRO = r"\.u_macro/"
CLASSES = [
    ("macro read data", lambda s, e: re.search(MACRO, s)),
    ("macro inputs", lambda s, e: re.search(MACRO, e)),
    ("MBIST and the fail map", lambda s, e: re.search(r"^u_mbist\.|\.mbist_", s) or re.search(r"^u_mbist\.|\.mbist_", e)),
    ("scan ports", lambda s, e: s.startswith("scan_in") or e.startswith("scan_out")),
    ("hit ports and ingest", lambda s, e: re.match(r"hit_|g_plane\[", s) or re.match(r"hit_|g_plane\[", e)),
    ("readout and sp_ready", lambda s, e: re.match(r"u_readout\.|sp_", e) or re.match(r"u_readout\.|sp_ready", s)),
    ("bank merge and forward loop", lambda s, e: re.search(r"u_bank\.merged_word", e)),
    ("crossbar and bank queues", lambda s, e: re.match(r"u_crossbar\.|g_bank\[", e)),
    ("lane entry select", lambda s, e: re.match(r"u_scheduler\.g_lane\[\d+\]\.u_lane\.select_", e)),
    ("lane arithmetic", lambda s, e: re.match(r"u_scheduler\.g_lane\[", s) and re.match(r"u_scheduler\.g_lane\[", e)),
    ("scheduler", lambda s, e: re.match(r"u_scheduler\.", e)),
    ("register port crossing", lambda s, e: re.match(r"u_register_(file|port)\.|reg_", e) or re.match(r"reg_", s)),
    ("sequencer", lambda s, e: re.match(r"u_sequencer\.", e) or re.match(r"u_sequencer\.", s)),
    ("resets", lambda s, e: re.match(r"u_(core|reg)_reset\.", e)),
    ("clock gates", lambda s, e: re.match(r"clockgate", e)),
]


def read(table):
    rows = []
    lines = table.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["slack_ps", "start", "end"]:
        sys.exit(f"path classes: {table} has no header")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 3:
            sys.exit(f"path classes: line {number} of {table} could not be read")
        try:
            slack = float(fields[0])
        except ValueError:
            sys.exit(f"path classes: line {number} of {table} has no slack")
        rows.append((slack, fields[1], fields[2]))
    return rows


def classify(start, end):
    for name, rule in CLASSES:
        if rule(start, end):
            return name
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table", type=pathlib.Path)
    parser.add_argument("--title", default="", help="a line above the table")
    parser.add_argument("--detail", type=int, default=0, help="also list the N worst register pairs")
    arguments = parser.parse_args()

    rows = read(arguments.table)
    summary = collections.OrderedDict((name, [None, 0, 0, 0]) for name, _ in CLASSES)
    pairs = collections.defaultdict(lambda: [None, 0])
    unclassified = []
    for slack, start, end in rows:
        name = classify(start, end)
        if name is None:
            unclassified.append((slack, start, end))
            continue
        entry = summary[name]
        entry[0] = slack if entry[0] is None else min(entry[0], slack)
        entry[1] += 1
        entry[2] += slack < 0
        entry[3] += slack < -50
        key = tuple(re.sub(r"\$.*", "", re.sub(r"\[\d+\]", "[]", point.split("/")[0])) for point in (start, end))
        pair = pairs[(name,) + key]
        pair[0] = slack if pair[0] is None else min(pair[0], slack)
        pair[1] += 1
    if unclassified:
        for slack, start, end in unclassified[:10]:
            print(f"path classes: no class for {start} -> {end} ({slack:+.1f} ps)", file=sys.stderr)
        sys.exit(f"path classes: {len(unclassified)} endpoints fit no class")

    if arguments.title:
        print(arguments.title)
        print()
    print("| class | worst slack (ps) | endpoints listed | below 0 | below -50 ps |")
    print("| --- | --- | --- | --- | --- |")
    for name, (worst, listed, below, far) in summary.items():
        shown = "none listed" if worst is None else f"{worst:+.1f}"
        print(f"| {name} | {shown} | {listed} | {below} | {far} |")
    print(f"| all | {min(r[0] for r in rows):+.1f} | {len(rows)} | {sum(r[0] < 0 for r in rows)} | "
          f"{sum(r[0] < -50 for r in rows)} |" if rows else "| all | none listed | 0 | 0 | 0 |")
    if arguments.detail:
        print()
        print("| class | start registers | end registers | worst slack (ps) | endpoints |")
        print("| --- | --- | --- | --- | --- |")
        for (name, start, end), (worst, count) in sorted(pairs.items(), key=lambda item: item[1][0])[:arguments.detail]:
            print(f"| {name} | {start} | {end} | {worst:+.1f} | {count} |")


if __name__ == "__main__":
    main()
