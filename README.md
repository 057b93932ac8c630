# Sprayhead-MSP

Sprayhead-MSP is the 4x4 MIMO spatial processor of a microwave backhaul modem. For each of 256 subcarrier blocks it
decomposes the channel estimate by the geometric mean decomposition, sends the precoder back to the transmitter
over the feedback port, and detects received vectors with a two-lane space equalizer and four-layer successive
cancellation to 1024-QAM. The block is one flat level, `msp` (top module `msp_top`), on ASAP7 at 943 ps with 12
SRAM macros and an APB3 register file. The specification is in `doc/spec.rst`, the ports and registers in
`doc/interface.rst`, the plan review in `doc/design_review.rst`, and the integration notes in `doc/integration.rst`.

![Routed block, M2 to M7 (run r25)](runs/r25_layout.png)

## Status

The design is **not signed off**. The RTL is frozen.

Latest whole sign-off: **r25** (`runs/r25_routed.rst`), the layout of r22's clock tree (flow of commit `0a720ad`)
with the repair on global routes (flow of commit `c2267b4`), routed in detail at 12 threads, filled and streamed,
with no repair on the routed database; sign-off configuration and pending list of commit `42f291a`. It gives
**SIGNOFF FAIL** (failed: rtl, electrical; open: routing, slack, clocks; 23 checks pass). `signoff/pending` carries
r25's figures as of this commit; sign-off has not been run again with that list.

The flow of this commit differs from r25's, and no layout of it is routed yet (run r27, `runs/r27_slvt_grt.rst`,
judged at global route only): SLVT cells are free to the setup repairs alone; the repair on global routes carries
margins for what r25's detailed routes cost (setup 50 ps, hold 20 ps, slew and capacitance 20%); `u_eq3` stands one
M4 pitch above `u_fb1`, which removes the cause of the router's marker; logic cells are kept out of the macro
channels at placement; and the tree's passes changed after r25 (`flow/cts.tcl`, `flow/cts_ports.tcl`) are built. On r27's global routes the setup
repair reached +47.9 ps at SS with 2,017 SLVT cells (about 1.4%), and the hold repair then left +26.7 ps of setup
and -9.5 ps of hold at FF after one round of the hold patch. Each of r27's three runs of that stage then stopped on an
openroad crash in the patch's second round, so the flow now runs one round; no run of it with one round was made.

