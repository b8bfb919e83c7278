#!/usr/bin/env python3
"""Worst paths of a sign-off run's timing reports, as a reStructuredText table."""
import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("timing_dir", type=pathlib.Path, help="the sign-off run's timing folder")
parser.add_argument("--count", type=int, default=5)
parser.add_argument("--checks", nargs="+", default=["setup:SS", "hold:FF"], help="CHECK:CORNER pairs")
arguments = parser.parse_args()


def paths(report):
    text = report.read_text()
    found = []
    for block in text.split("Startpoint: ")[1:]:
        start = block.split()[0]
        end = re.search(r"Endpoint: (\S+)", block)
        group = re.search(r"Path Group: (\S+(?: delay)?)", block)
        slack = re.search(r"(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)", block)
        if not (end and group and slack):
            sys.exit(f"worst paths: a path in {report} could not be read")
        found.append((float(slack.group(1)) * 1000, group.group(1), start, end.group(1)))
    return sorted(found)


rows = []
for mode_dir in sorted(p for p in arguments.timing_dir.iterdir() if p.is_dir()):
    for pair in arguments.checks:
        check, corner = pair.split(":")
        report = mode_dir / corner / f"{check}.rpt"
        if not report.is_file():
            sys.exit(f"worst paths: no report {report}")
        listed = paths(report)
        if not listed:
            sys.exit(f"worst paths: no path in {report}")
        for slack, group, start, end in listed[:arguments.count]:
            rows.append((mode_dir.name, f"{check} {corner}", f"{slack:+.1f}", group, start, end))

headers = ("mode", "check", "slack (ps)", "group", "startpoint", "endpoint")
print(".. list-table::\n   :header-rows: 1\n")
for index, row in enumerate([headers] + rows):
    for column, cell in enumerate(row):
        prefix = "   * - " if column == 0 else "     - "
        print(prefix + (f"``{cell}``" if index and column >= 4 else cell))
