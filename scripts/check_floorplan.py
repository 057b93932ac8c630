# ============================================================================
# check_floorplan.py   Placed design against floorplan and scan targets
# ============================================================================

import os
import re
import sys
import tomllib
from pathlib import Path

from openroad import Design, Tech

PROJECT = Path(__file__).resolve().parents[1]

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

UTILIZATION    = (52.0, 60.0)   # percent at placement, 53 at the floorplan
ASPECT         = (1.17, 1.23)   # core width over height
CHANNEL        = (19.5, 20.5)   # um between facing macros
FLUSH          = 0.3            # um, about a row, off a core edge or a stacked macro
CHANNEL_COVER  = 0.5            # share of a channel under a soft blockage
SPILL          = 5.4            # um past a blockage edge, twenty rows
ORIENTATIONS   = {"MX", "R180"}
MACRO_COUNT    = 12
SOUTH_STORES   = {"eq", "fb"}
CLK_CHAINS     = 8
APB_CHAINS     = 1

PIN_SIDES = [
    (r"rx_", "west"),
    (r"ce_|clk$|rst_n$", "north"),
    (r"det_", "east"),
    (r"pf_|apb_|scan_", "south"),
]

PASS_THROUGH = re.compile(r"^(BUF|INV|HB|CKINV|DLL|DHL)")
SCAN_FLOP = re.compile(r"^SDF")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL)")
ICG = re.compile(r"^ICG")

failures = []


def check(condition, message):
    print(f"check_floorplan: {'PASS' if condition else 'FAIL'} {message}")
    if not condition:
        failures.append(message)


def um(value):
    return value / dbu


# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

source = os.environ["CHECK_INPUT"]
tech = Tech()
design = Design(tech)
if source.endswith(".def"):
    for lef in [os.environ["TECH_LEF"], os.environ["SC_LEF"]] + os.environ["ADDITIONAL_LEFS"].split():
        tech.readLef(lef)
    design.readDef(source)
else:
    design.readDb(source)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
limits = tomllib.loads((PROJECT / "signoff" / "msp.limits.toml").read_text())
print(f"check_floorplan: {source}")

core = block.getCoreArea()
die = block.getDieArea()

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

core_width = um(core.dx())
core_height = um(core.dy())
aspect = core_width / core_height
check(ASPECT[0] <= aspect <= ASPECT[1],
      f"core {core_width:.1f} x {core_height:.1f} um, aspect {aspect:.3f}")

cell_area = 0.0
macro_area = 0.0
for inst in block.getInsts():
    master = inst.getMaster()
    area = um(master.getWidth()) * um(master.getHeight())
    if master.isBlock():
        macro_area += area
    elif not master.getName().startswith(("FILLER", "DECAP")):
        cell_area += area
utilization = 100 * (cell_area + macro_area) / (core_width * core_height)
check(UTILIZATION[0] <= utilization <= UTILIZATION[1],
      f"utilization {utilization:.1f}% (cells {cell_area:.0f} um2, macros {macro_area:.0f} um2)")

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
check(len(macros) == MACRO_COUNT, f"{len(macros)} macros placed")


def pin_side(inst):
    box = inst.getBBox()
    xs = [iterm.getBBox().xMin() for iterm in inst.getITerms()
          if iterm.getSigType() not in ("POWER", "GROUND")]
    return "west" if sum(xs) / len(xs) < (box.xMin() + box.xMax()) / 2 else "east"


def overlap(low_a, high_a, low_b, high_b):
    return max(0, min(high_a, high_b) - max(low_a, low_b))


def store_of(inst):
    found = re.search(r"u_(cs|ps|eq|fb)\d", inst.getName())
    return found.group(1) if found else None