The table gives each target of the specification against r25's sign-off, with r23's (`runs/r23_repair_routed.rst`,
r21's layout repaired on the routed database) where it helps to compare.

| Target | Limit | Signed-off measurement (r25) | Earlier | Source |
|---|---|---|---|---|
| Throughput | 8 cycles a vector or fewer | 8.000 | | testbench, `+test=workload` |
| Receive latency | 29 edges or fewer | 22 | | testbench, `+test=workload` |
| Decomposition, one block | 4,000 cycles or fewer | 3,099 | | testbench, `bench_block_cycles` |
| Decomposition, sustained x rotators | 8,000 or fewer | 3,101.2 x 1 | | testbench, `bench_decomp_cycles` |
| Rotators | 1 to 3 | 1 | | CONFIG register, `bench_rotators` |
| Cells | about 50,000 (estimate) | 128,397 synthesized; 144,027 placed (121,034 logic cells, buffers and ties aside) | | sign-off `size`, `placement` |
| Outline | 1.2:1 at 53% starting utilization | core 269.46 x 224.64 um; 56.6% routed | | sign-off `placement` |
| Setup at SS, 943 ps | no violation | **-42.2 ps**, 33 endpoints, -0.655 ns | r23 -82.2 ps; r21 -93.5 ps | sign-off `slack` |
| Setup at TT and FF | no violation | pass (+161.3 / +224.3 ps) | | sign-off `slack` |
| Hold | no violation | **-9.5 ps at FF**, 15 endpoints; SS and TT pass | r23 -10.8 ps at FF | sign-off `slack` |
| Port-register skew | 5% of the period (47.2 ps) | **148.7 / 135.2 / 131.8 ps** at SS / TT / FF, `u_store/valid_q[238]` (scan chain 5's tail) | r23 72.4 / 63.4 / 61.3 ps | sign-off `clocks` |
| Clock-pin slew at TT | 60 ps | **101.5 ps** on 3 pins | r23 101.7 ps on 1 | sign-off `clocks` |
| Output capacitance | Liberty's limits | **1 pin**, `u_engine/scalar/_42385_/Y` 27.2 fF against 23.04 | r23 pass | sign-off `electrical` |
| Signal slew at SS | 0.32 ns | **0.441 ns**, 121 pins over | r23 51 pins | sign-off `electrical` |
| Logic against the RTL | proved equal | **fail** with the default draw: 178 of 15,092 registers not proved (1 reported as differing, 177 without a partner); with `--seed 2` the same check passes (23 of 47,163 points on random cycles); final netlist proved equal to the synthesized one | r23 pass | sign-off `rtl`, `equiv` |
| SLVT share | 35% of cells or less | 0% | r27 global routes: 2,017 SLVT cells (about 1.4%), not a final layout | r14, `make vt-share` |
| Signal layers | M1 to M7 | M2 to M7; **1 router marker** (M4 spacing under `u_eq3`) | r14, r21, r23 the same | sign-off `routing` |
| DRC | clean | passes in the 129 windows drawn of 644 (60,836 markers in rules the sign-off does not judge) | | sign-off `drc` |
| LVS | every pin on its net | passes (metal traced to the cells' pins; the kit has no LVS deck) | | sign-off `lvs` |
| Static IR drop | 3% a rail | VDD 2.62%, VSS 1.99% | | sign-off `ir` |
| Power at TT, workload | (no limit) | 94.62 mW, SRAMs 59.83 mW | | sign-off `power` |
| Idle power | 15% of sustained-load power | 12.6% (5.23 of 41.54 mW at TT, cells with the tree) | | r14 layout, `make idle-power` |

Note that the cell count is about 2.6 times the specification's estimate. Nearly all of it is the decomposition
engine (about 95,000 cells at one rotator), which is why `NUM_ROTATORS` is 1. Nothing was cut or padded.

The late change (`msp_eco`) passes its bench (16 of 16 items) with no mixed vector (`bench_mixed_vectors` 0, base
1). Its layout has not been completed (see below), so its layout checks cannot run.

## Closed and open

Closed:
- Specification, interface specification and review table, with rows R1 to R13 and S1 to S4.
- Bit-accurate model of the whole block, word-length studies and the engine schedule (`model/`).
- RTL of every unit at full size, with all 12 macros behind wrappers and the late change's commit logic kept in one
  block of `rtl/msp_store_port.sv`.
- Testbench: 16 items of the bench check pass, with mutants and coverage in CI. Coverage is 99.87% of lines and of
  branches, with two exclusions for code that only a second rotator reaches (their reasons are in
  `signoff/msp.toml`). The mutant run caught 29 of 30 and 19 of 20. The bench also passes on the synthesized and on
  the routed netlist (`gatesim`, r25).
- RTL freeze at `NUM_ROTATORS` = 1, with the outline fixed from the frozen netlist: core 269.46 x 224.64 um, die
  273.78 x 228.96 um, 53.0% starting utilization at 1.2:1 (derivation in the specification, section 9.1).
- The power grid from a drop budget (specification, section 11; r16) and its bump sites: static drop VDD 2.62%,
  VSS 1.99% (r21, r25); the grid's DRC rules clean.
- The flow through GDS with scan in nine chains, the clock tree with the SRAM clock pins hung ahead of their
  registers, the repair on global routes (r24) and the detailed router; the project's own checks, each with a case
  that must fail (scan shift through all nine chains, utilization and outline, SLVT share, idle power, four-state
  reset).

Open (each with its row in `signoff/pending`):
- Setup at SS, -42.2 ps (r25). The repair on global routes reads +6.7 ps on r25's global routes, and the detailed
  routes cost 49 ps against its 25 ps margin. With SLVT free to the setup repair and a 50 ps margin, r27's global
  routes read +47.9 ps after the setup repair and +26.7 ps after the hold repair (flow timing; not routed). The repair on the routed database is the next step: it timed the nets
  it changed by wire load (EST-0027), which made r23's +0.4 ps a -82.2 ps layout. It now gives them the estimator's
  Steiner estimate, with the extraction kept on every other net (`MSP_ECO_CHANGED_RC`, r26 trials in
  `runs/r26_routed_repair.rst`), and routes the block globally again before the detailed route. On r25's routed
  database it reads +0.9 ps of setup and +5.5 ps of hold at FF (flow timing, r26); its detailed route was in its
  third pass (2,863 violations) when the session ended, so no repaired layout is signed off.
- Hold at FF (-9.5 ps), signal slew (121 pins) and the one capacitance pin, all on r25's unrepaired layout: the
  repair on the routed database closed the last two classes in r23.
- Port-register skew (148.7 ps): the tail of scan chain 5 drives a port that the functional SDC times against
  `clk`, and the flow's port passes left the scan ports out. They take them in now: on r25's routed wires the pass
  hangs that register on a leaf 74.8 um away, at -8.0 ps by its reading (r26, not yet routed and signed off).
- Clock-pin slew (101.5 ps on 3 pins): the SRAM pass hung three SRAM clock pins on the stray buffer of the core reset
  synchronizer, and the port pass on the global routes hung two feedback-port registers on an inner tree net (five
  leaf buffers). The SRAM pass now avoids nets that clock registers and the port pass takes leaf nets only for free
  registers (`flow/cts.tcl`, `flow/cts_ports.tcl`), not yet built.
- `rtl` fails on r25 with the default draw (178 registers not proved, one reported as differing) and passes on the
  same files with `--seed 2`; `equiv` proves the final netlist equal to the synthesized one. Its pending row is a
  `tool:` row: the check's outcome depends on its draw.
- The router's one M4 spacing marker under `u_eq3` (r14 to r25): it is the access to `u_fb1`'s pin `rd_out[0]`, 48 nm
  below the edge on which `u_eq3` stood abutted, where the M4 spacing table wants 72 nm from the macro's
  obstruction (r27's record; r25's record had blamed the track offset). The floorplan now leaves one M4 pitch between
  the two macros (96 nm); not yet routed.
- The load on M2 at pin access (two thirds of the router's first-pass violations); the router takes 2 h on 12
  threads with a 46.1 GB peak (r25); memory against thread count is not measured.
- A scan_en change is not timed by sign-off: both modes hold it constant, and timing it across the two clocks
  would need a bound beyond the one-period limit on `set_max_delay` (r19).
- SLVT is used by the setup repairs only (r27: 2,017 cells on global routes); its share on a final layout (`make
  vt-share`, limit 35%) and the idle power with it (`make idle-power`) are not yet measured.
- The late change's layout stage (`make eco`) computes a patch of 5 cells added, 11 removed and 45 pins reconnected on
  r23's layout (`flow/eco_cones.py`), and places it; its detailed route, in the mode that keeps every other net's
  wires, took 23 min of pin access on 4 threads and reached 10% of its first pass in 7 min at 22 GB before it was
  stopped for memory (r26). Its sign-off, the hand-off views of routed layouts (`make handoff`) and release 1.0 have
  not run.
- Two mutants survive the testbench, within the sign-off bars, and no test can catch either, because neither changes
  an output of `msp_top`. For the precoder read register's reset in the store port (`rtl/msp_store_port.sv:260`)
  this is proved: `python3 tb/unit/store_reset_equiv.py --out DIR` builds a miter of the store port and feedback port
  against the mutated pair (shared inputs and macro read data, every output and macro pin compared) and proves it
  from a start of zeros with PDR in about 9 minutes, while a control copy with one data bit inverted fails at step
  39. For the context's issue-valid compare (`rtl/msp_engine_context.sv:361`), which issues the same operands up to
  three cycles later in a beat, it rests on analysis: the smallest gap in the microprogram between a result and the
  next access of its register is 3 cycles, and all 12 bench runs give the same output hash at every edge with the
  mutant as without (a deliberately visible control fails every run); no proof was run. A unit run holds the engine's
  issue trace to the model's schedule cycle by cycle (`make engine-issue`, with `make engine-issue-case` as its
  failing case) and catches this mutant on a copy of the RTL (288 mismatches, first at cycle 1872). The sign-off's
  mutant run can't use it, because its extra benches must drive `msp_top` and its mutants exist only in the
  flattened top, so the sign-off's own count still lists both as survivors. The unit run is in CI.
- Counter wrap of the 32-bit status counters is not tested, because it needs 2^32 events.

## Tools

The project needs the installed `signoff` command (the sign-off, see `signoff help`), OpenROAD-flow-scripts in
`$FLOW_HOME` (default `/opt/orfs/flow`) with OpenROAD and Yosys with read_slang, Verilator, and Python 3 with NumPy
for the models and studies. Only the ASAP7 kit is used.

## Use

The test command is `make ci`. The targets are listed below.

| Command | What it does |
|---|---|
| `make ci` | Three parts side by side: sign-off lock, design, testbench, mutants and coverage; the flow through placement, early sign-off on the placed database, the floorplan check and its failing case; the late change's lock, design and testbench |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make repair`, `make final` | Flow stages; a stage reruns when the content of its inputs or of the stage before it changes. `route` is global routing with the port pass and the repair on the global routes (`MSP_GRT_ECO = 0` skips the repair), then detailed routing (its result kept as `5_2_route_drt.odb`); `repair` is the extraction, the repair on the routed database and its detailed route (`MSP_ROUTE_ECO = 0` skips them; `MSP_ECO_ROUTE_MODE = all`, the default, routes every net again from its guides, `changed` only the changed nets; `MSP_ECO_CHANGED_RC = placement`, the default, times the nets that the repair changes by a Steiner estimate and routes the block globally again before the detailed route, `none` by wire load), then fill |
| `make` | Every stage to GDS and the hand-off views |
| `make signoff` | Every stage, the whole sign-off run, the floorplan check, the scan shift and reset simulations and the own measurements, each with its failing case, and the layout pictures |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of each mode, pin order and timing reports of both revisions in `build/handoff/`, from their routed databases |
| `make eco-rtl` | The late change's sources: the patches of `eco/` applied to a copy in `build/eco` |
| `make pictures` | Pictures of the routed layout (M2 to M7), whole and the south channels, in `build/pictures/` |
| `python3 model/engine.py --check` | Engine model self-check; `python3 model/engine.py` also writes `rtl/msp_engine_microcode.sv` |
| `python3 model/gen_cases.py` | Testbench tables in `tests/cases/` from the model |

Build results go to `build/`, which is never committed.
