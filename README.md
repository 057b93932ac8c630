# Sprayhead-MSP

Sprayhead-MSP is the 4x4 MIMO spatial processor of a microwave backhaul modem. For each of 256 subcarrier blocks it
decomposes the channel estimate by the geometric mean decomposition, sends the precoder back to the transmitter
over the feedback port, and detects received vectors with a two-lane space equalizer and four-layer successive
cancellation to 1024-QAM. The block is one flat level, `msp` (top module `msp_top`), on ASAP7 at 943 ps with 12
SRAM macros and an APB3 register file. The specification is in `doc/spec.rst`, the ports and registers in
`doc/interface.rst`, the plan review in `doc/design_review.rst`, and the integration notes in `doc/integration.rst`.

![Routed block, M2 to M7 (run r38)](runs/r38_layout.png)

## Status

The RTL is frozen, and was changed after the freeze for two faults found by report (`runs/r35_rtl_change.rst`): the
detector gave a wrong layer-1 decision when the next vector came 9 cycles later, and `apb_pready` could be high in
the first cycle of an APB reset. The testbench now sweeps both (vector spacings of 8 to 40 cycles against the
model, and the APB reset's fall over every cycle of a transfer); both sweeps failed on the RTL before the change and
pass on it.

Both revisions of the changed RTL are laid out and pass the whole sign-off run: **SIGNOFF PASS** for `msp` and for
`msp_eco`.
- Base revision (`msp`), run **r38** (`runs/r36_fix_stage.rst`, the flow of commit `fee5bdb`): the repair on the
  routed database, then the fix stage (slew and capacitance buffers, setup and hold repair on the extraction of the
  routed wires, only the changed nets and the kept nets over new cells routed again) and its threshold swaps timed
  on that route's extraction. Its fourth whole sign-off run, with `--record`, gave SIGNOFF PASS and wrote its
  figures to `runs/signoff.csv`.
- Late change (`msp_eco`), run **r39** (`runs/r39_eco_on_r38.rst`, `make eco` at commit `dae9dbc` on r38's
  layout): a patch of 5 cells added and 12 removed beside the store port, and a detailed route of only its 25 nets,
  every other wire kept as it was (148,654 nets with their wires as read, no violation left). Its sign-off run with
  `--record` failed only on r34's two stale pending rows for slew, which were then removed.

`make signoff NUM_CORES=12` (commit `057689c`) then ran as one command on the build
that held r38 and r39, every stage up to date, and ended with exit status 0 in 2 h 12 min: it rebuilt the base
revision's hand-off views, ran both whole sign-off runs (**SIGNOFF PASS msp**, 29 passed, `record` within 2% of
every recorded figure; **SIGNOFF PASS msp_eco**, 30 passed, `record` and `frozen` included), the floorplan check,
the scan shift through all nine chains on both layouts (PASS, its cut case failing chain 3 only), the reset
simulation (PASS, its case failing), the own measurements with their failing cases (utilization 57.2%, SLVT 1.5%,
idle power 11.4%), the pictures and `make handoff` for both revisions. That run started from built stages, not from
an empty `build/`; a clean `make signoff`, which repeats every stage of both revisions, has not been run in one
piece.

Earlier layouts, of the RTL of commit `35d2bee` before the change: r33 (base) and r34 (late change), whose figures
are in the run records. r35 is the changed RTL's first layout, without the fix stage; its figures are in the table's
last column.

The table gives each target of the specification against the sign-off runs of r38 (base revision) and r39 (late
change), both of the changed RTL, with r35's (the base revision's first layout of the changed RTL, before the fix
stage) to compare.

