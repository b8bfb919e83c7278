#!/usr/bin/env python3
"""Instance loads and feed points for the static IR report, from the sign-off's power table."""
import argparse
import math
import pathlib
import sys
import tomllib

parser = argparse.ArgumentParser()
parser.add_argument("--power", type=pathlib.Path, required=True, help="sign-off power/instances.tsv")
parser.add_argument("--sources", type=pathlib.Path, required=True, help="feed points ([power] sources.NET)")
parser.add_argument("--scale", type=float, required=True)
parser.add_argument("--macro-power", type=pathlib.Path, required=True,
                    help="limits file whose [power.macro_mw] gives each macro's specified power")
parser.add_argument("--supply", type=float, required=True, help="supply voltage in V")
parser.add_argument("--layer", default="M9", help="layer of every feed point, the grid's top")
parser.add_argument("--point-size", type=float, default=1.5, help="side of a feed point in um")
parser.add_argument("--out", type=pathlib.Path, required=True)
arguments = parser.parse_args()


def fail(text):
    print(f"ir_loads: FAIL, {text}", file=sys.stderr)
    sys.exit(1)


def number(text, where, signed=False):
    try:
        value = float(text)
    except ValueError:
        fail(f"{where}: '{text}' is not a number")
    if not math.isfinite(value) or (value < 0 and not signed):
        fail(f"{where}: '{text}' is not a finite, non-negative number")
    return value


# Specified macro powers
try:
    specified = tomllib.loads(arguments.macro_power.read_text())["power"]["macro_mw"]
except (OSError, tomllib.TOMLDecodeError, KeyError) as error:
    fail(f"no [power.macro_mw] in {arguments.macro_power} ({error})")
macro_watts = {cell: number(str(milliwatts), f"macro_mw.{cell}") * 1e-3 for cell, milliwatts in specified.items()}
if not macro_watts:
    fail(f"[power.macro_mw] of {arguments.macro_power} is empty")

# Power table
header = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
try:
    lines = arguments.power.read_text().splitlines()
except OSError as error:
    fail(f"no power table ({error})")
if not lines or lines[0].split("\t") != header:
    fail(f"{arguments.power}: first line is not the header {' '.join(header)}")

loads = []
cell_watts = 0.0
macro_count = dict.fromkeys(macro_watts, 0)
macro_total = 0.0
for line_number, line in enumerate(lines[1:], start=2):
    fields = line.split("\t")
    where = f"{arguments.power}:{line_number}"
    if len(fields) != len(header) or not fields[0] or not fields[1]:
        fail(f"{where}: expected {len(header)} tab-separated fields, got '{line}'")
    instance, cell = fields[0], fields[1]
    # Liberty's internal power tables may hold negative energies, so a cell's internal power can
    # come out slightly below zero; only the total that loads the grid must not.
    for value, name in zip(fields[2:5], header[2:5]):
        number(value, f"{where} {name}", signed=True)
    watts = number(fields[5], f"{where} total_w")

    # The macros' timing views have no power tables, so a macro's row holds only the switching
    # of its outputs, and its specified power is added to that.
    if cell in macro_watts:
        macro_count[cell] += 1
        macro_total += watts + macro_watts[cell]
        watts += macro_watts[cell]
    else:
        cell_watts += watts
    loads.append((instance, arguments.scale * watts))
if not loads:
    fail(f"{arguments.power} has no instances")
for cell, count in macro_count.items():
    if count == 0:
        fail(f"no instance of {cell} in {arguments.power}")
if len({instance for instance, _ in loads}) != len(loads):
    fail(f"{arguments.power} names an instance twice")

# Feed points
# The solver takes each point as a square on the net's top layer, so a point on another layer
# would be moved there unseen. The square is as wide as an M9 strap.
try:
    power = tomllib.loads(arguments.sources.read_text()).get("power", {})
except (OSError, tomllib.TOMLDecodeError) as error:
    fail(f"no readable feed points ({error})")
sources = power.get("sources", {})
points = {}
for net, volts in (("VDD", arguments.supply), ("VSS", 0.0)):
    net_points = sources.get(net)
    if not isinstance(net_points, list) or not net_points:
        fail(f"{arguments.sources} has no sources.{net}")
    rows = []
    for point in net_points:
        if (not isinstance(point, list) or len(point) != 3 or not isinstance(point[0], str)
                or not all(isinstance(value, (int, float)) for value in point[1:])):
            fail(f"{arguments.sources}: sources.{net} entry {point} is not [layer, x, y]")
        if point[0] != arguments.layer:
            fail(f"{arguments.sources}: sources.{net} entry {point} is not on {arguments.layer}")
        rows.append(f"{point[1]:.3f}, {point[2]:.3f}, {arguments.point_size:.3f}, {volts:g}")
    points[net] = rows

# Outputs
arguments.out.mkdir(parents=True, exist_ok=True)
with open(arguments.out / "loads.tsv", "w") as table:
    table.write("instance\tpower_w\n")
    for instance, watts in loads:
        table.write(f"{instance}\t{watts:.6e}\n")
for net, rows in points.items():
    (arguments.out / f"{net}.vsrc").write_text("\n".join(rows) + "\n")

total = sum(watts for _, watts in loads)
macros = ", ".join(f"{count} x {cell}" for cell, count in macro_count.items())
print(f"{len(loads)} instances at {arguments.scale:g} x (cells {cell_watts * 1e3:.3f} mW, macros "
      f"{macro_total * 1e3:.3f} mW for {macros}) = {total * 1e3:.3f} mW; "
      + ", ".join(f"{len(rows)} {net} feed points" for net, rows in points.items()))
