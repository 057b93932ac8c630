#!/usr/bin/env python3
# ============================================================================
# reset_xcheck.py      Four-state reset simulation on the netlist
# ============================================================================

import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

from scan_shift import PROJECT, CheckError, write_cell_models

CELL = re.compile(r"^\s*(\w+_ASAP7_75t_\w+|fakeram_\w+)\s+(?:\\\S+|\w+)\s*\(", re.M)
VERDICT = re.compile(r"^reset_xcheck: (PASS|FAIL)$", re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default=str(PROJECT / "build/orfs/results/asap7/msp/base/1_2_yosys.v"))
    parser.add_argument("--work", default=str(PROJECT / "build/simscripts/xcheck"))
    parser.add_argument("--no-reset", action="store_true", help="leave both resets high for the whole run")
    parser.add_argument("--core-cycles", type=int, default=512)
    parser.add_argument("--apb-cycles", type=int, default=48)
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    netlist = Path(args.netlist).resolve()
    if not netlist.exists():
        raise CheckError(f"{netlist} does not exist")
    started = time.monotonic()

    # Cell models
    cell_types = set(CELL.findall(netlist.read_text()))
    if not cell_types:
        raise CheckError(f"{netlist} instantiates no ASAP7 cell")
    models = work / "cells.v"
    write_cell_models(cell_types, ["tb/gate/cells_xcheck.v"], models)

    # Build
    image = work / "reset_xcheck.vvp"
    build_log = work / "iverilog.log"
    command = ["iverilog", "-g2012", "-s", "reset_xcheck_tb", "-o", str(image),
               str(PROJECT / "tb/gate/reset_xcheck_tb.sv"), str(models), str(netlist)]
    with open(build_log, "w") as output:
        status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT).returncode
    if status != 0 or not image.exists():
        raise CheckError(f"iverilog failed, see {build_log}")
    built = time.monotonic()

    # Run
    run = ["vvp", "-n", str(image), f"+core_cycles={args.core_cycles}", f"+apb_cycles={args.apb_cycles}"]
    if args.no_reset:
        run.append("+no_reset")
    result = subprocess.run(run, capture_output=True, text=True)
    (work / "run.log").write_text(result.stdout + result.stderr)
    finished = time.monotonic()

    for line in result.stdout.splitlines():
        if line.startswith("reset_xcheck:"):
            print(line)
    verdict = VERDICT.findall(result.stdout)
    print(f"reset_xcheck: {netlist.name}, {len(cell_types)} cell types, "
          f"build {built - started:.0f} s, run {finished - built:.0f} s")
    if result.returncode != 0 or verdict != ["PASS"]:
        if not verdict:
            print(f"reset_xcheck: FAIL no verdict from the bench, see {work / 'run.log'}")
        return 1
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"reset_xcheck: FAIL {error}")
        sys.exit(1)
