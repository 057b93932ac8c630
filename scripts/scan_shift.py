#!/usr/bin/env python3
# ============================================================================
# scan_shift.py        Scan shift simulation through every chain
# ============================================================================

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

PROJECT   = Path(__file__).resolve().parents[1]
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))

MARKER       = "1110001"
MARKER_START = 16
MARKER_STEP  = 24     # bits between the markers of neighbouring chains
TAIL         = 64     # bits compared after the last marker leaves

REPEATER  = re.compile(r"^(BUF|HB|INV|CKINV)\w*_ASAP7_75t_\w+$")
INVERTING = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")
ANY_FLOP  = re.compile(r"^(SDF|DFF|ASYNC_DFF|DHL|DLL)")


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def write_netlist(odb, netlist, log):
    script = netlist.with_suffix(".tcl")
    script.write_text(f"read_db {odb}\nwrite_verilog {netlist}\n")
    with open(log, "w") as output:
        status = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)],
                                stdout=output, stderr=subprocess.STDOUT).returncode
    if status != 0 or not netlist.exists():
        raise CheckError(f"openroad could not write {netlist} from {odb}, see {log}")


class Netlist:
    def __init__(self, path):
        text = Path(path).read_text()
        start = text.find("module msp_top")
        end = text.find("endmodule", start)
        if start < 0 or end < 0:
            raise CheckError(f"{path} holds no module msp_top")
        body = text[start:end]

        self.text = text
        self.cells = {}
        self.pins = {}
        self.loads = {}
        self.assigns = {}
        self.drivers = {}

        # Instances
        for match in re.finditer(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.M | re.S):
            cell, name, connections = match.groups()
            if cell in ("module", "input", "output", "wire", "assign"):
                continue
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", connections):
                pins[pin] = net.strip()
            self.cells[name] = cell
            self.pins[name] = pins
            for pin, net in pins.items():
                if net and pin in ("Y", "GCLK", "QN"):
                    self.drivers[net] = name
                elif net:
                    self.loads.setdefault(net, []).append((name, pin))

        # Plain assignments, treated as wires from right to left
        for target, source in re.findall(r"^\s*assign\s+(\\\S+\s|[^=\s]+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", body, re.M):
            self.assigns.setdefault(source.strip(), []).append(target.strip())

        width = re.search(r"input\s+\[(\d+):0\]\s+scan_in\s*;", body)
        if not width:
            raise CheckError(f"{path} has no scan_in bus")
        self.chain_count = int(width.group(1)) + 1

    def cell_types(self):
        return set(self.cells.values())


# ----------------------------------------------------------------------------
# Chain tracing
# ----------------------------------------------------------------------------

# Every scan input and scan_out port reached from a net through buffers and
# inverters, with the inversions on the way
def scan_sinks(netlist, net, parity):
    found = []
    stack = [(net, parity)]
    seen = set()
    while stack:
        net, parity = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if re.fullmatch(r"scan_out\[\d+\]", net):
            found.append(("port", net, parity))
        for target in netlist.assigns.get(net, []):
            stack.append((target, parity))
        for inst, pin in netlist.loads.get(net, []):
            cell = netlist.cells[inst]
            if pin == "SI" and SCAN_FLOP.match(cell):
                found.append(("flop", inst, parity))
            elif pin == "A" and REPEATER.match(cell):
                output = netlist.pins[inst].get("Y")
                if output:
                    stack.append((output, parity ^ bool(INVERTING.match(cell))))
    return found


# Clock port behind a flop, through the clock tree and the unit gates
def clock_port(netlist, flop):
    net = netlist.pins[flop].get("CLK", "")
    for _ in range(64):
        if net in ("clk", "apb_pclk"):
            return net
        driver = netlist.drivers.get(net)
        if driver is None:
            break
        cell = netlist.cells[driver]
        if REPEATER.match(cell):
            net = netlist.pins[driver].get("A", "")
        elif cell.startswith("ICG"):
            net = netlist.pins[driver].get("CLK", "")
        else:
            break
    return "unknown"