channels = {}
for inst in macros:
    name = inst.getName()
    box = inst.getBBox()
    check(inst.getOrient() in ORIENTATIONS, f"{name} is {inst.getOrient()}")

    side = pin_side(inst)
    facing = []
    for other in macros:
        other_box = other.getBBox()
        if other is inst or not overlap(box.yMin(), box.yMax(), other_box.yMin(), other_box.yMax()):
            continue
        gap = um(other_box.xMin() - box.xMax()) if side == "east" else um(box.xMin() - other_box.xMax())
        if CHANNEL[0] <= gap <= CHANNEL[1]:
            facing.append(other)
    check(len(facing) > 0, f"{name} pins face {side} onto a {CHANNEL[0]:.0f} um channel")
    for other in facing:
        other_box = other.getBBox()
        edges = (box.xMax(), other_box.xMin()) if side == "east" else (other_box.xMax(), box.xMin())
        low, high = channels.get(edges, (box.yMin(), box.yMax()))
        channels[edges] = (min(low, box.yMin(), other_box.yMin()), max(high, box.yMax(), other_box.yMax()))

    store = store_of(inst)
    south = store in SOUTH_STORES
    edge = core.yMin() if south else core.yMax()
    stacked = [other for other in macros if other is not inst
               and overlap(box.xMin(), box.xMax(), other.getBBox().xMin(), other.getBBox().xMax())
               and min(abs(other.getBBox().yMin() - box.yMax()),
                       abs(box.yMin() - other.getBBox().yMax())) <= FLUSH * dbu]
    touches = min(abs(box.yMin() - edge), abs(box.yMax() - edge)) <= FLUSH * dbu
    check(store is not None and (touches or stacked),
          f"{name} sits in the {'south' if south else 'north'} row, flush with the core edge")

south_row = [m for m in macros if store_of(m) in SOUTH_STORES]
north_row = [m for m in macros if store_of(m) not in SOUTH_STORES]
if south_row and north_row:
    west = min(m.getBBox().xMin() for m in south_row)
    east = max(m.getBBox().xMax() for m in north_row)
    check(um(west - core.xMin()) <= FLUSH, "south row flush with the west core edge")
    check(um(core.xMax() - east) <= FLUSH, "north row flush with the east core edge")

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

soft = [b.getBBox() for b in block.getBlockages() if b.isSoft()]

for (x_low, x_high), (y_low, y_high) in sorted(channels.items()):
    area = (x_high - x_low) * (y_high - y_low)
    covered = sum(overlap(x_low, x_high, b.xMin(), b.xMax()) * overlap(y_low, y_high, b.yMin(), b.yMax())
                  for b in soft)
    check(covered >= CHANNEL_COVER * area,
          f"channel at x {um(x_low):.1f} to {um(x_high):.1f} um is {100 * covered / area:.0f}% soft blockage")


# Inside a channel only buffers, inverters, clock gates and the registers on
# the macro pins may sit, the last possibly behind a repair buffer. The
# detailed placer may spill a cell a little past a blockage edge.
def on_macro_pin(inst, depth=0):
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if not net or net.getSigType() in ("POWER", "GROUND"):
            continue
        for other in net.getITerms():
            neighbour = other.getInst()
            if neighbour.getMaster().isBlock():
                return True
            if (depth < 2 and neighbour.getName() != inst.getName()
                    and PASS_THROUGH.match(neighbour.getMaster().getName())
                    and on_macro_pin(neighbour, depth + 1)):
                return True
    return False


intruders = []
for inst in block.getInsts():
    master = inst.getMaster()
    name = master.getName()
    if master.isBlock() or PASS_THROUGH.match(name) or ICG.match(name) or master.getType() in ("CORE_WELLTAP", "CORE_SPACER"):
        continue
    x, y = inst.getLocation()
    x += master.getWidth() // 2
    y += master.getHeight() // 2
    if not any(b.xMin() < x < b.xMax() and b.yMin() + SPILL * dbu < y < b.yMax() - SPILL * dbu for b in soft):
        continue
    if not ((SCAN_FLOP.match(name) or PLAIN_FLOP.match(name)) and on_macro_pin(inst)):
        intruders.append(inst.getName())
check(not intruders, f"{len(intruders)} logic cells inside the channel blockages "
      f"{' '.join(intruders[:3])}")

# The late change needs free space at the foot of each equalizer and term
# channel, where the macro enables are driven.
for (x_low, x_high), (y_low, y_high) in sorted(channels.items()):
    if y_low > core.yMin() + FLUSH * dbu:
        continue
    reserved = [b for b in soft if b.yMin() <= y_low + FLUSH * dbu
                and overlap(x_low, x_high, b.xMin(), b.xMax()) >= 0.9 * (x_high - x_low)]
    check(bool(reserved), f"channel at x {um(x_low):.1f} um keeps a reserve at its foot")

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

top_layer = tech.getDB().getTech().findLayer(limits["routing"]["top_layer"])
wrong_side = []
high_pins = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    expected = next(side for pattern, side in PIN_SIDES if re.match(pattern, name))
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            if box.xMin() <= die.xMin():
                side = "west"
            elif box.xMax() >= die.xMax():
                side = "east"
            elif box.yMax() >= die.yMax():
                side = "north"
            elif box.yMin() <= die.yMin():
                side = "south"
            else:
                side = "inside"
            if side != expected:
                wrong_side.append(f"{name} on the {side} side, not {expected}")
            if box.getTechLayer().getRoutingLevel() > top_layer.getRoutingLevel():
                high_pins.append(name)
