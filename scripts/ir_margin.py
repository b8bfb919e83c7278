#!/usr/bin/env python3
"""Static IR drop scaled to 1.25 times the workload power, from the sign-off report."""
import argparse
import json
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("report", type=pathlib.Path)
parser.add_argument("--scale", type=float, default=1.25)
parser.add_argument("--limit-pct", type=float, default=3.0)
arguments = parser.parse_args()


def fail(text):
    print(f"ir_margin: FAIL, {text}")
    sys.exit(1)


try:
    report = json.loads(arguments.report.read_text())
except (OSError, ValueError) as error:
    fail(f"no readable report {arguments.report} ({error})")

# The drop is linear in the current, so each rail's figure scales with the power.
worst = report.get("figures", {}).get("ir_drop_pct")
if not isinstance(worst, (int, float)):
    fail(f"no ir_drop_pct in {arguments.report}")
rails = {}
for check in report.get("checks", {}).values():
    for item in check.get("items", []):
        found = re.fullmatch(r"drop/(\S+)", item.get("name", ""))
        value = re.match(r"\s*([0-9.eE+-]+)\s*%", item.get("text", ""))
        if found and value:
            rails[found.group(1)] = float(value.group(1))
if not rails:
    rails = {"worst rail": worst}

scaled = {rail: arguments.scale * value for rail, value in rails.items()}
figure = ", ".join(f"{rail} {value:.3f}% x {arguments.scale:g} = {scaled[rail]:.3f}%"
                   for rail, value in sorted(rails.items()))
if max(scaled.values()) > arguments.limit_pct or arguments.scale * worst > arguments.limit_pct:
    fail(f"{figure} (at most {arguments.limit_pct:g}%)")
print(f"ir_margin: PASS, {figure} (at most {arguments.limit_pct:g}%)")
