#!/usr/bin/env python3
"""Routing demand by layer from a global route's guides: a map per signal layer and, for M5 to
M7, the demand in the gcells that the power straps cross against the others."""
import argparse
import re
import struct
import sys
import zlib

parser = argparse.ArgumentParser()
parser.add_argument("guides", help="route guides of the global route")
parser.add_argument("def_file", help="DEF of the same layout, for the die, gcell grid and straps")
parser.add_argument("--picture", required=True, help="PNG to write, one map per layer")
parser.add_argument("--layers", nargs="+", default=["M2", "M3", "M4", "M5", "M6", "M7"])
parser.add_argument("--adjust", nargs="+", default=["M2=0.35", "M3=0.25", "M4=0.15", "M5=0.15",
                                                     "M6=0.15", "M7=0.15"],
                    help="global-route capacity adjustments as LAYER=FRACTION")
arguments = parser.parse_args()

# ASAP7 signal layers: pitch in um and direction
LAYERS = {"M2": (0.036, "H"), "M3": (0.036, "V"), "M4": (0.048, "H"), "M5": (0.048, "V"),
          "M6": (0.064, "H"), "M7": (0.064, "V")}


def fail(text):
    sys.exit(f"congestion_maps: FAIL, {text}")


for layer in arguments.layers:
    if layer not in LAYERS:
        fail(f"no pitch known for layer {layer}")
adjust = {}
for item in arguments.adjust:
    name, _, value = item.partition("=")
    try:
        adjust[name] = float(value)
    except ValueError:
        fail(f"cannot read the adjustment '{item}'")

# Die, units and gcell grid
try:
    text = open(arguments.def_file).read()
except OSError as error:
    fail(str(error))
units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
grids = re.findall(r"^GCELLGRID ([XY]) (-?\d+) DO (\d+) STEP (\d+) ;", text, re.M)
if not units or not die:
    fail(f"{arguments.def_file} has no UNITS or DIEAREA")
dbu = int(units.group(1))
die_x1, die_y1 = int(die.group(3)), int(die.group(4))
steps = {axis: int(step) for axis, _, _, step in grids}
if "X" in steps and "Y" in steps:
    gcell_x, gcell_y = steps["X"], steps["Y"]
else:
    gcell_x = gcell_y = None

# Guides, net by net
# Global route counts a track on an edge between two gcells for each net that crosses it, on
# the layer's own direction, so a guide adds one to every edge inside it along that direction,
# once for each net. A guide several gcells wide across that direction shares its one track out
# among its rows or columns.
usage = {}
nets = 0
net_edges = {}
rectangles = 0


def close_net():
    for (layer, row, column), share in net_edges.items():
        grid = usage[layer]
        grid[row][column] += share
    net_edges.clear()


try:
    guides = open(arguments.guides)
except OSError as error:
    fail(str(error))
lines = guides.read().split("\n")
guides.close()
# A DEF written before global route has no gcell grid; the smallest guide is then one gcell
sizes = []
for line in lines:
    fields = line.split()
    if len(fields) == 5:
        try:
            sizes.append((int(fields[2]) - int(fields[0]), int(fields[3]) - int(fields[1])))
        except ValueError:
            fail(f"cannot read the guide '{line.strip()}'")
        if len(sizes) == 10000:
            break
if not sizes:
    fail(f"{arguments.guides} holds no guide")
if gcell_x is None:
    gcell_x = min(width for width, _ in sizes)
    gcell_y = min(height for _, height in sizes)
