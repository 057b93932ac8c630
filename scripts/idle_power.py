# ============================================================================
# idle_power.py        Idle against full-load cell power at TT
# ============================================================================

import argparse
import atexit
import json
import re
import shutil
import sys
import tempfile
from pathlib import Path

from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("layout", help="placed or later database (.odb)")
parser.add_argument("--sdc", required=True)
parser.add_argument("--lib", action="append", required=True, help="TT Liberty, cells and macros")
parser.add_argument("--rc", help="Tcl that sets layer and wire RC, for a database without SPEF")
parser.add_argument("--spef")
parser.add_argument("--scope", default="msp_tb/dut")
parser.add_argument("--idle", nargs=2, required=True, metavar=("START", "END"),
                    help="SAIF of the idle run cut at the start and at the end of its window")
parser.add_argument("--load", nargs=2, required=True, metavar=("START", "END"),
                    help="SAIF of the workload run cut likewise")
parser.add_argument("--limit", type=float, default=15.0, help="largest idle share in percent")
parser.add_argument("--annotated", type=float, default=95.0, help="least share of annotated pins in percent")
args = parser.parse_args()


def fail(message):
    sys.exit(f"idle_power: FAIL {message}")


# ----------------------------------------------------------------------------
# Activity windows
# ----------------------------------------------------------------------------

# Both cut runs are the same simulation, so their dumps hold the same nets in
# the same order. Every net line is subtracted, and any other line that is
# not the same in both files stops the script.
NET_LINE = re.compile(r"^(\s*\((\S+)) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB (\d+)\) \(TC (\d+)\)\)\s*$")
DURATION_LINE = re.compile(r"^\s*\(DURATION (\d+)\)\s*$")
INSTANCE_LINE = re.compile(r"^\s*\(INSTANCE ")


# The netlist keeps flattened names such as u_detector/_10425_, and a SAIF
# name cannot hold a slash. Both the dump and the database take a dot there.
def dotted(line):
    return line.replace("/", ".")


def window(start_path, end_path, out_path):
    duration = None
    nets = 0
    with open(start_path) as start, open(end_path) as end, open(out_path, "w") as out:
        for number, (before, after) in enumerate(zip(start, end, strict=True), 1):
            net_before = NET_LINE.match(before)
            net_after = NET_LINE.match(after)
            dur_before = DURATION_LINE.match(before)
            dur_after = DURATION_LINE.match(after)
            if net_before and net_after and net_before.group(2) == net_after.group(2):
                counts = [int(net_after.group(k)) - int(net_before.group(k)) for k in range(3, 9)]
                if min(counts) < 0:
                    fail(f"{end_path}:{number} counts fall between the cuts")
                out.write(f"{dotted(net_after.group(1))} (T0 {counts[0]}) (T1 {counts[1]}) (TZ {counts[2]}) "
                          f"(TX {counts[3]}) (TB {counts[4]}) (TC {counts[5]}))\n")
                nets += 1
            elif dur_before and dur_after:
                duration = int(dur_after.group(1)) - int(dur_before.group(1))
                out.write(f"(DURATION {duration})\n")
            elif before.strip().startswith("(TIMESCALE") and before.split() != ["(TIMESCALE", "1ps)"]:
                fail(f"{start_path}:{number} timescale is not 1ps")
            elif before == after and not NET_LINE.match(before):
                out.write(dotted(after) if INSTANCE_LINE.match(after) else after)
            else:
                fail(f"{start_path} and {end_path} differ at line {number}")
    if not duration or duration <= 0 or nets == 0:
        fail(f"empty window between {start_path} and {end_path}")
    return duration, nets


scratch = Path(tempfile.mkdtemp(prefix="idle_power_"))
atexit.register(shutil.rmtree, scratch, True)
windows = {name: window(*cuts, scratch / f"{name}.saif") for name, cuts in (("load", args.load), ("idle", args.idle))}

# ----------------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------------

tech = Tech()
design = Design(tech)
design.readDb(args.layout)
print(f"idle_power: {args.layout}")


def tcl(command):
    return design.evalTclString(command)


def report(command):
    return tcl(f"sta::redirect_string_begin; {command}; sta::redirect_string_end")


for lib in args.lib:
    tcl(f"read_liberty {lib}")
tcl(f"read_sdc {args.sdc}")
if args.spef:
    tcl(f"read_spef {args.spef}")
elif args.rc:
    tcl(f"source {args.rc}")
    tcl("estimate_parasitics -placement")
else:
    fail("no parasitics (give --spef or --rc)")
tcl("set_propagated_clock [all_clocks]")

# Renamed once the constraints have found their pins
block = design.getBlock()
for inst in block.getInsts():
    name = inst.getName()
    if "/" in name:
        if block.findInst(dotted(name)):
            fail(f"{name} and {dotted(name)} are both instances")
        inst.rename(dotted(name))

# ----------------------------------------------------------------------------
# Power of each window
# ----------------------------------------------------------------------------

ANNOTATION_ROW = re.compile(r"^(\w+)\s+(\d+)$")


# The report gives one count of pins for each source of activity.
def annotated_share(report):
    counts = {}
    for line in report.splitlines():
        row = ANNOTATION_ROW.match(line.strip())
        if not row:
            fail(f"unparsed line in the activity annotation report: {line}")
        counts[row.group(1)] = int(row.group(2))
    pins = sum(counts.values())
    if "saif" not in counts or pins == 0:
        fail("no pin annotated from the activity file")
    return 100 * counts["saif"] / pins


def cell_power(name, saif, duration, nets):
    tcl(f"read_saif -scope {args.scope} {saif}")
    share = annotated_share(report("report_activity_annotation"))
    if share < args.annotated:
        fail(f"{name}: {share:.1f}% of pins annotated, {args.annotated:.0f}% needed")
    groups = json.loads(report("report_power -format json -digits 6"))
    for key in ("total", "macro"):
        if key not in {group.lower() for group in groups}:
            fail(f"{name}: no {key} group in the power report")
    groups = {group.lower(): values for group, values in groups.items()}
    cells = {part: groups["total"][part] - groups["macro"][part] - groups.get("pad", {}).get(part, 0.0)
             for part in ("internal", "switching", "leakage", "total")}
    print(f"idle_power: {name} window {duration / 1e6:.2f} us, {nets} nets, {share:.1f}% of pins annotated")
    return cells, groups


load, load_groups = cell_power("load", scratch / "load.saif", *windows["load"])
idle, idle_groups = cell_power("idle", scratch / "idle.saif", *windows["idle"])

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

COLUMNS = ("internal", "switching", "leakage", "sequential", "combinational", "clock", "macro")
print(f"  {'mW':<6}" + "".join(f"{column:>14}" for column in COLUMNS) + f"{'cells':>14}")
for name, cells, groups in (("load", load, load_groups), ("idle", idle, idle_groups)):
    values = [cells[part] for part in COLUMNS[:3]] + [groups[group]["total"] for group in COLUMNS[3:]]
    print(f"  {name:<6}" + "".join(f"{1e3 * value:14.3f}" for value in values) + f"{1e3 * cells['total']:14.3f}")

if load["total"] <= 0:
    fail("no power under load")
ratio = 100 * idle["total"] / load["total"]
if ratio > args.limit:
    fail(f"idle cell power {ratio:.1f}% of full load, limit {args.limit:.1f}%")
print(f"idle_power: PASS idle cell power {ratio:.1f}% of full load, limit {args.limit:.1f}%")
