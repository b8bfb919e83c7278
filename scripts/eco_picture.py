#!/usr/bin/env python3
"""Picture of the cells around an ECO: released cells grey, fillers pale, new cells red."""
import argparse
import pathlib
import re
import struct
import zlib

parser = argparse.ArgumentParser()
parser.add_argument("def_file", type=pathlib.Path)
parser.add_argument("cells", type=pathlib.Path, help="names of the cells the ECO added, one a line")
parser.add_argument("output", type=pathlib.Path)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--pixels-per-um", type=float, default=16)
parser.add_argument("--margin-um", type=float, default=4)
parser.add_argument("--share", type=float, default=0.9, help="share of the new cells the picture must hold")
arguments = parser.parse_args()

sizes = {}
for path in arguments.lef:
    macro = None
    for line in pathlib.Path(path).read_text(errors="replace").splitlines():
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["SIZE"] and macro:
            sizes[macro] = (float(words[1]), float(words[3]))

new_names = {name.replace("\\", "") for name in arguments.cells.read_text().split()}
component = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
scale = 1000.0
cells = []
with open(arguments.def_file) as handle:
    inside = False
    for line in handle:
        if line.startswith("UNITS DISTANCE MICRONS"):
            scale = float(line.split()[3])
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        match = component.match(line) if inside else None
        if match:
            name, master, x, y, orient = match.groups()
            width, height = sizes.get(master, (0.0, 0.0))
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            cells.append((name.replace("\\", ""), master, int(x) / scale, int(y) / scale, width, height))

added = [c for c in cells if c[0] in new_names]
if not added:
    raise SystemExit("eco picture: none of the new cells is in the layout")

# the area that holds the given share of the new cells, centred on their median
xs = sorted(c[2] for c in added)
ys = sorted(c[3] for c in added)
cut = int(len(added) * (1 - arguments.share) / 2)
x_low, x_high = xs[cut] - arguments.margin_um, xs[len(xs) - 1 - cut] + arguments.margin_um
y_low, y_high = ys[cut] - arguments.margin_um, ys[len(ys) - 1 - cut] + arguments.margin_um
ppu = arguments.pixels_per_um
width = max(1, int((x_high - x_low) * ppu))
height = max(1, int((y_high - y_low) * ppu))
if width * height > 40_000_000:
    raise SystemExit(f"eco picture: area {x_high - x_low:.0f} x {y_high - y_low:.0f} um is too large at {ppu} px/um")
pixels = bytearray(b"\xff\xff\xff" * width * height)


def fill(x0, y0, x1, y1, colour, outline=None):
    left = max(0, int((x0 - x_low) * ppu))
    right = min(width, int((x1 - x_low) * ppu))
    top = max(0, int((y_high - y1) * ppu))
    bottom = min(height, int((y_high - y0) * ppu))
    for row in range(top, bottom):
        for column in range(left, right):
            edge = outline and (row in (top, bottom - 1) or column in (left, right - 1))
            offset = 3 * (row * width + column)
            pixels[offset:offset + 3] = bytes(outline if edge else colour)


inside_count = 0
for name, master, x, y, w, h in cells:
    if x + w < x_low or x > x_high or y + h < y_low or y > y_high or name in new_names:
        continue
    filler = master.startswith(("FILLER", "DECAP", "TAPCELL"))
    fill(x, y, x + w, y + h, (236, 236, 236) if filler else (170, 170, 170), (120, 120, 120))
for name, master, x, y, w, h in added:
    if x_low <= x <= x_high and y_low <= y <= y_high:
        inside_count += 1
    fill(x, y, x + w, y + h, (220, 40, 40), (120, 0, 0))

raw = b"".join(b"\x00" + bytes(pixels[3 * width * row:3 * width * (row + 1)]) for row in range(height))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)) \
    + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
arguments.output.write_bytes(png)
print(f"eco picture: {x_low:.1f} to {x_high:.1f} um by {y_low:.1f} to {y_high:.1f} um, "
      f"{inside_count} of {len(added)} new cells shown, {width} x {height} px")
