#!/usr/bin/env python3
"""Writes the SRAM timing views: the kit's Liberty with its power groups taken out."""

import argparse
import glob
import os
import re
import sys
from pathlib import Path

# Power is counted from the specification's figure for each macro, so the kit's
# placeholder energies and leakage must not reach the power analysis.
POWER_GROUPS = ("internal_power", "leakage_power", "power_lut_template")
POWER_ATTRIBUTES = ("cell_leakage_power",)


def group_end(text, open_brace):
    depth = 0
    position = open_brace
    while position < len(text):
        if text.startswith("/*", position):
            position = text.index("*/", position) + 2
            continue
        character = text[position]
        if character == '"':
            position = text.index('"', position + 1) + 1
            continue
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
            if depth == 0:
                return position
        position += 1
    raise ValueError(f"group at offset {open_brace} is not closed")


def strip_power(text):
    group_start = re.compile(r"^[ \t]*(%s)\s*\([^)]*\)\s*\{" % "|".join(POWER_GROUPS), re.M)
    kept = []
    position = 0
    for match in group_start.finditer(text):
        if match.start() < position:
            continue
        end = group_end(text, match.end() - 1) + 1
        if text.startswith("\n", end):
            end += 1
        kept.append(text[position:match.start()])
        position = end
    kept.append(text[position:])
    text = "".join(kept)

    attribute = re.compile(r"^[ \t]*(%s)\s*:[^;]*;[ \t]*\n" % "|".join(POWER_ATTRIBUTES), re.M)
    return attribute.sub("", text)


def kit_views(name):
    folder = Path(os.path.expandvars("$FLOW_HOME/platforms/asap7/lib/NLDM"))
    found = sorted(glob.glob(str(folder / f"{name}.lib")) + glob.glob(str(folder / f"{name}_*.lib")))
    if not found:
        raise SystemExit(f"no Liberty for {name} in {folder}")
    return [Path(path) for path in found]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder for the views")
    parser.add_argument("macros", nargs="+")
    arguments = parser.parse_args()

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    for name in arguments.macros:
        for source in kit_views(name):
            view = strip_power(source.read_text())
            left = [word for word in POWER_GROUPS + POWER_ATTRIBUTES if re.search(rf"\b{word}\b", view)]
            if left:
                raise SystemExit(f"{source.name}: {', '.join(left)} left in the view")
            (out / source.name).write_text(view)
            print(f"{out / source.name}: {len(source.read_text()) - len(view)} bytes of power data removed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
