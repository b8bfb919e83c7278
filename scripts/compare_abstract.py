#!/usr/bin/env python3
"""Compares the abstract of two hand-off LEFs, shape for shape, or by edge and pin order with --mode edge-order."""
import argparse
import sys

SUPPLY_USES = ("POWER", "GROUND")
EDGES = ("north", "south", "east", "west")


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


# Exact mode, as used for the records of releases 2.0 to 3.0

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


# Edge-order mode

def um(value):
    return f"{value:.4f}".rstrip("0").rstrip(".")


def centre(box):
    return (round((box[0] + box[2]) / 2, 4), round((box[1] + box[3]) / 2, 4))


def place_on_edge(box, size, tolerance):
    """The edge that the box lies on, or a problem in words."""
    width, height = size
    x0, y0, x1, y1 = box
    if x0 < -tolerance or y0 < -tolerance or x1 > width + tolerance or y1 > height + tolerance:
        return None, "lies outside the outline"
    gaps = {"north": height - y1, "south": y0, "east": width - x1, "west": x0}
    edges = [edge for edge in EDGES if gaps[edge] <= tolerance]
    if not edges:
        nearest = min(EDGES, key=lambda edge: gaps[edge])
        return None, f"lies on no edge ({um(gaps[nearest])} um from the {nearest} edge)"
    if len(edges) > 1:
        return None, f"lies on the {' and '.join(edges)} edges at once"
    return edges[0], None


def along(edge, point):
    return point[0] if edge in ("north", "south") else point[1]


def edge_plan(lef, tolerance, key, label, problems):
    """Edge, centre and rank of every one-shape signal pin of one LEF."""
    plan = {}
    for name, pin in lef["pins"].items():
        if pin["use"] in SUPPLY_USES or len(pin["shapes"]) != 1:
            continue
        layer, box = pin["shapes"][0]
        edge, problem = place_on_edge(box, lef["size"], tolerance)
        if problem:
            problems.append(("edges", [name], f"pin {name} in {label} {problem}"))
        plan[name] = {"edge": edge, "centre": centre(box), "rank": None}

    for edge in EDGES:
        row = sorted((along(edge, plan[name]["centre"]), name) for name in plan if plan[name]["edge"] == edge)
        for rank, (_, name) in enumerate(row, 1):
            plan[name]["rank"] = rank
        for index in range(1, len(row)):
            (position, first), (following, second) = row[index - 1], row[index]
            if position == following:
                problems.append((f"ties {key}", [first, second],
                                 f"pins {first} and {second} tie at {um(position)} um on the {edge} edge of {label}"))
    return plan


def table_key(name, plan_a, plan_b):
    entry = plan_a.get(name) or plan_b.get(name)
    edge = entry["edge"]
    return (name not in plan_a, EDGES.index(edge) if edge else len(EDGES), entry["rank"] or 0, name)