def trace_chain(netlist, chain):
    flops = []
    seen = set()
    parity = 0
    net = f"scan_in[{chain}]"
    where = f"scan_in[{chain}]"
    while True:
        sinks = scan_sinks(netlist, net, parity)
        if len(sinks) != 1:
            names = ", ".join(name for _, name, _ in sinks) or "nothing"
            raise CheckError(f"chain {chain} reaches {names} after {where} (flop {len(flops)})")
        kind, name, parity = sinks[0]
        if kind == "port":
            if name != f"scan_out[{chain}]":
                raise CheckError(f"chain {chain} ends at {name}")
            return flops, parity
        if name in seen:
            raise CheckError(f"chain {chain} loops back to {name}")
        flops.append(name)
        seen.add(name)
        parity ^= 1
        net = netlist.pins[name].get("QN", "")
        where = name


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

def module_texts(path):
    text = Path(path).read_text()
    return {match.group(1): match.group(0)
            for match in re.finditer(r"^module\s+(\w+)\b.*?^endmodule\b", text, re.M | re.S)}


# Sequential kit models are left out because they are built on UDP tables,
# which Verilator cannot read and which race against gated clocks in a
# zero-delay run. The small models under tb/gate stand in for them.
def write_cell_models(cell_types, templates, path):
    library = {}
    for source in sorted((FLOW_HOME / "platforms/asap7/verilog/stdcell").glob("*.v")):
        if "_SEQ_" not in source.name and source.name != "dff.v":
            library.update(module_texts(source))
    for source in sorted((PROJECT / "tb/models").glob("*.v")) + [PROJECT / template for template in templates]:
        library.update(module_texts(source))

    models = []
    missing = []
    for cell in sorted(cell_types):
        base = re.sub(r"_ASAP7_75t_(L|SL|R)$", "_ASAP7_75t_R", cell)
        if cell in library:
            models.append(library[cell])
        elif base in library:
            models.append(re.sub(rf"\b{base}\b", cell, library[base], count=1))
        else:
            missing.append(cell)
    if missing:
        raise CheckError("no simulation model for " + ", ".join(missing))
    path.write_text("`timescale 1ns/1ps\n\n" + "\n\n".join(models) + "\n")


# ----------------------------------------------------------------------------
# Pattern and comparison
# ----------------------------------------------------------------------------

