#!/usr/bin/env python3
"""Holds each built SRAM view to the kit's Liberty: every timing table, template, unit and pin figure equal."""

import argparse
import os
import re
import sys
from pathlib import Path

TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\\n|[{}();:,]|[^\s{}();:,"]+', re.S)

# What the timer reads besides the tables themselves
UNITS = ("time_unit", "capacitive_load_unit", "voltage_unit", "pulling_resistance_unit")
PIN_FIGURES = ("direction", "capacitance", "max_capacitance", "max_transition", "min_period", "clock", "bus_type")


def tokens(text):
    for match in TOKEN.finditer(text):
        word = match.group(0)
        if word.startswith("/*") or word == "\\\n":
            continue
        yield word


def parse(text):
    """Nested groups as [kind, arguments, attributes, children]; attributes as (name, value) pairs."""
    root = ["file", (), [], []]
    stack = [root]
    words = list(tokens(text))
    index = 0
    while index < len(words):
        word = words[index]
        if word == "}":
            stack.pop()
            index += 1
            continue
        if word == ";":
            index += 1
            continue
        name = word
        following = words[index + 1] if index + 1 < len(words) else ""
        if following == ":":
            end = words.index(";", index)
            stack[-1][2].append((name, " ".join(words[index + 2:end]).strip('"')))
            index = end + 1
        elif following == "(":
            close = words.index(")", index)
            arguments = tuple(word.strip('"') for word in words[index + 2:close] if word != ",")
            after = words[close + 1] if close + 1 < len(words) else ""
            if after == "{":
                group = [name, arguments, [], []]
                stack[-1][3].append(group)
                stack.append(group)
                index = close + 2
            else:
                stack[-1][2].append((name, arguments))
                index = close + 1
        else:
            raise ValueError(f"unexpected word {word!r}")
    return root


def numbers(arguments):
    return tuple(tuple(float(value) for value in argument.split(",")) for argument in arguments)


def facts(group, path=()):
    """Every timing figure under group, keyed by its place in the library."""
    kind, arguments, attributes, children = group
    if kind == "timing":
        arguments = tuple(value for name, value in attributes if name in ("related_pin", "timing_type", "when"))
    here = path + ((kind, arguments),)
    found = {}
    for name, value in attributes:
        if kind == "library" and name in UNITS:
            found[here + (name,)] = value
        if kind in ("pin", "bus") and name in PIN_FIGURES:
            found[here + (name,)] = value
        if kind in ("timing", "memory_read", "memory_write") or kind.endswith("_template") and kind != "power_lut_template":
            found[here + (name,)] = numbers(value) if name in ("index_1", "index_2", "index_3") else value
    for child in children:
        child_kind = child[0]
        if child_kind in ("internal_power", "leakage_power", "power_lut_template"):
            continue
        if kind == "timing":
            table = {name: value for name, value in child[2]}
            key = here + ((child_kind, child[1]),)
            found[key] = {name: numbers(value) for name, value in table.items()}
            continue
        found.update(facts(child, here))
    return found


def compare(kit_path, view_path):
    kit = facts(parse(Path(kit_path).read_text()))
    view = facts(parse(Path(view_path).read_text()))
    tables = sum(1 for key in kit if isinstance(kit[key], dict))
    problems = []
    for key in sorted(set(kit) | set(view), key=str):
        place = "/".join(f"{kind}({','.join(arguments)})" if isinstance(arguments, tuple) else str(kind)
                         for kind, arguments in (part if isinstance(part, tuple) else (part, "") for part in key))
        if key not in view:
            problems.append(f"missing in the view: {place}")
        elif key not in kit:
            problems.append(f"not in the kit: {place}")
        elif kit[key] != view[key]:
            problems.append(f"differs: {place}: kit {kit[key]} view {view[key]}")
    return tables, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", default=os.path.expandvars("$FLOW_HOME/platforms/asap7/lib/NLDM"))
    parser.add_argument("--views", default="build/views")
    parser.add_argument("macros", nargs="*", default=["fakeram_256x64", "fakeram7_128x64"])
    arguments = parser.parse_args()

    failed = False
    for name in arguments.macros:
        view = Path(arguments.views) / f"{name}.lib"
        kit = Path(arguments.kit) / f"{name}.lib"
        if not view.exists():
            print(f"FAIL {name}: no view at {view}")
            failed = True
            continue
        tables, problems = compare(kit, view)
        if tables == 0:
            problems.append("no timing table found in the kit's Liberty")
        for problem in problems:
            print(f"FAIL {name}: {problem}")
        if problems:
            failed = True
        else:
            print(f"PASS {name}: {tables} timing tables equal")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
