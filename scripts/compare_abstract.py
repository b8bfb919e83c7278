#!/usr/bin/env python3
"""Compares the abstract of two hand-off LEFs: the block's size, and every pin's direction,
use, layers and shapes, supply pins included. Obstructions are left out, since they follow
the cells inside. Prints one line a figure and exits 1 on any difference.
"""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("reference", help="LEF of the release that the chip was built with")
parser.add_argument("new", help="LEF of the new release")
arguments = parser.parse_args()


def read(path):
    text = open(path).read()
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1", text, re.M | re.S)
    if not macro:
        sys.exit(f"compare_abstract: FAIL, no MACRO in {path}")
    body = macro.group(2)
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body, re.M)
    if not size:
        sys.exit(f"compare_abstract: FAIL, no SIZE in {path}")
    pins = {}
    for name, pin in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.M | re.S):
        direction = re.search(r"DIRECTION (\S+) ;", pin)
        use = re.search(r"USE (\S+) ;", pin)
        shapes = []
        for port in re.findall(r"PORT\n(.*?)END", pin, re.S):
            layer = None
            for line in port.splitlines():
                line = line.strip()
                if line.startswith("LAYER"):
                    layer = line.split()[1]
                elif line.startswith("RECT"):
                    shapes.append((layer, tuple(round(float(v), 4) for v in line.split()[1:5])))
                elif line and not line.startswith("#"):
                    sys.exit(f"compare_abstract: FAIL, {path}: pin {name}: cannot read '{line}'")
        if not shapes:
            sys.exit(f"compare_abstract: FAIL, {path}: pin {name} has no shape")
        pins[name] = (direction.group(1) if direction else None, use.group(1) if use else None,
                      sorted(shapes))
    if not pins:
        sys.exit(f"compare_abstract: FAIL, no pin in {path}")
    return macro.group(1), (float(size.group(1)), float(size.group(2))), pins


name_a, size_a, pins_a = read(arguments.reference)
name_b, size_b, pins_b = read(arguments.new)
differences = 0


def report(same, text):
    global differences
    differences += not same
    print(("same     " if same else "DIFFERS  ") + text)


report(name_a == name_b, f"macro {name_a} / {name_b}")
report(size_a == size_b, f"size {size_a[0]} x {size_a[1]} um / {size_b[0]} x {size_b[1]} um")
report(set(pins_a) == set(pins_b), f"pins {len(pins_a)} / {len(pins_b)}")
for name in sorted(set(pins_a) ^ set(pins_b)):
    report(False, f"pin {name} only in {'the reference' if name in pins_a else 'the new LEF'}")

common = sorted(set(pins_a) & set(pins_b))
supply = [name for name in common if pins_a[name][1] in ("POWER", "GROUND")]
signal = [name for name in common if name not in supply]
for group, names in (("signal", signal), ("supply", supply)):
    changed = [name for name in names if pins_a[name] != pins_b[name]]
    shapes = sum(len(pins_a[name][2]) for name in names)
    layers = sorted({layer for name in names for layer, _ in pins_a[name][2]})
    report(not changed, f"{group} pins {len(names)}, {shapes} shapes on {' '.join(layers)}: "
           f"{len(changed)} differ in direction, use, layer or shape")
    for name in changed[:20]:
        print(f"         {name}: {pins_a[name]} / {pins_b[name]}")

if differences:
    sys.exit(f"compare_abstract: FAIL, {differences} differences")
print("compare_abstract: PASS, the abstracts are the same")
