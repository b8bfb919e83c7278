#!/usr/bin/env python3
"""Report and drop maps of the static IR analysis made by flow/ir_report.tcl."""
import argparse
import csv
import math
import pathlib
import re
import sys

import numpy
import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--out", type=pathlib.Path, required=True, help="folder of the analysis")
parser.add_argument("--supply", type=float, required=True)
parser.add_argument("--scale", type=float, required=True)
parser.add_argument("--limit-pct", type=float, required=True)
parser.add_argument("--inputs", nargs="*", default=[], metavar="NAME=PATH")
arguments = parser.parse_args()

RAILS = ("VDD", "VSS")


def fail(text):
    print(f"ir_drop_report: FAIL, {text}", file=sys.stderr)
    sys.exit(1)


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        fail(f"{where}: '{text}' is not a number")
    if not math.isfinite(value):
        fail(f"{where}: '{text}' is not finite")
    return value


def read(path, what):
    try:
        return path.read_text()
    except OSError as error:
        fail(f"no {what} ({error})")


# Solver's summary of each rail
log_path = arguments.out / "analysis.log"
log = read(log_path, "analysis log")
if re.search(r"^(\[ERROR|Error)", log, re.MULTILINE):
    fail(f"{log_path} has an error")
summaries = {}
for block in re.findall(r"#+ IR report #+\n(.*?)\n#+\n", log, re.DOTALL):
    fields = {}
    for line in block.splitlines():
        name, colon, value = line.partition(":")
        if not colon:
            fail(f"{log_path}: cannot read '{line}' in an IR report")
        fields[name.strip()] = value.strip().split()[0]
    net = fields.get("Net")
    try:
        summaries[net] = {name: number(fields[key], f"{log_path} {net} {key}") for name, key in
                          (("power_w", "Total power"), ("worst_v", "Worstcase IR drop"))}
    except KeyError as missing:
        fail(f"{log_path}: no {missing} in the IR report of {net}")
for net in RAILS:
    if net not in summaries:
        fail(f"{log_path} has no IR report for {net}")
    if f"All shapes on net {net} are connected" not in log:
        fail(f"{log_path} does not find every shape of {net} connected")
loads = read(arguments.out / "loads.log", "load summary").strip()
total = re.search(r"= ([0-9.]+) mW;", loads)
if not total:
    fail(f"cannot read the total load in '{loads}'")
load_mw = number(total.group(1), "loads.log")

# Die and macro outlines
die = None
macros = []
for line_number, line in enumerate(read(arguments.out / "macros.tsv", "macro outlines").splitlines(), start=1):
    fields = line.split("\t")
    where = f"macros.tsv:{line_number}"
    if line_number == 1 and fields[0] == "# die" and len(fields) == 5:
        die = [number(value, where) for value in fields[1:]]
    elif line_number == 2 and fields == ["instance", "cell", "xmin", "ymin", "xmax", "ymax"]:
        continue
    elif line_number > 2 and len(fields) == 6:
        macros.append((fields[0], fields[1], *(number(value, where) for value in fields[2:])))
    else:
        fail(f"{where}: cannot read '{line}'")
if die is None:
    fail("macros.tsv gives no die area")
macro_names = {name for name, *_ in macros}


def read_points(net):
    path = arguments.out / f"{net}.vsrc"
    points = []
    for line_number, line in enumerate(read(path, f"{net} feed points").splitlines(), start=1):
        fields = line.split(",")
        if len(fields) != 4:
            fail(f"{path}:{line_number}: expected x, y, size, volts")
        points.append(tuple(number(value, f"{path}:{line_number}") for value in fields[:2]))
    return points


def read_voltages(net):
    path = arguments.out / f"{net}.voltage.csv"
    header = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
    names, xs, ys, volts = [], [], [], []
    try:
        with open(path, newline="") as table:
            rows = csv.reader(table)
            if next(rows, None) != header:
                fail(f"{path}: first line is not {','.join(header)}")
            for line_number, row in enumerate(rows, start=2):
                where = f"{path}:{line_number}"
                if len(row) != 6 or row[1] != net:
                    fail(f"{where}: cannot read '{','.join(row)}'")
                names.append(row[0].replace("\\", ""))
                xs.append(number(row[3], where))
                ys.append(number(row[4], where))
                volts.append(number(row[5], where))
    except OSError as error:
        fail(f"no voltages for {net} ({error})")
    if not names:
        fail(f"{path} has no pins")
    return names, numpy.array(xs), numpy.array(ys), numpy.array(volts)


def place(x, y):
    distance, name, cell = min((math.hypot(max(xmin - x, 0, x - xmax), max(ymin - y, 0, y - ymax)), name, cell)
                               for name, cell, xmin, ymin, xmax, ymax in macros)
    if distance == 0:
        return f"inside {name} ({cell})"
    level = [macro for macro in macros if macro[3] <= y <= macro[5]]
    left = max((macro for macro in level if macro[4] <= x), key=lambda macro: macro[4], default=None)
    right = min((macro for macro in level if macro[2] >= x), key=lambda macro: macro[2], default=None)
    if left and right:
        return (f"between {left[0]} and {right[0]} ({right[2] - left[4]:.1f} um apart), "
                f"{distance:.1f} um from the nearer")
    return f"{distance:.1f} um from {name} ({cell})"


