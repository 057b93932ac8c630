# ============================================================================
# floorplan.py         Outline, macro rows, pins and channels
# ============================================================================

import math
import os
import re
import sys

import odb
from openroad import Design, Tech

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

UTILIZATION  = 0.53      # cells, taps and macros over the core
ASPECT       = 1.2       # core width over height
DIE_MARGIN   = 2.16      # um, core inset from the die on every side
CHANNEL      = 20.0      # um, pin channel between facing macros
MIN_BAND     = 24.0      # um, middle band between the two macro rows
POCKET       = 16.2      # um, open ends of each channel
RESERVE      = 5.4       # um, kept free at the foot of the south channels
TAP_DISTANCE = 25.0      # um, as the platform's tapcell script
PIN_PITCH    = 0.48      # um, ten tracks on M4 or M5
PIN_LENGTH   = 0.24      # um
PIN_KEEPOFF  = 4.0       # um, from a macro's edge to the nearest pin

# The outline was fixed at RTL freeze, from the frozen netlist at 53% and
# 1.2:1 (run r09). The derivation below still runs and is printed beside it.
FROZEN_CORE  = (269.460, 224.640)   # um, width and height

# ----------------------------------------------------------------------------
# Macro rows
# ----------------------------------------------------------------------------

# Columns run west to east, each with the side its pins face and its macros
# from south to north. A channel opens on the pin side of every column, and
# two backs abut. The south row holds what the receive path reads and the
# north row what the engine reads and the feedback port sends.
SOUTH_ROW = [
    ("east", ["eq0"]),
    ("west", ["eq1"]),
    ("east", ["eq2"]),
    ("west", ["fb0"]),
    ("west", ["fb1", "eq3"]),
]
NORTH_ROW = [
    ("east", ["cs0"]),
    ("west", ["cs1"]),
    ("east", ["cs2"]),
    ("west", ["ps0"]),
    ("east", ["ps1"]),
    ("west", ["ps2"]),
]

# Both orientations flip the macro upside down, so the south row shows its
# read data at the channel mouth and the north row its clock and address.
ORIENT = {"east": "R180", "west": "MX"}

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------

# Ports in order of increasing coordinate along each side.
PIN_SIDES = {
    "west":  ["rx_valid", "rx_ready", "rx_block", "rx_data"],
    "north": ["ce_data", "ce_row", "ce_block", "ce_valid", "ce_ready",
              "rst_n", "clk"],
    "east":  ["det_value", "det_label", "det_valid"],
    "south": ["scan_en", "scan_in", "scan_out",
              "apb_pclk", "apb_presetn", "apb_psel", "apb_penable",
              "apb_pwrite", "apb_paddr", "apb_pwdata", "apb_prdata",
              "apb_pready", "apb_pslverr",
              "pf_ready", "pf_valid", "pf_data"],
}
PIN_LAYER = {"west": "M4", "east": "M4", "north": "M5", "south": "M5"}


def um(value):
    return value / DBU


def dbu(value):
    return int(round(value * DBU))


def snap(value, step):
    return math.ceil(value / step - 1e-9) * step


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

tech = Tech()
design = Design(tech)
design.readDb(os.path.join(os.environ["RESULTS_DIR"], "1_synth.odb"))
block = design.getBlock()
db = block.getDataBase()
DBU = block.getDbUnitsPerMicron()
site = next(lib.findSite(os.environ["PLACE_SITE"]) for lib in db.getLibs()
            if lib.findSite(os.environ["PLACE_SITE"]))
site_width = um(site.getWidth())
site_height = um(site.getHeight())

macros = {}
macro_pattern = re.compile(r"u_(cs|ps|eq|fb)(\d)[./]u_macro$")
cell_area = 0.0
scan_growth = 0.0
for inst in block.getInsts():
    master = inst.getMaster()
    area = um(master.getWidth()) * um(master.getHeight())
    if master.isBlock():
        found = macro_pattern.search(inst.getName())
        if not found:
            sys.exit(f"floorplan: macro {inst.getName()} has no place in a row")
        macros[found.group(1) + found.group(2)] = inst
        continue
    cell_area += area

    # Every flop becomes a scan flop of the same drive after the floorplan.
    flop = re.match(r"DFFHQN?x(\d)_ASAP7_75t_(\w+)$", master.getName())
    if flop:
        twin = db.findMaster(f"SDFHx{flop.group(1)}_ASAP7_75t_{flop.group(2)}")
        if twin:
            scan_growth += um(twin.getWidth()) * um(twin.getHeight()) - area

