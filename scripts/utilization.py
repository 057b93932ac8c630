# ============================================================================
# utilization.py       Core utilization and outline of a layout
# ============================================================================

import argparse
import sys

from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("layout", help="database (.odb) or DEF")
parser.add_argument("--lef", action="append", default=[], help="LEF to read before a DEF")
parser.add_argument("--utilization", nargs=2, type=float, metavar=("LOW", "HIGH"),
                    help="percent band the utilization must lie in")
parser.add_argument("--aspect", nargs=2, type=float, metavar=("LOW", "HIGH"), default=(1.18, 1.22),
                    help="band for core width (east-west) over height")
args = parser.parse_args()

failures = []


def verdict(condition, message):
    print(f"utilization: {'PASS' if condition else 'FAIL'} {message}")
    if not condition:
        failures.append(message)


# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

tech = Tech()
design = Design(tech)
if args.layout.endswith(".def"):
    if not args.lef:
        sys.exit("utilization: FAIL a DEF needs its LEFs (--lef)")
    for lef in args.lef:
        tech.readLef(lef)
    design.readDef(args.layout)
else:
    design.readDb(args.layout)
block = design.getBlock()
if block is None:
    sys.exit(f"utilization: FAIL no block in {args.layout}")
dbu = block.getDbUnitsPerMicron()
print(f"utilization: {args.layout}")

# ----------------------------------------------------------------------------
# Areas
# ----------------------------------------------------------------------------

# Taps and tie cells count as cells, fill and decap do not, as in the
# sign-off placement figures.
cell_area = 0.0
macro_area = 0.0
cell_count = 0
macro_count = 0
for inst in block.getInsts():
    master = inst.getMaster()
    area = master.getWidth() * master.getHeight() / dbu ** 2
    if master.isBlock():
        macro_area += area
        macro_count += 1
    elif master.getType() == "CORE_SPACER" or master.getName().startswith(("FILLER", "DECAP")):
        continue
    else:
        cell_area += area
        cell_count += 1

core = block.getCoreArea()
core_width = core.dx() / dbu
core_height = core.dy() / dbu
core_area = core_width * core_height

if core_area <= 0 or cell_count == 0:
    sys.exit(f"utilization: FAIL nothing to measure (core {core_area:.0f} um2, {cell_count} cells)")

aspect = core_width / core_height
utilization = 100 * (cell_area + macro_area) / core_area

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

print(f"  {'core':<14} {core_width:9.1f} x {core_height:.1f} um  {core_area:9.0f} um2")
print(f"  {'cells':<14} {cell_count:9d}  {cell_area:21.0f} um2")
print(f"  {'macros':<14} {macro_count:9d}  {macro_area:21.0f} um2")

verdict(args.aspect[0] <= aspect <= args.aspect[1],
        f"aspect {aspect:.3f}, limit {args.aspect[0]:.2f} to {args.aspect[1]:.2f}")
if args.utilization:
    low, high = args.utilization
    verdict(low <= utilization <= high, f"utilization {utilization:.1f}%, limit {low:.1f} to {high:.1f}%")
else:
    print(f"utilization: utilization {utilization:.1f}%, no limit at this stage")

if failures:
    sys.exit(f"utilization: {len(failures)} checks failed")
print("utilization: all checks passed")
