# ============================================================================
# vt_share.py          SLVT share of the placed standard cells
# ============================================================================

import argparse
import collections
import re
import sys

from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("layout", help="database (.odb) or DEF")
parser.add_argument("--lef", action="append", default=[], help="LEF to read before a DEF")
parser.add_argument("--limit", type=float, default=35.0, help="largest SLVT share in percent")
args = parser.parse_args()

VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

tech = Tech()
design = Design(tech)
if args.layout.endswith(".def"):
    if not args.lef:
        sys.exit("vt_share: FAIL a DEF needs its LEFs (--lef)")
    for lef in args.lef:
        tech.readLef(lef)
    design.readDef(args.layout)
else:
    design.readDb(args.layout)
block = design.getBlock()
if block is None:
    sys.exit(f"vt_share: FAIL no block in {args.layout}")
print(f"vt_share: {args.layout}")

# ----------------------------------------------------------------------------
# Count by threshold voltage
# ----------------------------------------------------------------------------

# Fill, decap and tap cells are left out, because they have no function and
# the flow adds them all in one VT, which would dilute the share. What remains
# is the placed-cell count of the sign-off figures.
counts = collections.Counter()
unknown = collections.Counter()
for inst in block.getInsts():
    master = inst.getMaster()
    name = master.getName()
    if master.isBlock() or master.getType() in ("CORE_SPACER", "CORE_WELLTAP"):
        continue
    if name.startswith(("FILLER", "DECAP", "TAPCELL")):
        continue
    found = VT_SUFFIX.search(name)
    if found:
        counts[VT_NAMES[found.group(1)]] += 1
    else:
        unknown[name] += 1

total = sum(counts.values()) + sum(unknown.values())
if total == 0:
    sys.exit("vt_share: FAIL no standard cells found")

print(f"  {'VT':<6} {'cells':>9} {'share':>8}")
for vt in ("SLVT", "LVT", "RVT", "SRAM"):
    print(f"  {vt:<6} {counts[vt]:9d} {100 * counts[vt] / total:7.1f}%")
for name, count in unknown.most_common():
    print(f"  {name:<6} {count:9d}  no VT in the master name")

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

share = 100 * counts["SLVT"] / total
if unknown:
    sys.exit(f"vt_share: FAIL {sum(unknown.values())} cells of unknown VT")
if share > args.limit:
    sys.exit(f"vt_share: FAIL SLVT {share:.1f}% of {total} cells, limit {args.limit:.1f}%")
print(f"vt_share: PASS SLVT {share:.1f}% of {total} cells, limit {args.limit:.1f}%")
