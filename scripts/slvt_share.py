#!/usr/bin/env python3
"""Share of SLVT cells in a netlist or DEF, by count."""
import argparse
import collections
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("design", type=pathlib.Path, help="netlist (.v) or placed design (.def)")
parser.add_argument("--limit-pct", type=float, default=32.0)
arguments = parser.parse_args()


def fail(text):
    print(f"slvt_share: FAIL, {text}")
    sys.exit(1)


if not arguments.design.is_file():
    fail(f"no design {arguments.design}")

# Masters of every instance
text = arguments.design.read_text()
if arguments.design.suffix == ".def":
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        fail(f"no COMPONENTS in {arguments.design}")
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M)
else:
    masters = re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+\S", text, re.M)

# Physical-only cells (fill, tap, decap) have no threshold flavour that matters here, and
# macros have none at all.
flavours = collections.Counter()
for master in masters:
    found = re.fullmatch(r"(\w+)_ASAP7_75t_(R|L|SL)", master)
    if not found or found.group(1).startswith(("FILLER", "TAPCELL", "DECAP")):
        continue
    flavours[found.group(2)] += 1

cells = sum(flavours.values())
if cells == 0:
    fail(f"no standard cells found in {arguments.design}")
share = 100.0 * flavours["SL"] / cells
counts = ", ".join(f"{name} {flavours[name]}" for name in sorted(flavours))
figure = (f"SLVT {share:.2f}% of {cells} cells ({counts}; fill, tap and decap cells excluded), "
          f"at most {arguments.limit_pct:g}%")
if share > arguments.limit_pct:
    fail(figure)
print(f"slvt_share: PASS, {figure}")
