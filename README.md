# Sprayhead-MSP

Sprayhead-MSP is the 4x4 MIMO spatial processor of a microwave backhaul modem. For each of 256 subcarrier blocks it
decomposes the channel estimate by the geometric mean decomposition, sends the precoder back to the transmitter
over the feedback port, and detects received vectors with a two-lane space equalizer and four-layer successive
cancellation to 1024-QAM. The block is one flat level, `msp` (top module `msp_top`), on ASAP7 at 943 ps with 12
SRAM macros and an APB3 register file. The specification is in `doc/spec.rst`, the ports and registers in
`doc/interface.rst`, and the plan review in `doc/design_review.rst`.

![Placed block, coloured by unit](runs/r09_place.png)

## Status

The design is **not signed off**. The RTL is frozen. Specification, reference model, full-size RTL, testbench,
constraints and the flow through placement, clock tree and global routing are in place. Placed timing meets the
clock after setup repair; after the tree, setup meets and hold misses by 30 ps at the fast corner. The figures below
come from commit `7632ccf` (RTL, model and testbench) and the runs r09 to r12 on it (`runs/`).

The table gives each target of the specification against the measured result.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput | 8 cycles a vector or fewer | 8.000 | testbench, `+test=workload` |
| Receive latency | 29 edges or fewer | 22 | testbench, `+test=workload` |
| Decomposition, one block | 4,000 cycles or fewer | 3,099 | testbench, `bench_block_cycles` |
| Decomposition, sustained x rotators | 8,000 or fewer | 3,101.2 x 1 | testbench, `bench_decomp_cycles` |
| Rotators | 1 to 3 | 1 | CONFIG register, `bench_rotators` |
| Cells | about 50,000 (estimate) | 128,409 synthesized, 130,299 placed and 7,752 taps | r09 |
| Outline | 1.2:1 at 53% starting utilization | core 269.5 x 224.6 um, 53.0% | r09, `scripts/check_floorplan.py` |
| Setup at SS, 943 ps | no violation at sign-off | +0.2 ps placed after setup repair (-154 ps before it) | r09, ideal clocks |
| Hold at FF | no violation at sign-off | -29.9 ps after the tree's repair, placement parasitics | r11 |
| SLVT share | 35% of cells or less | 0% (LVT and RVT only) | r09 placement |
| Signal layers | M1 to M7, M8 and M9 for power | M2 to M7 globally routed, no overflow | r12 |
| Static IR drop | 3% a rail | not measured | |
| Idle power | 15% of sustained-load power | 12.5% (5.23 of 41.83 mW at TT) | r10 database, `scripts/idle_power.py` |

Note that the cell count is about 2.6 times the specification's estimate. Nearly all of it is the decomposition
engine (about 95,000 cells at one rotator), which is why `NUM_ROTATORS` is 1. Nothing was cut or padded.

## Closed and open

Closed:
- Specification, interface specification and review table, with rows R1 to R13 and S1 to S4.
- Bit-accurate model of the whole block, word-length studies and the engine schedule (`model/`).
- RTL of every unit at full size, with all 12 macros behind wrappers and the late change's commit logic kept in one
  block of `rtl/msp_store_port.sv`.
- Testbench: 12 runs, all passing (`signoff run --only lock,design,bench,mutants,coverage`), with mutants and
  coverage in CI. Coverage is 99.87% of lines and of branches, with two exclusions for code that only a second
  rotator reaches (their reasons are in `signoff/msp.toml`). The mutant run caught 29 of 30 and 19 of 20.
- RTL freeze at `NUM_ROTATORS` = 1, with the outline fixed from the frozen netlist: core 269.46 x 224.64 um, die
  273.78 x 228.96 um, 53.0% starting utilization at 1.2:1 (derivation in the specification, section 9.1).
- Scan shift simulation through all nine chains and four-state reset simulation (`make scan-shift`,
  `make reset-xcheck`), each with a case that must fail.
- Constraints for the `func` and `shift` modes, synthesis with clock gates, scan into nine chains, a designed
  floorplan and grid, placement, the floorplan check and CI.
- Placed timing at the slow corner: +0.2 ps with ideal clocks after the setup repair at placement (r09), against
  the target of no worse than -47 ps.
- Clock tree with the SRAM clock pins hung 56 to 171 ps ahead of their registers, setup and hold repair after the
  tree with the HB hold buffers (r10, r11), and global routing on M2 to M7 without overflow (r12).
- Own measurements with their failing cases: utilization and outline, SLVT share and idle power (`make measure`,
  `make measure-cases`, `make idle-power-case`).

Open:
- Detailed routing, GDS and the full sign-off run in every mode. The first detailed route (r13) left 30,886
  violations after its first pass and needed about 45 GB; the full route takes longer than a working day as the
  design stands, so its violations must be cut first.
- Hold at the fast corner misses by about 30 ps after the tree (r11), and the repair after global routing stalls on
  the register file's read hold register (r12). Both come from the tree's spread between gated branches (686 to
  926 ps at the slow corner), which also puts more than 10,000 hold buffers on the scan hops. The tree's balance is
  the next work.
- Skew and insertion delay at the port registers are to be taken from the sign-off command's clock check, which
  has not run on a routed layout yet.
- The late change (ECO) patch and its sign-off configuration.
- The status table's sign-off rows (setup and hold with extracted parasitics, IR drop, DRC and LVS) have no
  measured figure yet.
- Two mutants survive the testbench, within the sign-off bars: the context's issue-valid compare
  (`rtl/msp_engine_context.sv:361`), which issues the same operands up to three cycles later where the microprogram
  leaves slack, and the precoder read register's reset in the store port (`rtl/msp_store_port.sv:260`), which is
  reloaded before its word is used because the core reset lasts at least four cycles. No test that catches either
  was found, and no proof was run that they change no output, so they stay listed.
- Counter wrap of the 32-bit status counters is not tested, because it needs 2^32 events.

## Tools

The project needs the installed `signoff` command (the sign-off, see `signoff help`), OpenROAD-flow-scripts in
`$FLOW_HOME` (default `/opt/orfs/flow`) with OpenROAD and Yosys with read_slang, Verilator, and Python 3 with NumPy
for the models and studies. Only the ASAP7 kit is used.

## Use

The test command is `make ci`. The targets are listed below.

| Command | What it does |
|---|---|
| `make ci` | Sign-off lock, design, testbench, mutants and coverage; the flow through placement; early sign-off on the placed database; the floorplan check and its failing case |
| `make synth`, `make floorplan`, `make place` | Flow stages; a stage reruns when the content of its inputs changes |
| `make` | Every stage to GDS and the hand-off views |
| `make signoff` | Every stage, the whole sign-off run, the floorplan check, the scan shift and reset simulations and the own measurements, each with its failing case |
| `python3 model/engine.py --check` | Engine model self-check; `python3 model/engine.py` also writes `rtl/msp_engine_microcode.sv` |
| `python3 model/gen_cases.py` | Testbench tables in `tests/cases/` from the model |

Build results go to `build/`, which is never committed.