columns = (die_x1 + gcell_x - 1) // gcell_x
rows = (die_y1 + gcell_y - 1) // gcell_y
usage = {layer: [[0.0] * columns for _ in range(rows)] for layer in arguments.layers}
for line in lines:
    fields = line.split()
    if len(fields) == 1 and fields[0] == ")":
        close_net()
        nets += 1
        continue
    if len(fields) != 5:
        continue
    layer = fields[4]
    if layer not in usage:
        continue
    try:
        x0, y0, x1, y1 = (int(value) for value in fields[:4])
    except ValueError:
        fail(f"cannot read the guide '{line.strip()}'")
    rectangles += 1
    row0, row1 = max(0, y0 // gcell_y), min(rows - 1, (y1 - 1) // gcell_y)
    column0, column1 = max(0, x0 // gcell_x), min(columns - 1, (x1 - 1) // gcell_x)
    if LAYERS[layer][1] == "H":
        share = 1.0 / (row1 - row0 + 1)
        edges = [(row, column) for row in range(row0, row1 + 1) for column in range(column0, column1)]
    else:
        share = 1.0 / (column1 - column0 + 1)
        edges = [(row, column) for column in range(column0, column1 + 1) for row in range(row0, row1)]
    for row, column in edges:
        key = (layer, row, column)
        net_edges[key] = max(net_edges.get(key, 0.0), share)
close_net()
if rectangles == 0:
    fail(f"{arguments.guides} holds no guide on {' '.join(arguments.layers)}")

# Straps on the signal layers: the tracks that each takes from the gcells it crosses, by the
# part of the gcell that the strap and half a pitch of spacing on each side cover
strapped = {layer: [[0.0] * columns for _ in range(rows)] for layer in arguments.layers}
specials = text[text.find("\nSPECIALNETS"):text.find("\nEND SPECIALNETS")]
straps = 0
for layer, width, xa, ya, xb, yb in re.findall(
        r"(?:ROUTED|NEW) (M\d) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", specials):
    if layer not in strapped:
        continue
    straps += 1
    pitch, direction = LAYERS[layer]
    xa, ya, width = int(xa), int(ya), int(width)
    xb = xa if xb == "*" else int(xb)
    yb = ya if yb == "*" else int(yb)
    half = width / 2 + pitch * dbu / 2
    if direction == "V":
        across, along, step, other = (xa - half, xa + half), (min(ya, yb), max(ya, yb)), gcell_x, gcell_y
    else:
        across, along, step, other = (ya - half, ya + half), (min(xa, xb), max(xa, xb)), gcell_y, gcell_x
    for cross in range(max(0, int(across[0] // step)), int(across[1] // step) + 1):
        covered = min(across[1], (cross + 1) * step) - max(across[0], cross * step)
        if covered <= 0:
            continue
        for length in range(max(0, along[0] // other), (along[1] - 1) // other + 1):
            row, column = (length, cross) if direction == "V" else (cross, length)
            if row < rows and column < columns:
                strapped[layer][row][column] += covered / dbu / pitch


def capacity(layer, row, column):
    pitch, direction = LAYERS[layer]
    span = (gcell_y if direction == "H" else gcell_x) / dbu
    return max(0.0, (int(span / pitch) - strapped[layer][row][column]) * (1 - adjust.get(layer, 0.0)))


# Maps: usage over capacity, from blue (0) through green and yellow to red (1 and over)
def colour(ratio):
    ratio = max(0.0, min(1.0, ratio))
    stops = [(0.0, (30, 40, 140)), (0.35, (40, 160, 200)), (0.6, (60, 190, 80)),
             (0.8, (240, 220, 40)), (1.0, (220, 30, 30))]
    for (left, low), (right, high) in zip(stops, stops[1:]):
        if ratio <= right:
            part = (ratio - left) / (right - left)
            return bytes(round(a + (b - a) * part) for a, b in zip(low, high))
    return bytes(stops[-1][1])


gap = 6
height = len(arguments.layers) * (rows + gap) - gap
pixels = [bytearray(b"\x00\x00\x00" * columns) for _ in range(height)]
print(f"Routing demand by layer from {arguments.guides}: {nets} nets, {columns} x {rows} gcells of "
      f"{gcell_x / dbu:.2f} x {gcell_y / dbu:.2f} um, {straps} straps on {' '.join(arguments.layers)}. "
      "Each figure is the tracks that the guides take on the gcell edges of the layer's direction "
      "over the tracks left after the straps and the global-route adjustments.")
print()
print("| layer | mean usage | edges over 90% | edges over 100% | edges the straps fill | mean usage under straps | mean usage elsewhere |")
print("| --- | ---: | ---: | ---: | ---: | ---: | ---: |")
for index, layer in enumerate(arguments.layers):
    top = index * (rows + gap)
    total = over90 = over100 = blocked = 0
    used_sum = capacity_sum = 0.0
    under = [0.0, 0.0]
    clear = [0.0, 0.0]
    for row in range(rows):
        for column in range(columns):
            used = usage[layer][row][column]
            room = capacity(layer, row, column)
            start = 3 * column
            if room < 1.0:
                # Straps leave no whole track here; the guides only pass by, in the next row
                blocked += 1
                pixels[top + rows - 1 - row][start:start + 3] = b"\x80\x80\x80"
                continue
            ratio = used / room
            total += 1
            over90 += ratio > 0.9
            over100 += ratio > 1.0
            used_sum += used
            capacity_sum += room
            side = under if strapped[layer][row][column] > 0 else clear
            side[0] += used
            side[1] += room
            pixels[top + rows - 1 - row][start:start + 3] = colour(ratio)
    print(f"| {layer} | {100 * used_sum / capacity_sum:.1f}% | {over90} | {over100} | {blocked} | "
          + (f"{100 * under[0] / under[1]:.1f}%" if under[1] else "no straps")
          + f" | {100 * clear[0] / clear[1]:.1f}% |")


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


raw = b"".join(b"\x00" + bytes(line) for line in pixels)
with open(arguments.picture, "wb") as picture:
    picture.write(b"\x89PNG\r\n\x1a\n")
    picture.write(chunk(b"IHDR", struct.pack(">IIBBBBB", columns, height, 8, 2, 0, 0, 0)))
    picture.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    picture.write(chunk(b"IEND", b""))
print()
print(f"Maps in {arguments.picture}, {', '.join(arguments.layers)} from top to bottom, north up; "
      "blue is empty, green about 60%, yellow 80% and red full or over, grey where the straps leave no track.")