def chain_pattern(chain, cycles):
    start = MARKER_START + MARKER_STEP * chain
    bits = ("0011" * (cycles // 4 + 2))[:cycles]
    return bits[:start] + MARKER + bits[start + len(MARKER):]


def invert(bits):
    return bits.translate(str.maketrans("01", "10"))


# Output after edge n + 1 holds the input of cycle n + 1 - length
def shifted(observed, pattern, length, parity):
    source = invert(pattern) if parity else pattern
    return observed[length - 1:] == source[:len(observed) - length + 1]


def diagnose(observed, pattern, limit):
    for length in range(1, limit):
        for parity in (0, 1):
            if shifted(observed, pattern, length, parity):
                return f"data seen after {length} shifts, {'inverted' if parity else 'true'}"
    return "no shifted copy of the pattern seen"


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--work", default=str(PROJECT / "build/simscripts/scan"))
    parser.add_argument("--cut", metavar="CHAIN:FLOP",
                        help="tie the scan input of one chain flop low in the simulated copy")
    parser.add_argument("--jobs", type=int, default=3)
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    started = time.monotonic()

    # Netlist and chains
    netlist_path = work / "shift.v"
    write_netlist(Path(args.odb).resolve(), netlist_path, work / "write_netlist.log")
    netlist = Netlist(netlist_path)
    chains = [trace_chain(netlist, chain) for chain in range(netlist.chain_count)]

    stitched = {flop for flops, _ in chains for flop in flops}
    loose = sorted(name for name, cell in netlist.cells.items()
                   if ANY_FLOP.match(cell) and name not in stitched)
    print(f"scan_shift: {len(netlist.cells)} instances, {netlist.chain_count} chains, "
          f"{len(stitched)} flops on chains, {len(loose)} flops off them")

    # Simulated copy
    simulated = netlist_path
    if args.cut:
        chain, flop = (int(field) for field in args.cut.split(":"))
        victim = chains[chain][0][flop]
        scan_input = re.compile(r"(\s" + re.escape(victim) + r"\s*\(.*?\.SI\()([^()]*)(\))", re.S)
        text, count = scan_input.subn(r"\g<1>1'b0\g<3>", netlist.text, count=1)
        if count != 1:
            raise CheckError(f"cannot find the scan input of {victim}")
        simulated = work / "shift_cut.v"
        simulated.write_text(text)
        print(f"scan_shift: chain {chain} cut at flop {flop} ({victim}), its scan input tied low")

    models = work / "cells.v"
    write_cell_models(netlist.cell_types(), ["tb/gate/cells_shift.v"], models)

    # Build
    build_log = work / "verilator.log"
    binary = work / "obj" / "Vscan_shift_tb"
    command = ["verilator", "--binary", "--timing", "--top-module", "scan_shift_tb",
               "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-SPECIFYIGN", "--x-initial", "unique", "-j", str(args.jobs),
               "--build-jobs", str(args.jobs), "-Mdir", str(work / "obj"),
               str(PROJECT / "tb/gate/scan_shift_tb.sv"), str(models), str(simulated)]
    with open(build_log, "w") as output:
        status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT).returncode
    if status != 0 or not binary.exists():
        raise CheckError(f"verilator build failed, see {build_log}")
    built = time.monotonic()

    # Patterns, one column a chain
    lengths = [len(flops) for flops, _ in chains]
    cycles = max(lengths) + MARKER_START + MARKER_STEP * netlist.chain_count + len(MARKER) + TAIL
    patterns = [chain_pattern(chain, cycles) for chain in range(netlist.chain_count)]
    pattern_path = work / "pattern.mem"
    with open(pattern_path, "w") as output:
        for cycle in range(cycles):
            output.write("".join(patterns[chain][cycle] for chain in reversed(range(netlist.chain_count))) + "\n")

    # Shift
    result_path = work / "scan_out.txt"
    result_path.unlink(missing_ok=True)
    run_log = work / "run.log"
    with open(run_log, "w") as output:
        status = subprocess.run([str(binary), f"+cycles={cycles}", f"+pattern={pattern_path}",
                                 f"+result={result_path}", "+verilator+rand+reset+2"],
                                stdout=output, stderr=subprocess.STDOUT).returncode
    if status != 0 or not result_path.exists():
        raise CheckError(f"simulation failed, see {run_log}")
    rows = result_path.read_text().split()
    if len(rows) != cycles or any(not re.fullmatch(rf"[01]{{{netlist.chain_count}}}", row) for row in rows):
        raise CheckError(f"{result_path} holds {len(rows)} rows of {cycles}, or a row that is not binary")
    finished = time.monotonic()

    # Compare
    failed = 0
    print(f"{'chain':>5}  {'clock':<8}  {'length':>6}  {'parity':<8}  result")
    for chain, (flops, parity) in enumerate(chains):
        column = netlist.chain_count - 1 - chain
        observed = "".join(row[column] for row in rows)
        clocks = sorted({clock_port(netlist, flop) for flop in flops})
        clock = "+".join(clocks) if clocks else "none"
        if flops and shifted(observed, patterns[chain], len(flops), parity):
            result = "PASS"
        else:
            result = "FAIL " + diagnose(observed, patterns[chain], cycles - TAIL)
            failed += 1
        print(f"{chain:>5}  {clock:<8}  {len(flops):>6}  {'inverted' if parity else 'true':<8}  {result}")

    if loose:
        print(f"scan_shift: FAIL {len(loose)} flops on no chain, first {loose[0]}")
        failed += 1
    print(f"scan_shift: {cycles} shift cycles at 10 ns, build {built - started:.0f} s, "
          f"run {finished - built:.0f} s")
    print(f"scan_shift: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"scan_shift: FAIL {error}")
        sys.exit(1)