wanted = {name for _, column in SOUTH_ROW + NORTH_ROW for name in column}
if set(macros) != wanted:
    sys.exit(f"floorplan: macros {sorted(set(macros) ^ wanted)} do not match the rows")

macro_area = sum(um(m.getMaster().getWidth()) * um(m.getMaster().getHeight())
                 for m in macros.values())
macro_width = max(um(m.getMaster().getWidth()) for m in macros.values())
row_height = max(um(m.getMaster().getHeight()) for m in macros.values())


def bus_key(name):
    found = re.match(r"(\w+?)(?:\[(\d+)\])?$", name)
    return found.group(1), int(found.group(2) or 0)


ports = {}
for bterm in block.getBTerms():
    if bterm.getSigType() not in ("POWER", "GROUND"):
        ports.setdefault(bus_key(bterm.getName())[0], []).append(bterm.getName())

side_of = {name: side for side, names in PIN_SIDES.items() for name in names}
if set(ports) != set(side_of):
    sys.exit(f"floorplan: ports {sorted(set(ports) ^ set(side_of))} have no side")
pin_count = {side: sum(len(ports[name]) for name in names)
             for side, names in PIN_SIDES.items()}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------


def row_width(row):
    width = 0.0
    for index, (side, _) in enumerate(row):
        width += macro_width
        if index + 1 < len(row) and (side == "east" or row[index + 1][0] == "west"):
            width += CHANNEL
    return width


def pin_span(side):
    return pin_count[side] * PIN_PITCH + 2 * PIN_KEEPOFF


# Taps come a row every TAP_DISTANCE plus two end caps, so their area is
# found by iterating on the outline that they depend on.
tap_master = db.findMaster(os.environ["TAP_CELL_NAME"])
tap_area = um(tap_master.getWidth()) * um(tap_master.getHeight())
content = cell_area + scan_growth + macro_area
taps = 0.0
for _ in range(3):
    core_area = (content + taps) / UTILIZATION
    height = math.sqrt(core_area / ASPECT)
    width = height * ASPECT
    taps = (height / site_height) * (width / TAP_DISTANCE + 2) * tap_area

# The rows and the pins beside them set a floor under the outline.
width = max(width,
            row_width(NORTH_ROW) + pin_span("north"),
            row_width(SOUTH_ROW) + pin_span("south"))
height = max(height,
             2 * row_height + MIN_BAND,
             row_height + pin_span("west"),
             row_height + pin_span("east"))
width = snap(width, site_width)
height = snap(height, site_height)
print(f"floorplan: derived core {width:.3f} x {height:.3f} um, frozen "
      f"{FROZEN_CORE[0]:.3f} x {FROZEN_CORE[1]:.3f} um")
width, height = FROZEN_CORE

core = (DIE_MARGIN, DIE_MARGIN, DIE_MARGIN + width, DIE_MARGIN + height)
die = (0, 0, width + 2 * DIE_MARGIN, height + 2 * DIE_MARGIN)
design.evalTclString(
    f"initialize_floorplan -die_area {{{' '.join(f'{v:.3f}' for v in die)}}}"
    f" -core_area {{{' '.join(f'{v:.3f}' for v in core)}}}"
    f" -site {os.environ['PLACE_SITE']}")
design.evalTclString(f"source {os.environ['MAKE_TRACKS']}")

print(f"floorplan: cells {cell_area:.0f} um2, scan growth {scan_growth:.0f} um2, "
      f"taps {taps:.0f} um2, macros {macro_area:.0f} um2")
print(f"floorplan: core {width:.3f} x {height:.3f} um, "
      f"utilization {100 * (content + taps) / (width * height):.1f}%")

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# place_macro moves a macro onto the M4 tracks of its pins, which can push a
# macro flush with the north edge out of the core. A shift by whole track
# pitches keeps the pins on track.
m4_pitch = db.getTech().findLayer("M4").getPitch()


def place_on_track(inst, x, y, orient):
    design.evalTclString(
        f"place_macro -macro_name {inst.getName()}"
        f" -location {{{x:.3f} {y:.3f}}} -orientation {orient}")
    overshoot = inst.getBBox().yMax() - dbu(core[3])
    if overshoot > 0:
        x_origin, y_origin = inst.getLocation()
        inst.setPlacementStatus("PLACED")
        inst.setLocation(x_origin, y_origin - m4_pitch * math.ceil(overshoot / m4_pitch))


channels = []


# Two macros stacked in a column stand one M4 pitch apart. Abutted, the
# lower one's first read-data pin (rd_out[0], 48 nm below its flipped top
# edge) faced the upper one's M4 obstruction at 48 nm, where wide metal
# wants 72 nm: the router's one marker in r14, r21, r23 and r25
# (u_store/fb_rdata[128] at u_fb1 under u_eq3). One pitch makes it 96 nm
# and keeps the pins on their tracks.
STACK_GAP = um(m4_pitch)