# Worst pin of each rail
# The solver prints its power and worst node to three digits. Its power must be the loads set,
# and its worst node must be a pin, or the pin figures below would understate the drop.
rails = {}
for net in RAILS:
    names, xs, ys, volts = read_voltages(net)
    drops = arguments.supply - volts if net == "VDD" else volts
    worst = int(numpy.argmax(drops))
    if abs(summaries[net]["power_w"] * 1e3 - load_mw) > 0.006 * load_mw:
        fail(f"{net}: the solver took {summaries[net]['power_w'] * 1e3:.1f} mW of the {load_mw:.1f} mW set")
    solver_worst = summaries[net]["worst_v"]
    if abs(drops[worst] - solver_worst) > 0.006 * solver_worst + 1e-5:
        fail(f"{net}: worst pin {drops[worst] * 1e3:.2f} mV, solver's worst {solver_worst * 1e3:.2f} mV")
    x, y = float(xs[worst]), float(ys[worst])
    points = read_points(net)
    rails[net] = {
        "xs": xs, "ys": ys, "drops": drops, "points": points,
        "worst_v": float(drops[worst]), "mean_v": float(drops.mean()), "x": x, "y": y,
        "instance": names[worst], "place": place(x, y),
        "feed_um": min(math.hypot(x - point_x, y - point_y) for point_x, point_y in points),
        "power_w": summaries[net]["power_w"],
        "macro_drops": {name: float(drop) for name, drop in zip(names, drops) if name in macro_names},
    }


def percent(volts):
    return 100 * volts / arguments.supply


# Report
lines = [f"Static IR drop at {arguments.scale:g} x the workload power", ""]
for item in arguments.inputs:
    name, _, path = item.partition("=")
    lines.append(f"{name:<9} {path}")
lines += [f"{'supply':<9} {arguments.supply:g} V", f"{'loads':<9} {loads}",
          f"{'solver':<9} {rails['VDD']['power_w'] * 1e3:.0f} mW drawn from each rail", ""]
lines.append(f"{'rail':<5}{'worst mV':>9}{'worst %':>9}{'limit %':>9}{'mean mV':>9}"
             f"{'x um':>9}{'y um':>8}{'feed um':>9}  worst pin")
for net, rail in rails.items():
    lines.append(f"{net:<5}{rail['worst_v'] * 1e3:9.2f}{percent(rail['worst_v']):9.3f}{arguments.limit_pct:9.2f}"
                 f"{rail['mean_v'] * 1e3:9.2f}{rail['x']:9.2f}{rail['y']:8.2f}{rail['feed_um']:9.1f}  "
                 f"{rail['instance']}")
lines.append("")
for net, rail in rails.items():
    module = rail["instance"].rsplit(".", 1)[0] if "." in rail["instance"] else "top level"
    lines.append(f"{net} worst pin ({module}): {rail['place']}, "
                 f"{rail['feed_um']:.1f} um from the nearest of {len(rail['points'])} feed points")
over = [net for net, rail in rails.items() if percent(rail["worst_v"]) > arguments.limit_pct]
lines += ["", "result: " + (f"over {arguments.limit_pct:g}% on {' and '.join(over)}" if over
                            else f"within {arguments.limit_pct:g}% on both rails")]
report = "\n".join(lines) + "\n"
(arguments.out / "ir_report.txt").write_text(report)
print(report, end="")

# Drop maps
# Pins are binned on a 1 um grid, each bin showing its worst pin, and each macro is filled
# with its own drop. The scale runs from zero to the limit in 16 steps, each step a layer of
# its own that KLayout draws in one colour.
ANCHORS = [(48, 18, 59), (70, 107, 227), (40, 187, 236), (49, 242, 153), (162, 252, 60),
           (237, 208, 58), (251, 128, 34), (208, 47, 5), (122, 4, 3)]
STEPS = 16
BIN_UM = 1.0


def colour(fraction):
    position = min(max(fraction, 0.0), 1.0) * (len(ANCHORS) - 1)
    low = min(int(position), len(ANCHORS) - 2)
    weight = position - low
    red, green, blue = (round(a + (b - a) * weight) for a, b in zip(ANCHORS[low], ANCHORS[low + 1]))
    return (red << 16) | (green << 8) | blue


def nm(value):
    return int(round(value * 1000))


