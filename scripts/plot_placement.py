# ============================================================================
# plot_placement.py    Placement picture coloured by unit
# ============================================================================

import struct
import sys
import zlib

import odb
from openroad import Design, Tech

SCALE = 3                 # pixels a micron

# Unit colours, by the first level of the instance name
COLOURS = {
    "u_engine":    (214, 96, 77),
    "u_equalizer": (67, 147, 195),
    "u_detector":  (33, 102, 172),
    "u_store":     (77, 175, 74),
    "u_feedback":  (152, 78, 163),
    "u_intake":    (255, 127, 0),
    "u_regs":      (166, 86, 40),
}
OTHER   = (150, 150, 150)
MACRO   = (60, 60, 60)
BLANK   = (255, 255, 255)
OUTLINE = (0, 0, 0)
PIN     = (230, 0, 0)

odb_path, png_path = sys.argv[1], sys.argv[2]
tech = Tech()
design = Design(tech)
design.readDb(odb_path)
block = design.getBlock()
micron = block.getDbUnitsPerMicron()
die = block.getDieArea()
width = int(die.dx() / micron * SCALE) + 1
height = int(die.dy() / micron * SCALE) + 1
pixels = [[BLANK] * width for _ in range(height)]


def fill(box, colour):
    x0 = int((box.xMin() - die.xMin()) / micron * SCALE)
    x1 = max(x0 + 1, int((box.xMax() - die.xMin()) / micron * SCALE))
    y0 = int((box.yMin() - die.yMin()) / micron * SCALE)
    y1 = max(y0 + 1, int((box.yMax() - die.yMin()) / micron * SCALE))
    for y in range(max(y0, 0), min(y1, height)):
        row = pixels[height - 1 - y]
        for x in range(max(x0, 0), min(x1, width)):
            row[x] = colour


# Cells, then macros on top
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or master.isFiller():
        continue
    unit = inst.getName().replace("\\", "").split("/")[0].split(".")[0]
    fill(inst.getBBox(), COLOURS.get(unit, OTHER))
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        fill(inst.getBBox(), MACRO)

# Pins
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            fill(box, PIN)

# Die outline
for x in range(width):
    pixels[0][x] = OUTLINE
    pixels[height - 1][x] = OUTLINE
for y in range(height):
    pixels[y][0] = OUTLINE
    pixels[y][width - 1] = OUTLINE

raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


with open(png_path, "wb") as png:
    png.write(b"\x89PNG\r\n\x1a\n")
    png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    png.write(chunk(b"IEND", b""))
print(f"plot_placement: {width} x {height} pixels written to {png_path}")