def compare_edge_order(reference, new, tolerance, say):
    for lef in (reference, new):
        if lef["origin"] != (0.0, 0.0):
            raise Unreadable(f"{lef['path']}: ORIGIN {um(lef['origin'][0])} {um(lef['origin'][1])} is not handled")

    problems = []
    pins_a, pins_b = reference["pins"], new["pins"]
    supply = sorted({name for pins in (pins_a, pins_b) for name in pins if pins[name]["use"] in SUPPLY_USES})
    signal_a = sorted(name for name in pins_a if name not in supply)
    signal_b = sorted(name for name in pins_b if name not in supply)
    signal = sorted(set(signal_a) & set(signal_b))

    if reference["name"] != new["name"]:
        problems.append(("macro", [], f"macro {reference['name']} / {new['name']}"))

    # Pin names
    for name in sorted(set(signal_a) - set(signal_b)):
        problems.append(("names", [name], f"pin {name} is missing from the new LEF"))
    for name in sorted(set(signal_b) - set(signal_a)):
        problems.append(("names", [name], f"pin {name} is extra in the new LEF"))

    # Direction, use, layer and shape size
    for label, pins, names in (("the reference", pins_a, signal_a), ("the new LEF", pins_b, signal_b)):
        for name in names:
            pin = pins[name]
            if len(pin["shapes"]) != 1:
                problems.append(("pins", [name], f"pin {name} in {label} has {len(pin['shapes'])} shapes, one expected"))
            if pin["direction"] is None or pin["use"] is None:
                problems.append(("pins", [name], f"pin {name} in {label} has no DIRECTION or no USE"))

    for name in signal:
        old, now = pins_a[name], pins_b[name]
        for field in ("direction", "use"):
            if old[field] != now[field]:
                problems.append(("pins", [name], f"pin {name}: {field} {old[field]} / {now[field]}"))
        if len(old["shapes"]) == 1 and len(now["shapes"]) == 1:
            (layer_a, box_a), (layer_b, box_b) = old["shapes"][0], now["shapes"][0]
            if layer_a != layer_b:
                problems.append(("pins", [name], f"pin {name}: layer {layer_a} / {layer_b}"))
            size_a = (round(box_a[2] - box_a[0], 4), round(box_a[3] - box_a[1], 4))
            size_b = (round(box_b[2] - box_b[0], 4), round(box_b[3] - box_b[1], 4))
            if size_a != size_b:
                problems.append(("pins", [name], f"pin {name}: shape {um(size_a[0])} x {um(size_a[1])} um / "
                                 f"{um(size_b[0])} x {um(size_b[1])} um"))

    # Edges
    plan_a = edge_plan(reference, tolerance, "reference", "the reference", problems)
    plan_b = edge_plan(new, tolerance, "new", "the new LEF", problems)
    both = [name for name in signal if name in plan_a and name in plan_b]
    for name in both:
        edge_a, edge_b = plan_a[name]["edge"], plan_b[name]["edge"]
        if edge_a and edge_b and edge_a != edge_b:
            problems.append(("edges", [name], f"pin {name} moved from the {edge_a} edge to the {edge_b} edge"))

    # Order is judged among the pins that stay on the edge, so that a pin moved to another edge
    # is reported once, not as a shift of every pin beyond it
    for edge in EDGES:
        staying = [name for name in both if plan_a[name]["edge"] == edge and plan_b[name]["edge"] == edge]
        order_a = sorted(staying, key=lambda name: (along(edge, plan_a[name]["centre"]), name))
        order_b = sorted(staying, key=lambda name: (along(edge, plan_b[name]["centre"]), name))
        rank_b = {name: rank for rank, name in enumerate(order_b, 1)}
        for rank, name in enumerate(order_a, 1):
            if rank_b[name] != rank:
                problems.append(("order", [name], f"pin {name} is number {rank} on the {edge} edge of the "
                                 f"reference and number {rank_b[name]} in the new LEF"))

    # Supply pins
    for name in supply:
        if name not in pins_a or name not in pins_b:
            where = "the reference" if name in pins_a else "the new LEF"
            problems.append(("supply", [name], f"supply pin {name} is only in {where}"))
            continue
        old, now = pins_a[name], pins_b[name]
        if old["use"] != now["use"]:
            problems.append(("supply", [name], f"pin {name}: use {old['use']} / {now['use']}"))
        layers_a = sorted({layer for layer, _ in old["shapes"]})
        layers_b = sorted({layer for layer, _ in now["shapes"]})
        if layers_a != layers_b:
            problems.append(("supply", [name], f"pin {name}: layers {' '.join(layers_a)} / {' '.join(layers_b)}"))

    # Outline
    (width_a, height_a), (width_b, height_b) = reference["size"], new["size"]
    say(f"reference  {reference['path']}")
    say(f"new        {new['path']}")
    say(f"edge tolerance {um(tolerance)} um")
    say("")
    say("Outline")
    say(f"  reference  {um(width_a)} x {um(height_a)} um, {width_a * height_a:.1f} um2")
    say(f"  new        {um(width_b)} x {um(height_b)} um, {width_b * height_b:.1f} um2")

    # Signal pin table
    say("")
    say("Signal pins (ranks count from the west end on north and south, from the south end on east and west)")
    names = sorted(set(plan_a) | set(plan_b), key=lambda name: table_key(name, plan_a, plan_b))
    width = max([len("pin")] + [len(name) for name in names])
    flagged = {name for _, pins, _ in problems for name in pins}
    say(f"  {'pin':<{width}}  {'edge':<13}  {'rank':>9}  {'reference centre':>18}  {'new centre':>18}  note")
    for name in names:
        entries = (plan_a.get(name), plan_b.get(name))
        edges = [entry["edge"] or "none" for entry in entries if entry]
        edge = edges[0] if len(set(edges)) == 1 else " / ".join(edges)
        rank = " / ".join(str(entry["rank"]) if entry and entry["rank"] else "-" for entry in entries)
        where = [f"{um(entry['centre'][0])}, {um(entry['centre'][1])}" if entry else "-" for entry in entries]
        if None in entries:
            note = "only in the " + ("reference" if entries[0] else "new LEF")
        else:
            note = "DIFFERS" if name in flagged else "ok"
        say(f"  {name:<{width}}  {edge:<13}  {rank:>9}  {where[0]:>18}  {where[1]:>18}  {note}")

    # Edge summary
    say("")
    say("Edges")
    say(f"  {'edge':<6} {'LEF':<10} {'pins':>5}  {'first':<{width}}  {'last':<{width}}  {'span um':>9}")
    for edge in EDGES:
        for label, plan in (("reference", plan_a), ("new", plan_b)):
            row = sorted((along(edge, entry["centre"]), name) for name, entry in plan.items() if entry["edge"] == edge)
            if row:
                say(f"  {edge:<6} {label:<10} {len(row):>5}  {row[0][1]:<{width}}  {row[-1][1]:<{width}}  "
                    f"{um(row[-1][0] - row[0][0]):>9}")
            else:
                say(f"  {edge:<6} {label:<10} {0:>5}  {'-':<{width}}  {'-':<{width}}  {'-':>9}")

    # Supply pin shapes
    say("")
    say("Supply pins")
    for name in supply:
        for label, pins in (("reference", pins_a), ("new LEF", pins_b)):
            pin = pins.get(name)
            if not pin:
                say(f"  {name} in the {label}: missing")
                continue
            boxes = [box for _, box in pin["shapes"]]
            bound = (min(box[0] for box in boxes), min(box[1] for box in boxes),
                     max(box[2] for box in boxes), max(box[3] for box in boxes))
            layers = " ".join(sorted({layer for layer, _ in pin["shapes"]}))
            say(f"  {name} in the {label}: use {pin['use']}, direction {pin['direction']}, layers {layers}, "
                f"{len(boxes)} shapes within {' '.join(um(value) for value in bound)}")
            for layer, box in pin["shapes"]:
                say(f"    {layer} {' '.join(um(value) for value in box)}")

    # Verdicts
    moved = sum(1 for name in both if plan_a[name]["centre"] != plan_b[name]["centre"])

    def verdict(group, text, changed=False):
        found = [message for kind, _, message in problems if kind == group]
        if found:
            say(f"DIFFERS  {text}: {len(found)} difference{'s' if len(found) > 1 else ''}")
        else:
            say(("changed  " if changed else "same     ") + text)
        for message in found:
            say(f"         {message}")

    say("")
    say("Verdicts")
    verdict("macro", f"macro {reference['name']} / {new['name']}")
    verdict("outline", f"outline {um(width_a)} x {um(height_a)} um / {um(width_b)} x {um(height_b)} um, "
            f"{width_a * height_a:.1f} / {width_b * height_b:.1f} um2 (may change)",
            changed=reference["size"] != new["size"])
    verdict("names", f"signal pins {len(signal_a)} / {len(signal_b)}")
    verdict("pins", f"direction, use, layer and shape size of {len(signal)} signal pins")
    verdict("edges", f"edge of {len(both)} signal pins")
    verdict("order", "order along each edge")
    verdict("ties reference", "no ties in position in the reference")
    verdict("ties new", "no ties in position in the new LEF")
    verdict("positions", f"positions, {moved} of {len(both)} signal pins moved (may change)", changed=moved > 0)
    verdict("supply", f"supply pins {' '.join(supply)}: present in both, use and layers")

    if problems:
        return False, f"compare_abstract: FAIL ({len(problems)} differences)"
    return True, "compare_abstract: PASS"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="LEF of the release that the chip was built with")
    parser.add_argument("new", help="LEF of the new release")
    parser.add_argument("--mode", choices=("exact", "edge-order"), default="exact",
                        help="exact: equal size and pin shapes; edge-order: new outline and positions, "
                             "same pins on the same edges in the same order")
    parser.add_argument("--edge-tolerance", type=float, default=0.1, metavar="UM",
                        help="largest gap between a pin shape and its die edge (edge-order)")
    parser.add_argument("--report", metavar="FILE", help="also write the report to FILE")
    arguments = parser.parse_args()

    lines = []

    def say(text):
        lines.append(text)
        print(text)

    try:
        reference = read(arguments.reference)
        new = read(arguments.new)
        if arguments.mode == "exact":
            passed, last = compare_exact(reference, new, say)
        else:
            passed, last = compare_edge_order(reference, new, arguments.edge_tolerance, say)
    except Unreadable as error:
        passed, last = False, f"compare_abstract: FAIL, {error}"

    if arguments.report:
        mode = "" if arguments.mode == "exact" else f" --mode {arguments.mode}"
        command = f"scripts/compare_abstract.py{mode} {arguments.reference} {arguments.new}"
        with open(arguments.report, "w") as report:
            report.write("\n".join([f"# {command}"] + lines + [last]) + "\n")

    if not passed:
        if arguments.mode == "exact":
            sys.exit(last)
        print(last)
        return 1
    print(last)
    return 0


if __name__ == "__main__":
    sys.exit(main())