def draw(net, rail, path):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("ir_drop")
    full_scale = max(arguments.limit_pct / 100 * arguments.supply, rail["worst_v"])
    steps = [layout.layer(index + 1, 0) for index in range(STEPS)]

    def step_of(drop):
        return min(int(drop / full_scale * STEPS), STEPS - 1)

    # Heat map
    columns = math.ceil((die[2] - die[0]) / BIN_UM)
    rows = math.ceil((die[3] - die[1]) / BIN_UM)
    grid = numpy.full((rows, columns), -1.0)
    column = numpy.clip(((rail["xs"] - die[0]) / BIN_UM).astype(int), 0, columns - 1)
    row = numpy.clip(((rail["ys"] - die[1]) / BIN_UM).astype(int), 0, rows - 1)
    numpy.maximum.at(grid, (row, column), rail["drops"])
    for row_index in range(rows):
        start = 0
        for column_index in range(1, columns + 1):
            if column_index < columns and grid[row_index, column_index] >= 0 and grid[row_index, start] >= 0 \
                    and step_of(grid[row_index, column_index]) == step_of(grid[row_index, start]):
                continue
            if grid[row_index, start] >= 0:
                top.shapes(steps[step_of(grid[row_index, start])]).insert(db.Box(
                    nm(die[0] + start * BIN_UM), nm(die[1] + row_index * BIN_UM),
                    nm(die[0] + column_index * BIN_UM), nm(die[1] + (row_index + 1) * BIN_UM)))
            start = column_index
    for name, cell, xmin, ymin, xmax, ymax in macros:
        if name in rail["macro_drops"]:
            top.shapes(steps[step_of(rail["macro_drops"][name])]).insert(
                db.Box(nm(xmin), nm(ymin), nm(xmax), nm(ymax)))

    # Outlines, feed points and the worst pin
    outline = layout.layer(100, 0)
    top.shapes(outline).insert(db.Box(nm(die[0]), nm(die[1]), nm(die[2]), nm(die[3])))
    for name, cell, xmin, ymin, xmax, ymax in macros:
        top.shapes(outline).insert(db.Box(nm(xmin), nm(ymin), nm(xmax), nm(ymax)))
    feeds = layout.layer(101, 0)
    for x, y in rail["points"]:
        top.shapes(feeds).insert(db.Box(nm(x - 1.2), nm(y - 1.2), nm(x + 1.2), nm(y + 1.2)))
    marker = layout.layer(102, 0)
    x, y = rail["x"], rail["y"]
    top.shapes(marker).insert(db.Box(nm(x - 5), nm(y - 0.5), nm(x + 5), nm(y + 0.5)))
    top.shapes(marker).insert(db.Box(nm(x - 0.5), nm(y - 5), nm(x + 0.5), nm(y + 5)))

    # Legend and title
    text = layout.layer(103, 0)
    generator = db.TextGenerator.default_generator()

    def label(words, left, bottom, height):
        region = generator.text(words, layout.dbu, height / generator.dheight())
        box = region.bbox()
        top.shapes(text).insert(region.moved(nm(left) - box.left, nm(bottom) - box.bottom))

    legend_bottom = die[1] - 14
    legend_width = (die[2] - die[0]) * 0.55
    for index in range(STEPS):
        left = die[0] + index * legend_width / STEPS
        top.shapes(steps[index]).insert(db.Box(nm(left), nm(legend_bottom), nm(left + legend_width / STEPS),
                                               nm(legend_bottom + 5)))
    for fraction in (0, 0.25, 0.5, 0.75, 1.0):
        drop = fraction * full_scale
        label(f"{drop * 1e3:.1f} mV, {percent(drop):.2f}%",
              die[0] + fraction * legend_width - 10 * fraction, legend_bottom - 6, 3)
    label("cross: worst pin   squares: feed points", die[0] + legend_width + 12, legend_bottom + 1, 3)
    label(f"{net} static IR drop at {arguments.scale:g} x workload power ({load_mw:.1f} mW), "
          f"worst {rail['worst_v'] * 1e3:.2f} mV ({percent(rail['worst_v']):.2f}%) at ({x:.1f}, {y:.1f}) um",
          die[0], die[3] + 4, 4)

    # Picture
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.create_layout(False)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell_name = "ir_drop"

    def show(layer, fill, frame, width, dither):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layer}/0@1"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = dither
        properties.width = width
        view.insert_layer(view.end_layers(), properties)

    for step in range(STEPS):
        show(step + 1, colour((step + 0.5) / STEPS), colour((step + 0.5) / STEPS), 0, 0)
    show(100, 0xffffff, 0x202020, 2, 1)
    show(101, 0x000000, 0x000000, 1, 0)
    show(102, 0xff00ff, 0xff00ff, 1, 0)
    show(103, 0x000000, 0x000000, 0, 0)
    view.max_hier()
    area = layout.top_cell().dbbox().enlarged(4, 4)
    width = 1800
    view.save_image_with_options(str(path), width, round(width * area.height() / area.width()), 0, 1, 0,
                                 area, False)


for net, rail in rails.items():
    draw(net, rail, arguments.out / f"ir_drop_{net.lower()}.png")

if over:
    fail(f"over {arguments.limit_pct:g}% on {' and '.join(over)}")