| Target | Limit | Base revision (r38) | Late change (r39) | Earlier base (r35) | Source |
|---|---|---|---|---|---|
| Throughput | 8 cycles a vector or fewer | 8.000 | 8.000 | 8.000 | testbench, `+test=workload` |
| Receive latency | 29 edges or fewer | 22 | 22 | 22 | testbench, `+test=workload` |
| Decomposition, one block | 4,000 cycles or fewer | 3,099 | 3,098 | 3,099 | testbench, `bench_block_cycles` |
| Decomposition, sustained x rotators | 8,000 or fewer | 3,101.2 x 1 | 3,101 x 1 | 3,101.2 x 1 | testbench, `bench_decomp_cycles` |
| Rotators | 1 to 3 | 1 | 1 | 1 | CONFIG register, `bench_rotators` |
| Cells | about 50,000 (estimate) | 129,404 synthesized; 147,875 in the final layout (about 122,040 logic cells, buffers and ties aside) | 129,665 synthesized; 147,868 in the final layout (5 added, 12 removed) | 129,404; 147,857 | sign-off `size`, `placement`, `scripts/vt_share.py` |
| Outline | 1.2:1 at 53% starting utilization | core 269.46 x 224.64 um, die 62,685 um2; 57.2% routed (cells 18,945 um2 and macros) | the same; 57.2% | 57.2% | sign-off `placement`, `make utilization-final` |
| Setup at SS, 943 ps | no violation | pass: +11.1 ps (`u_engine/.../mac/q_q[13]`) | pass: +11.1 ps (the same endpoint) | -16.0 ps on 12 endpoints | sign-off `slack` |
| Setup at TT and FF | no violation | pass (+142.1 / +210.4 ps) | pass (+142.1 / +209.9 ps) | +136.7 / +206.6 ps | sign-off `slack` |
| Hold | no violation | pass: +12.6 / +10.2 / +3.7 ps at SS / TT / FF | pass: +12.6 / +10.2 / +3.2 ps (FF: `u_feedback/pf_data[1]`) | +12.6 / +7.6 / +0.03 ps | sign-off `slack` |
| Port-register skew | 5% of the period (47.2 ps) | pass: 25.0 / 22.0 / 21.2 ps at SS / TT / FF | pass: 25.0 / 22.0 / 21.2 ps | 25.0 / 22.0 / 21.2 ps | sign-off `clocks` |
| Clock-pin slew at TT | 60 ps | pass: 43.7 ps | pass: 43.6 ps | 43.7 ps | sign-off `clocks` |
| Output capacitance | Liberty's limits | pass: worst 20.4 fF against 23.04 | pass: worst 20.4 fF | 1 pin over at every corner (24.6 fF) | sign-off `electrical` |
| Signal slew | 0.32 ns | pass: worst 0.317 / 0.248 / 0.223 ns at SS / TT / FF | pass: worst 0.317 / 0.248 / 0.223 ns | 9 pins over at SS (0.339 ns) | sign-off `electrical` |
| Logic against the RTL | proved equal | pass: 15,177 of 15,221 register next states proved, the rest with 0 differences in 64 random runs; final netlist proved equal to the synthesized one | pass: 15,185 of 15,221 proved, the rest with 0 differences in 64 random runs (patched RTL); equal to the new synthesis | pass | sign-off `rtl`, `equiv` |
| SLVT share | 35% of cells or less | 1.5% of 147,875 cells | 1.5% of 147,868 cells | 1.5% | `scripts/vt_share.py` on r38 and r39 |
| Signal layers | M1 to M7 | M2 to M7; no router marker, no short, no open | the same; no marker, short or open | same | sign-off `routing`, `lvs` |
| DRC | clean | passes in the 129 windows drawn of 644 (60,995 markers in rules the sign-off does not judge) | passes in 129 windows (61,007 unjudged markers) | passes (129 windows) | sign-off `drc` |
| LVS | every pin on its net | passes (metal traced to the cells' pins; the kit has no LVS deck) | passes | passes | sign-off `lvs` |
| Static IR drop | 3% a rail | VDD 2.66%, VSS 2.58% | VDD 2.66%, VSS 2.58% | 2.66%, 2.58% | sign-off `ir` |
| Power at TT, workload | (no limit) | 94.85 mW, SRAMs 59.83 mW (estimates, as in r35) | 94.85 mW, SRAMs 59.83 mW (estimates) | 94.85 mW | sign-off `power` |
| Idle power | 15% of sustained-load power | 11.4% (4.71 of 41.16 mW at TT, cells with the tree, SLVT included) | not measured (the base revision's own check) | 11.4% | `make idle-power` on r38 |

Note that the cell count is about 2.6 times the specification's estimate. Nearly all of it is the decomposition
engine (about 95,000 cells at one rotator), which is why `NUM_ROTATORS` is 1. Nothing was cut or padded.

The late change (`msp_eco`) passes its bench (16 of 16 items) with no mixed vector (`bench_mixed_vectors` 0, base
1). Its layout stage (`make eco`, r39, `runs/r39_eco_on_r38.rst`) computes the patch from r38's netlist: 5 cells added
and 12 removed, with no register added, placed beside the store port. The stage's own check finds the patched
netlist equal to the new synthesis at every compare point. Only the 20 changed nets and the 5 kept nets whose M1 or
M2 wires ran over a new cell were routed (0 violations after four passes, 43 minutes at 12 threads); every other
wire was kept FIXED and is as read. Its sign-off run passes every check: setup +11.1 ps at SS, hold +3.2 ps at FF
(0.5 ps under the base, on the same endpoint), the base's slew and capacitance figures, frozen (ports, pins, pin
order, outline, clock tree, layers V7 to M9, 0 cells moved against r38) and the goals (5 cells added, no mixed
vector). The layout stage of r34, on the RTL before the change, had routed the whole block again and left 11 pins
over the slew limit; the route of only the changed nets keeps the base's wires and so its margins.

CI (`make ci`) passed in 1,114 s on the landing of commit `17d7515`, within the aim of 20 minutes. A local run of
`.ci/run` on a clean clone of commit `822a268`, which adds the power-up run, passed in 1,323 s, over the aim; its
mutant check, which builds that run as a bench of its own, took 1,196 s of it.

## Closed and open

Closed:
- Specification, interface specification and review table, with rows R1 to R13 and S1 to S4.
- Bit-accurate model of the whole block, word-length studies and the engine schedule (`model/`).
- RTL of every unit at full size, with all 12 macros behind wrappers and the late change's commit logic kept in one
  block of `rtl/msp_store_port.sv`.
- Testbench: 16 items of the bench check pass, with mutants and coverage in CI. Coverage is 99.87% of lines and of
  branches, with two exclusions for code that only a second rotator reaches (their reasons are in
  `signoff/msp.toml`). The mutant run caught 29 of 30 and 19 of 20, its survivors the two under Open (sign-off of
  the sources at commit `d735752`, with the power-up run). The bench also passes on the synthesized and on the
  routed netlist (`gatesim`, r28).
- Power-up start: the coverage and mutant checks of both revisions also run the workload from an all-ones start
  (`+verilator+rand+reset+1`, an extra bench in `signoff/msp.toml` and `signoff/msp_eco.toml`), and it passes on
  both (commit `d735752`). The twelve bench runs start from zeros, and from zeros no output can show a saturation
  stage of the scalar pipeline that never loads (`rtl/msp_engine_scalar.sv`, `saturate[3]` taking its own value):
  held at zero it drops only the saturation of reciprocals of 1,024 (2^-6) or less, and a block with such a diagonal
  element is degenerate (threshold 4,160), so its W and b words are never written. With that line changed in a copy
  of the sources, the power-up run fails both checks (`BENCH FAIL workload: 26 errors`, the first a wrong decision
  at edge 11,375) and the sign-off run of the sources ends SIGNOFF FAIL, where the twelve bench runs still pass.
  Sign-off's `faults` check can't hold this case as a planted fault, because the failing extra run turns those
  checks into errors rather than a passing item into a failing one, so no fault entry was added.
- RTL freeze at `NUM_ROTATORS` = 1, with the outline fixed from the frozen netlist: core 269.46 x 224.64 um, die
  273.78 x 228.96 um, 53.0% starting utilization at 1.2:1 (derivation in the specification, section 9.1).
- RTL change after the freeze (r35): layer 4 of the detector has a slicer of its own, so vectors may come at any
  spacing from 8 cycles up, and the APB slave's port flops clear from the synchronizer's `rst_next`, so no answer
  comes in the first cycle of an APB reset. Each has a testbench sweep that failed before the change.
- The power grid from a drop budget (specification, section 11; r16) and its bump sites: static drop VDD 2.66%,
  VSS 2.58% (r35 and r38); the grid's DRC rules clean.
- The flow through GDS with scan in nine chains, the clock tree with the SRAM clock pins hung ahead of their
  registers, the repair on global routes with SLVT cells free to its setup repair, and the detailed router; the
  project's own checks, each with a case that must fail (scan shift through all nine chains, utilization and
  outline, SLVT share, idle power, four-state reset), all passing on r38 in `make signoff` (idle power 11.4%, SLVT
  1.5%), and the scan shift on r39 too.