def place_row(row, x, y_base, flush_top):
    for index, (side, column) in enumerate(row):
        y = y_base
        for name in column:
            inst = macros[name]
            height = um(inst.getMaster().getHeight())
            if flush_top:
                y -= height
            place_on_track(inst, x, y, ORIENT[side])
            if not flush_top:
                y += height + STACK_GAP
        x += macro_width
        if index + 1 < len(row) and (side == "east" or row[index + 1][0] == "west"):
            channels.append((x, x + CHANNEL))
            x += CHANNEL


place_row(SOUTH_ROW, core[0], core[1], flush_top=False)
south_channels = channels[:]
place_row(NORTH_ROW, core[2] - row_width(NORTH_ROW), core[3], flush_top=True)
north_channels = channels[len(south_channels):]

south_top = core[1] + row_height
north_bottom = core[3] - row_height
south_east = core[0] + row_width(SOUTH_ROW)
north_west = core[2] - row_width(NORTH_ROW)

# ----------------------------------------------------------------------------
# Channels and reserve
# ----------------------------------------------------------------------------

# Soft blockages keep the global placer out of each channel but let the
# tree, hold and repair buffers in. The pocket at each end stays open for
# the registers beside the macro pins.
for x_low, x_high in north_channels:
    odb.dbBlockage_create(block, dbu(x_low), dbu(north_bottom + POCKET),
                          dbu(x_high), dbu(core[3] - POCKET)).setSoft()

# The south channels also keep a strip below their foot pocket free of
# logic. The macro enables of the equalizer and term stores are driven from
# that pocket, and the late change adds its gates there.
for x_low, x_high in south_channels:
    odb.dbBlockage_create(block, dbu(x_low), dbu(core[1]),
                          dbu(x_high), dbu(core[1] + RESERVE)).setSoft()
    odb.dbBlockage_create(block, dbu(x_low), dbu(core[1] + RESERVE + POCKET),
                          dbu(x_high), dbu(south_top - POCKET)).setSoft()

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# West and east pins are centred on the middle band, which the receive path
# crosses from west to east, and north and south pins on the free stretch of
# their edge. Every group keeps clear of the macro rows.
edges = {
    "west":  (south_top + PIN_KEEPOFF, core[3] - PIN_KEEPOFF,
              (south_top + north_bottom) / 2),
    "east":  (core[1] + PIN_KEEPOFF, north_bottom - PIN_KEEPOFF,
              (south_top + north_bottom) / 2),
    "north": (core[0] + PIN_KEEPOFF, north_west - PIN_KEEPOFF,
              (core[0] + north_west) / 2),
    "south": (south_east + PIN_KEEPOFF, core[2] - PIN_KEEPOFF,
              (south_east + core[2]) / 2),
}

for side, names in PIN_SIDES.items():
    order = []
    for name in names:
        order += sorted(ports[name], key=lambda port: bus_key(port)[1])
    low, high, anchor = edges[side]
    span = PIN_PITCH * (len(order) - 1)
    start = min(max(anchor - span / 2, low), high - span)
    layer = PIN_LAYER[side]
    for index, name in enumerate(order):
        along = start + index * PIN_PITCH
        if side == "west":
            location, size = (die[0], along), (PIN_LENGTH, 0.024)
        elif side == "east":
            location, size = (die[2], along), (PIN_LENGTH, 0.024)
        elif side == "north":
            location, size = (along, die[3]), (0.024, PIN_LENGTH)
        else:
            location, size = (along, die[1]), (0.024, PIN_LENGTH)
        design.evalTclString(
            f"place_pin -pin_name {{{name}}} -layer {layer} -force_to_die_boundary"
            f" -location {{{location[0]:.3f} {location[1]:.3f}}}"
            f" -pin_size {{{size[0]} {size[1]}}}")

# ----------------------------------------------------------------------------
# Floorplan DEF
# ----------------------------------------------------------------------------

for bterm in block.getBTerms():
    for pin in bterm.getBPins():
        pin.setPlacementStatus("FIRM")
for inst in macros.values():
    inst.setPlacementStatus("FIRM")

# The DEF carries the outline, macros, pins and blockages only. The flow
# removes dead logic before it reads the DEF, so cells would not match.
for inst in block.getInsts():
    if not inst.getMaster().isBlock():
        odb.dbInst_destroy(inst)

design.writeDef(os.environ["FLOORPLAN_DEF"])
