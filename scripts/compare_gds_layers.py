#!/usr/bin/env python3
"""Layer-by-layer comparison of two GDS files of one block: the base layers must be equal, and
each metal and via layer is listed with its shape counts and what changed."""
import argparse
import pathlib
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("before", type=pathlib.Path, help="GDS of the start layout")
parser.add_argument("after", type=pathlib.Path, help="GDS of the changed layout")
parser.add_argument("--layers", required=True, type=pathlib.Path,
                    help="the kit's KLayout layer properties, for the layers' names")
parser.add_argument("--report", type=pathlib.Path, help="table of every layer, written here too")
parser.add_argument("--threads", type=int, default=4)
arguments = parser.parse_args()


def fail(text):
    print(f"compare_gds_layers: FAIL, {text}")
    sys.exit(1)


for path in (arguments.before, arguments.after, arguments.layers):
    if not path.is_file():
        fail(f"no file {path}")

names = {}
for match in re.finditer(r"<name>([^<]*)</name>\s*<source>\s*(\d+)/(\d+)", arguments.layers.read_text()):
    words = match.group(1).split()
    names[(int(match.group(2)), int(match.group(3)))] = " ".join(words[3:]) if len(words) > 3 else match.group(1)

# Metal and via layers are those that routing may change; the rest are the base layers, drawn by
# the cells and macros.
ROUTING = re.compile(r"^(M\d|V[1-9]) ")


def routing(key):
    return bool(ROUTING.match(names.get(key, "")))


def load(path):
    layout = db.Layout()
    layout.read(str(path))
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


before, before_top = load(arguments.before)
after, after_top = load(arguments.after)
if before.dbu != after.dbu:
    fail(f"database units differ: {before.dbu} and {after.dbu}")
if before_top.name != after_top.name:
    fail(f"top cells differ: {before_top.name} and {after_top.name}")

keys = sorted({(info.layer, info.datatype) for layout in (before, after) for info in layout.layer_infos()})
# A layer that the properties do not name is compared as a base layer
for key in keys:
    names.setdefault(key, f"unnamed {key[0]}/{key[1]}")


def region(layout, top, key):
    index = layout.find_layer(db.LayerInfo(*key))
    if index is None:
        return db.Region(), 0, 0
    shapes = db.Region(top.begin_shapes_rec(index))
    texts = 0
    iterator = top.begin_shapes_rec(index)
    while not iterator.at_end():
        if iterator.shape().is_text():
            texts += 1
        iterator.next()
    return shapes, shapes.count(), texts


rows = []
base_changed = []
routing_changed = []
for key in keys:
    first, first_count, first_texts = region(before, before_top, key)
    second, second_count, second_texts = region(after, after_top, key)
    first.threads = arguments.threads
    difference = first ^ second
    removed = first - second
    added = second - first
    changed = not difference.is_empty() or first_count != second_count or first_texts != second_texts
    name = names[key]
    rows.append((f"{key[0]}/{key[1]}", name, "metal or via" if routing(key) else "base",
                 first_count, second_count, added.count(), removed.count(), first_texts, second_texts,
                 "changed" if changed else "equal"))
    if changed:
        (routing_changed if routing(key) else base_changed).append(name)

header = ("layer", "name", "kind", "shapes before", "shapes after", "areas added", "areas removed",
          "labels before", "labels after", "result")
widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
table = [" | ".join(str(value).ljust(width) for value, width in zip(header, widths))]
table.append("-+-".join("-" * width for width in widths))
for row in rows:
    table.append(" | ".join(str(value).ljust(width) for value, width in zip(row, widths)))
text = "\n".join(table)
print(text)
summary = (f"{len(keys)} layers, {len(keys) - len(base_changed) - len(routing_changed)} equal; "
           f"metal and via layers changed: {', '.join(routing_changed) or 'none'}")
if arguments.report:
    arguments.report.parent.mkdir(parents=True, exist_ok=True)
    arguments.report.write_text(f"# {arguments.before} against {arguments.after}\n{text}\n{summary}\n")
if base_changed:
    fail(f"base layers changed: {', '.join(base_changed)}")
print(f"compare_gds_layers: PASS, base layers equal; {summary}")