- Hold at every corner, closed at sign-off on r31 (+2.6 ps at FF) by the repair on the routed database, whose hold
  repair on the extraction of the routed wires put 25 buffers on the APB read-hold register's paths; still closed
  on r33 (+3.9 ps at FF), r38 (+3.7 ps at FF, `u_feedback/pf_data[1]`) and r39 (+3.2 ps there).
- Signal slew at every corner and output capacitance, closed at sign-off on r38 by the fix stage (worst 0.317 ns at SS against 0.32, worst load 20.4 fF against 23.04); at TT
  and FF closed since r33 (the clock split, `flow/clock_split.tcl`).
- Setup at every corner, closed at sign-off on r38 (+11.1 ps at SS) by the fix stage's repair and its threshold swaps
  timed on the extraction of its own route (`flow/route_fix.tcl`, `flow/route_swap.tcl`).
- Sign-off of the base revision: SIGNOFF PASS on r38 (its run with `--record`, whose figures are in
  `runs/signoff.csv`, and again in `make signoff`).
- Sign-off of the late change: SIGNOFF PASS on r39, its patch laid out on r38 with only the changed nets routed
  (`flow/eco_change.tcl`, `flow/kept_wires.tcl`); every check and goal passes, frozen included (again in `make signoff`).
- Classes closed at sign-off on r28 and still closed on r31, r33, r35, r38 and r39: port-register skew, clock-pin slew, router
  markers (the `u_eq3` marker's cause removed: `u_fb1`'s pin `rd_out[0]` lay 48 nm from the abutted `u_eq3`, and the
  floorplan now stands the two one M4 pitch apart), and the logic check against the RTL with the default draw.
