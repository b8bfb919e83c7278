#!/usr/bin/env python3
"""Compares the abstract of two hand-off LEFs: size, and every pin's direction, use, layers and shapes."""
import argparse
import sys

SUPPLY_USES = ("POWER", "GROUND")


class Unreadable(Exception):
    pass


# LEF reading

def statements(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"cannot open {path}: {error.strerror}")
    for number, line in enumerate(text.splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if line:
            yield number, line


def read_pin(path, name, lines):
    pin = {"direction": None, "use": None, "shapes": []}
    for number, line in lines:
        words = line.split()
        if words[:2] == ["END", name]:
            pin["shapes"].sort()
            return pin
        if words[0] == "DIRECTION":
            pin["direction"] = words[1]
        elif words[0] == "USE":
            pin["use"] = words[1]
        elif words[0] == "PORT":
            layer = None
            for number, line in lines:
                words = line.split()
                if words == ["END"]:
                    break
                if words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT" and len(words) == 6 and words[5] == ";" and layer:
                    try:
                        box = tuple(round(float(value), 4) for value in words[1:5])
                    except ValueError:
                        raise Unreadable(f"{path}:{number}: pin {name}: cannot read '{line}'")
                    pin["shapes"].append((layer, box))
                else:
                    raise Unreadable(f"{path}:{number}: pin {name}: cannot read '{line}'")
    raise Unreadable(f"{path}: pin {name} has no END")


def read(path):
    lines = statements(path)
    macro = None
    for number, line in lines:
        words = line.split()
        if words[0] == "MACRO" and len(words) == 2:
            macro = words[1]
            break
    if macro is None:
        raise Unreadable(f"no MACRO in {path}")

    size = None
    origin = (0.0, 0.0)
    pins = {}
    for number, line in lines:
        words = line.split()
        if words[:2] == ["END", macro]:
            break
        if words[0] == "SIZE":
            try:
                size = (float(words[1]), float(words[3]))
            except (IndexError, ValueError):
                raise Unreadable(f"{path}:{number}: cannot read '{line}'")
        elif words[0] == "ORIGIN":
            try:
                origin = (float(words[1]), float(words[2]))
            except (IndexError, ValueError):
                raise Unreadable(f"{path}:{number}: cannot read '{line}'")
        elif words[0] == "PIN":
            name = words[1]
            if name in pins:
                raise Unreadable(f"{path}:{number}: pin {name} is given twice")
            pins[name] = read_pin(path, name, lines)
            if not pins[name]["shapes"]:
                raise Unreadable(f"{path}: pin {name} has no shape")
        elif words[0] == "OBS":
            for number, line in lines:
                if line == "END":
                    break
    else:
        raise Unreadable(f"{path}: MACRO {macro} has no END")
    if size is None:
        raise Unreadable(f"no SIZE in {path}")
    if not pins:
        raise Unreadable(f"no pin in {path}")
    return {"path": path, "name": macro, "size": size, "origin": origin, "pins": pins}


# Comparison

def compare_exact(reference, new, say):
    differences = 0

    def report(same, text):
        nonlocal differences
        differences += not same
        say(("same     " if same else "DIFFERS  ") + text)

    def summary(pin):
        return (pin["direction"], pin["use"], pin["shapes"])

    pins_a = {name: summary(pin) for name, pin in reference["pins"].items()}
    pins_b = {name: summary(pin) for name, pin in new["pins"].items()}
    size_a, size_b = reference["size"], new["size"]

    report(reference["name"] == new["name"], f"macro {reference['name']} / {new['name']}")
    report(size_a == size_b, f"size {size_a[0]} x {size_a[1]} um / {size_b[0]} x {size_b[1]} um")
    report(set(pins_a) == set(pins_b), f"pins {len(pins_a)} / {len(pins_b)}")
    for name in sorted(set(pins_a) ^ set(pins_b)):
        report(False, f"pin {name} only in {'the reference' if name in pins_a else 'the new LEF'}")

    common = sorted(set(pins_a) & set(pins_b))
    supply = [name for name in common if pins_a[name][1] in SUPPLY_USES]
    signal = [name for name in common if name not in supply]
    for group, names in (("signal", signal), ("supply", supply)):
        changed = [name for name in names if pins_a[name] != pins_b[name]]
        shapes = sum(len(pins_a[name][2]) for name in names)
        layers = sorted({layer for name in names for layer, _ in pins_a[name][2]})
        report(not changed, f"{group} pins {len(names)}, {shapes} shapes on {' '.join(layers)}: "
               f"{len(changed)} differ in direction, use, layer or shape")
        for name in changed[:20]:
            say(f"         {name}: {pins_a[name]} / {pins_b[name]}")

    if differences:
        return False, f"compare_abstract: FAIL, {differences} differences"
    return True, "compare_abstract: PASS, the abstracts are the same"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="LEF of the release that the chip was built with")
    parser.add_argument("new", help="LEF of the new release")
    parser.add_argument("--report", metavar="FILE", help="also write the report to FILE")
    arguments = parser.parse_args()

    lines = []

    def say(text):
        lines.append(text)
        print(text)

    try:
        reference = read(arguments.reference)
        new = read(arguments.new)
        passed, last = compare_exact(reference, new, say)
    except Unreadable as error:
        passed, last = False, f"compare_abstract: FAIL, {error}"

    if arguments.report:
        command = f"scripts/compare_abstract.py {arguments.reference} {arguments.new}"
        with open(arguments.report, "w") as report:
            report.write("\n".join([f"# {command}"] + lines + [last]) + "\n")

    if not passed:
        sys.exit(last)
    print(last)
    return 0


if __name__ == "__main__":
    sys.exit(main())