check(not wrong_side, f"{len(wrong_side)} pins off their side" + "".join(f"\n    {pin}" for pin in wrong_side[:5]))
check(not high_pins, f"{len(high_pins)} pins above {top_layer.getName()} {' '.join(high_pins[:3])}")

# ----------------------------------------------------------------------------
# Routing layers and grid
# ----------------------------------------------------------------------------

check(os.environ.get("MAX_ROUTING_LAYER") == limits["routing"]["top_layer"],
      f"signal routing stops at {os.environ.get('MAX_ROUTING_LAYER')}")

supply_top = tech.getDB().getTech().findLayer(limits["routing"]["top_supply_layer"])
supplies = [net for net in block.getNets() if net.getSigType() in ("POWER", "GROUND")]
check(len(supplies) >= 2, f"{len(supplies)} supply nets")
for net in supplies:
    layers = {box.getTechLayer().getName() for swire in net.getSWires() for box in swire.getWires()
              if box.getTechLayer() and box.getTechLayer().getType() == "ROUTING"}
    check({"M8", "M9"} <= layers and all(tech.getDB().getTech().findLayer(layer).getRoutingLevel()
                                         <= supply_top.getRoutingLevel() for layer in layers),
          f"{net.getName()} grid on {' '.join(sorted(layers)) or 'no layer'}")

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and iterm.getNet():
            return iterm.getNet()
    return None


def chain_next(net, depth=0):
    found = []
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        if SCAN_FLOP.match(master) and iterm.getMTerm().getName() == "SI":
            found.append(inst)
        elif PASS_THROUGH.match(master) and depth < 8 and iterm.getMTerm().getName() in ("A", "D"):
            following = output_net(inst)
            if following:
                found += chain_next(following, depth + 1)
    found += [bterm for bterm in net.getBTerms() if bterm.getName().startswith("scan_out")]
    return found


clock_roots = {}


def clock_root(net, depth=0):
    if net is None or depth > 64:
        return None
    if net.getName() in clock_roots:
        return clock_roots[net.getName()]
    root = None
    for bterm in net.getBTerms():
        root = bterm.getName()
    for iterm in net.getITerms():
        if root or not iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        pin = "CLK" if ICG.match(master) else "A"
        if ICG.match(master) or PASS_THROUGH.match(master):
            source_pin = inst.findITerm(pin)
            root = clock_root(source_pin.getNet() if source_pin else None, depth + 1)
    clock_roots[net.getName()] = root
    return root


scan_flops = {inst.getName() for inst in block.getInsts() if SCAN_FLOP.match(inst.getMaster().getName())}
plain_flops = [inst.getName() for inst in block.getInsts() if PLAIN_FLOP.match(inst.getMaster().getName())]
check(bool(scan_flops) and not plain_flops,
      f"{len(scan_flops)} scan flops, {len(plain_flops)} flops outside scan {' '.join(plain_flops[:3])}")

chained = set()
for index in range(CLK_CHAINS + APB_CHAINS):
    start = block.findBTerm(f"scan_in[{index}]")
    end = f"scan_out[{index}]"
    domain = "clk" if index < CLK_CHAINS else "apb_pclk"
    net = start.getNet() if start else None
    length = 0
    problem = None
    while net is not None:
        following = chain_next(net)
        if not following:
            problem = "stops short of its scan output"
            break
        if len(following) > 1:
            problem = f"forks {len(following)} ways"
            break
        if not hasattr(following[0], "getMaster"):
            if following[0].getName() != end:
                problem = f"ends at {following[0].getName()}"
            break
        flop = following[0]
        if flop.getName() in chained:
            problem = f"meets {flop.getName()} twice"
            break
        chained.add(flop.getName())
        length += 1
        if clock_root(flop.findITerm("CLK").getNet()) != domain:
            problem = f"holds {flop.getName()} off {domain}"
            break
        net = flop.findITerm("QN").getNet()
    check(start is not None and problem is None and length > 0,
          f"chain {index} on {domain}: {length} flops{', ' + problem if problem else ''}")

check(chained == scan_flops, f"{len(scan_flops - chained)} scan flops on no chain")

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if failures:
    sys.exit(f"check_floorplan: {len(failures)} checks failed")
print("check_floorplan: all checks passed")