- The route fits one session: 1 h 14 min at 12 threads with no marker left (r25: 2 h, its passes 4 to 20 spent on
  the `u_eq3` marker).
- Hand-off views (`make handoff`): GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of both modes, pin order by
  query, timing reports and the SRAM power figures used; built for r38 (base) and r39 (late change).

Open:
- `make signoff` has not been run from an empty `build/` in one piece; its last run (r38 and r39) started from
  stages that were up to date. Each stage of both revisions was run through `make` from committed files.
- Thin margins on both revisions: hold at FF is +3.7 ps (base) and +3.2 ps (late change) on
  `u_feedback/pf_data[1]`, whose input is the port `pf_ready`, and the worst signal slew at SS is 0.3169 ns against
  0.32. The late change's hand-off views read +3.7 ps of hold at FF where its sign-off reads +3.2. The data path is the
  same to 0.1 ps: the input delay's reference register differs (sign-off's constraints of r39 take
  `u_engine/block_context[0].unit/rotator/valid[0][4]/CLK`, 0.6 ps earlier than r38's `u_store/cs_wdata_q[359]/CLK`;
  the views take `u_store/cs_wdata_q[95]/CLK`).
- The late change's route of 25 nets took 43 minutes and 47.7 GB at 12 threads, since the detailed router walks the
  whole die. `flow/route_fix.tcl` keeps its own copy of the procedures of `flow/kept_wires.tcl` (under the prefix
  `fix_`), because any change to it reruns the base revision's fix stage; the copies are the same code.
- The runs with `--release` (`signoff run signoff/msp.toml --release` and the same for `msp_eco`, `-j 7` each, side
  by side, after `make signoff`) failed on `rtl` alone in both (28 and 29 passed): "178 of 15092 registers' next
  states differ from the RTL", with 21 RTL registers (among them `u_detector.symbol3_q` and `product_rr_q`, listed
  under `[[retimed]]`) and 8 final-netlist registers without a partner. The base's run of r36 (under load, `-j 4`) failed the same way, with the same 178, while every run
  alone at `-j 10` to `-j 12` (r38 four times, r39 twice) matched 15,221 registers and passed. The netlists are
  the same in passing and failing runs, so the failure follows the run (its load, its thread count or the
  `--release` flag), not the netlist; the cause was not traced, and no release is declared.
