# ============================================================================
# plot_congestion.py   Global-route guide density picture
# ============================================================================

# Each gcell is coloured by its highest guide count over M2 to M7, divided
# by the tracks that the layer offers there. Guides are counted whole, so a
# gcell with many pin connections reads high although the router's own
# accounting finds room. The scale is relative: white is empty, yellow half
# the 99th percentile, red at it, black above it.
#
#   openroad -python -exit scripts/plot_congestion.py DATABASE GUIDES PNG

import struct
import sys
import zlib
from bisect import bisect_right

from openroad import Design, Tech

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
SCALE  = 3                 # pixels a micron

odb_path, guide_path, png_path = sys.argv[-3:]
tech = Tech()
design = Design(tech)
design.readDb(odb_path)
block = design.getBlock()
micron = block.getDbUnitsPerMicron()
die = block.getDieArea()

grid = block.getGCellGrid()
xs = sorted(set(grid.getGridX()))
ys = sorted(set(grid.getGridY()))
if len(xs) < 2 or len(ys) < 2:
    sys.exit("plot_congestion: the database has no gcell grid")
xs.append(die.xMax())
ys.append(die.yMax())
columns = len(xs) - 1
rows = len(ys) - 1

# Tracks a gcell offers on each layer
pitch = {}
vertical = {}
for name in LAYERS:
    layer = tech.getDB().getTech().findLayer(name)
    pitch[name] = layer.getPitch()
    vertical[name] = layer.getDirection() == "VERTICAL"

use = {name: [[0] * columns for _ in range(rows)] for name in LAYERS}

# Guides
guides = 0
with open(guide_path) as handle:
    for line in handle:
        fields = line.split()
        if len(fields) != 5 or fields[4] not in use:
            continue
        x0, y0, x1, y1 = (int(value) for value in fields[:4])
        layer = fields[4]
        c0 = max(0, bisect_right(xs, x0) - 1)
        c1 = min(columns - 1, bisect_right(xs, x1 - 1) - 1)
        r0 = max(0, bisect_right(ys, y0) - 1)
        r1 = min(rows - 1, bisect_right(ys, y1 - 1) - 1)
        for row in range(r0, r1 + 1):
            for column in range(c0, c1 + 1):
                use[layer][row][column] += 1
        guides += 1
if guides == 0:
    sys.exit("plot_congestion: no guide on M2 to M7 was read")

ratio = [[0.0] * columns for _ in range(rows)]
for name in LAYERS:
    for row in range(rows):
        for column in range(columns):
            span = (ys[row + 1] - ys[row]) if not vertical[name] else (xs[column + 1] - xs[column])
            tracks = max(1, span // pitch[name])
            ratio[row][column] = max(ratio[row][column], use[name][row][column] / tracks)


values = sorted(value for line in ratio for value in line)
reference = max(values[int(0.99 * (len(values) - 1))], 1e-9)
ratio = [[value / reference for value in line] for line in ratio]


def colour(value):
    if value > 1.0:
        return (0, 0, 0)
    if value < 0.5:
        level = int(255 * (1 - 2 * value))
        return (255, 255, level)
    level = int(255 * (2 - 2 * value))
    return (255, level, 0)


width = int(die.dx() / micron * SCALE) + 1
height = int(die.dy() / micron * SCALE) + 1
pixels = [[(255, 255, 255)] * width for _ in range(height)]
for row in range(rows):
    for column in range(columns):
        x0 = int((xs[column] - die.xMin()) / micron * SCALE)
        x1 = int((xs[column + 1] - die.xMin()) / micron * SCALE)
        y0 = int((ys[row] - die.yMin()) / micron * SCALE)
        y1 = int((ys[row + 1] - die.yMin()) / micron * SCALE)
        shade = colour(ratio[row][column])
        for y in range(max(y0, 0), min(y1, height)):
            line = pixels[height - 1 - y]
            for x in range(max(x0, 0), min(x1, width)):
                line[x] = shade

# Macro outlines
for inst in block.getInsts():
    if not inst.getMaster().isBlock():
        continue
    box = inst.getBBox()
    x0 = int((box.xMin() - die.xMin()) / micron * SCALE)
    x1 = int((box.xMax() - die.xMin()) / micron * SCALE)
    y0 = int((box.yMin() - die.yMin()) / micron * SCALE)
    y1 = int((box.yMax() - die.yMin()) / micron * SCALE)
    for x in range(max(x0, 0), min(x1, width)):
        pixels[height - 1 - y0][x] = (60, 60, 60)
        pixels[height - 1 - min(y1, height - 1)][x] = (60, 60, 60)
    for y in range(max(y0, 0), min(y1, height)):
        pixels[height - 1 - y][x0] = (60, 60, 60)
        pixels[height - 1 - y][min(x1, width - 1)] = (60, 60, 60)

raw = b"".join(b"\x00" + bytes(value for pixel in line for value in pixel) for line in pixels)


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


with open(png_path, "wb") as png:
    png.write(b"\x89PNG\r\n\x1a\n")
    png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    png.write(chunk(b"IEND", b""))

print(f"plot_congestion: {guides} guides, {columns} x {rows} gcells, "
      f"99th percentile {100 * reference:.0f}% of the tracks, written to {png_path}")