- The fix stage's router gave new wires to 32 nets outside its set in r35, r36 and r37 (the same 32, first
  `u_engine/block_context[0].unit/_00249_`); their wires were not compared shape by shape. The same comparison in
  the late change's route (r39) found no such net, so the FIXED type's round trip changes no wire, and the 32 are
  the router's own changes.
- Which windows the two drc draws took (the default and `--seed 2`, 129 of 644 each) was not listed: the clips in
  the run folder span the die, and their windows were not read out. The route's memory against thread count (at 12 threads the router peaked at
  47.6 GB of the machine's 48.3 GB, r28; other counts not measured).
- A scan_en change is not timed by sign-off: both modes hold it constant, and timing it across the two clocks
  would need a bound beyond the one-period limit on `set_max_delay` (r19).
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
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make repair`, `make fix`, `make final` | Flow stages; a stage reruns when the content of its inputs or of the stage before it changes. `route` is global routing with the port pass and the repair on the global routes (`MSP_GRT_ECO = 0` skips the repair), then detailed routing (its result kept as `5_2_route_drt.odb`); `repair` is the extraction, the clock edits in a session of their own (`flow/route_clock.tcl`: long clock nets split, far clock loads buffered, late gated port registers mended), the repair on the routed database and its detailed route (`MSP_ROUTE_ECO = 0` skips them; `MSP_ECO_ROUTE_MODE = all`, the default, routes every net again from its guides, `changed` only the changed nets; `MSP_ECO_CHANGED_RC = placement`, the default, times the nets that the repair changes by a Steiner estimate and routes the block globally again before the detailed route, `none` by wire load); `fix` is the last repair on the extraction of the repaired database (`flow/route_fix.tcl`): it buffers the nets over the slew limit or within 2% of a capacitance limit, repairs setup by sizing and SLVT swaps, no buffer added (20 ps margin) and hold by buffers (4 ps margin), and routes again only the changed nets and the kept nets whose M1 or M2 wires run over a new or moved cell, every other wire kept as it was; then `flow/route_swap.tcl` swaps the cells of every path still under 5 ps of setup to SLVT, timed on the extraction of that route, with no wire changed (`MSP_ROUTE_FIX = 0` skips both), then fill |
| `make` | Both revisions: every stage of the base revision to GDS, the late change's synthesis and its layout on the base database (`make eco`), and the hand-off views of both, without the SRAM figures and checksums |
| `make signoff` | All of `make`, then the whole sign-off run of each revision (`signoff/msp.toml`, `signoff/msp_eco.toml`), the floorplan check, the scan shift through all nine chains on both layouts, the reset simulation and the own measurements, each with its failing case, the layout pictures, and `make handoff`; it fails if any of them fails |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of each mode, pin order, timing reports, SRAM power figures and checksums of both revisions in `build/handoff/`, from their routed databases and sign-off runs |
| `make eco` | The late change's synthesis (`eco-synth`) and its layout on the base revision's routed database (`eco-layout`: the patch from the changed registers' fan-in cones, its cells placed beside their neighbours, and a detailed route of only the changed nets and the kept nets whose M1 or M2 wires run over a new cell, every other wire kept as it was; `MSP_ECO_LAYOUT_ROUTE = all` routes every net again from its guides), each rerun when the content of its inputs or of the base layout changes; `make eco-synth` and `make eco-layout` run their step regardless |
| `make eco-rtl` | The late change's sources: the patches of `eco/` applied to a copy in `build/eco` |
| `make pictures` | Pictures of the routed layout (M2 to M7), whole and the south channels, in `build/pictures/` |
| `python3 model/engine.py --check` | Engine model self-check; `python3 model/engine.py` also writes `rtl/msp_engine_microcode.sv` |
| `python3 model/gen_cases.py` | Testbench tables in `tests/cases/` from the model |

Build results go to `build/`, which is never committed.
