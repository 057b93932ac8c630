# Sprayhead-MSP

Sprayhead-MSP is the 4x4 MIMO spatial processor of a microwave backhaul modem. For each of 256 subcarrier blocks it
decomposes the channel estimate by the geometric mean decomposition, sends the precoder back to the transmitter
over the feedback port, and detects received vectors with a two-lane space equalizer and four-layer successive
cancellation to 1024-QAM. The block is one flat level, `msp` (top module `msp_top`), on ASAP7 at 943 ps with 12
SRAM macros and an APB3 register file. The specification is in `doc/spec.rst`, the ports and registers in
`doc/interface.rst`, the plan review in `doc/design_review.rst`, and the integration notes in `doc/integration.rst`.

![Routed block, M2 to M7 (run r14)](runs/r14_layout.png)

## Status

Latest (this commit's record): the whole sign-off of r23 (r21's routed database with the repair on the routed database and every net routed again, `runs/r23_repair_routed.rst`) gives **SIGNOFF FAIL** (failed: slack, electrical; open: routing, clocks): setup -82.2 ps at SS (99 endpoints), hold -10.8 ps at FF (3 endpoints; SS and TT pass), capacitance passes, signal slew 51 pins over (worst 0.443 ns), port skew 72.4 / 63.4 / 61.3 ps, clock slew 101.66 ps on one pin, one M4 router marker at `u_eq3`; drc, ir, lvs, power and the rest pass. `signoff/pending` carries these figures. The repair on global routes is now in the flow (r24, `runs/r24_grt_repair.rst`): on r22's tree it reads +6.7 ps of setup and +8.1 ps of hold on the global routes (flow timing), not yet routed in detail. The table below still gives r21's figures where r23 did not change them.

The design is **not signed off**. The RTL is frozen. Since r21 the tree's port pass was changed and rebuilt through
global route (r22), and the repair on the routed database was made to route (r23, trials on r21's routed database; not
yet complete); neither has been signed off. The last whole sign-off run (r21, 2026-12-22) judged the
changed flow routed in detail: synthesis to global route from commit `4a2617f`, the router's own layout (the repair on
the routed database did not complete, see below), fill and GDS, with the configuration and pending list as they stood at
commit `3c38a7f`. It gives **SIGNOFF FAIL** ("failed: ir, drc, electrical; open: routing, slack, clocks"): ir and drc failed only on
pending rows under which nothing failed any more (both static drop rows and the grid's two DRC rules), and
electrical on the two signal-slew rows at TT that were empty and on one new pin over its capacitance limit. The
commit that records r21 removes the empty rows and lists the capacitance item, so every miss of r21 now has its row;
sign-off has not been run again with that list. Function,
logic (with the RTL proof), LVS, DRC in the windows drawn, static IR drop, grid, power, corners, parasitics,
constraints and exceptions pass there. The earlier whole sign-off was r14 (flow of commit `4b62832`).

The table gives each target of the specification against the measured result of r21, and r14's where r21 did not
measure it.

| Target | Limit | Signed-off measurement | Flow's own reading | Source |
|---|---|---|---|---|
| Throughput | 8 cycles a vector or fewer | 8.000 | | testbench, `+test=workload` |
| Receive latency | 29 edges or fewer | 22 | | testbench, `+test=workload` |
| Decomposition, one block | 4,000 cycles or fewer | 3,099 | | testbench, `bench_block_cycles` |
| Decomposition, sustained x rotators | 8,000 or fewer | 3,101.2 x 1 | | testbench, `bench_decomp_cycles` |
| Rotators | 1 to 3 | 1 | | CONFIG register, `bench_rotators` |
| Cells | about 50,000 (estimate) | 128,397 synthesized; 143,365 routed, with 7,752 taps and 195,242 fill cells besides | 143,418 at global route (r18) | r14 sign-off `size`, `make utilization-final` |
| Outline | 1.2:1 at 53% starting utilization | core 269.5 x 224.6 um: 53.0% placed, 56.5% routed | | r09, r14, `scripts/utilization.py` |
| Setup at SS, 943 ps | no violation at sign-off | **-93.5 ps** (98 endpoints) in `func`, router's layout unrepaired (r21); r14: -62.0 ps | the repair on the routed database read +0.4 ps on the same layout before its route failed (flow timing, r21) | r21 sign-off `slack` |
| Setup at TT and FF | no violation | pass (r21) | | r21 sign-off `slack` |
| Hold | no violation at sign-off | **-17.5 / -26.7 / -44.5 ps** at SS / TT / FF, the same in both modes (r21); r14: -30.1 / -31.4 / -37.6 | +5.7 / +5.0 ps at SS / FF after the routed-database repair, before its route failed (flow timing, r21) | r21 sign-off `slack` |
| Port-register skew | within 5% of the period (47 ps) of the mean | **73.2 / 64.1 / 61.8 ps** at SS / TT / FF, 9 / 3 / 1 of 436 registers over (r21); r14: 151.8 / 118.6 / 99.9 ps, 140 over | the routed-wire pass hung the three north-west registers at -6.5 ps before the route failed (r21) | r21 sign-off `clocks` |
| Clock-pin slew at TT | 60 ps | **101.6 ps** on 1 pin, `u_core_reset_sync/rst$_DFF_P_/CLK` (r21); r14: 86.5 ps on 23 | | r21 sign-off `clocks` |
| Output capacitance | Liberty's limits | **1 pin over**: `u_engine/scalar/_42385_/Y` 25.8 fF against 23.04, no repair after the router (r21) | | r21 sign-off `electrical` |
| Signal slew at SS | 0.32 ns | **0.432 ns**, 179 pins over, functional pins worst, no repair after the router (r21); r14: 0.497 ns on the scan enable | | r21 sign-off `electrical` |
| SLVT share | 35% of cells or less | 0% (LVT 31.6%, RVT 68.4%) | | r14, `make vt-share` |
| Signal layers | M1 to M7, M8 and M9 for power | M2 to M7, one router violation left (M4 spacing at a macro pin) | M2 to M7; the grid adds M7 straps, global route without overflow (r18) | r14 |
| DRC | clean | passes in the 129 windows drawn of 644 (r21; 60,865 markers in 15 rules that the sign-off does not judge); r14: 78 markers in M6.W.2 and V7.M7.EN.1 | | r21 sign-off `drc` |
| LVS | every pin on its net | passes (metal traced to the cells' pins; the kit has no LVS deck) | | r14 sign-off `lvs` |
| Static IR drop | 3% a rail | VDD 2.62%, VSS 1.99% at 81 source points a rail (r21); r14: VSS 6.18%, VDD 4.72% | | r21 sign-off `ir` |
| Power at TT, workload | (no limit) | 95.44 mW, with the twelve SRAMs at 59.83 mW (35.83 mW of typical views and the 2.0 mW a macro that the drop check adds) | | r14 sign-off `power` |
| Idle power | 15% of sustained-load power | 12.6% (5.23 of 41.54 mW at TT, cells with the tree) | | r14 layout, `make idle-power` |

The late change (`msp_eco`) passes its bench (16 of 16 items) with no mixed vector (`bench_mixed_vectors` 0, base
1); its layout stage is not written yet, so its layout checks cannot run.

Note that the cell count is about 2.6 times the specification's estimate. Nearly all of it is the decomposition
engine (about 95,000 cells at one rotator), which is why `NUM_ROTATORS` is 1. Nothing was cut or padded.

## Closed and open

Closed:
- Specification, interface specification and review table, with rows R1 to R13 and S1 to S4.
- Bit-accurate model of the whole block, word-length studies and the engine schedule (`model/`).
- RTL of every unit at full size, with all 12 macros behind wrappers and the late change's commit logic kept in one
  block of `rtl/msp_store_port.sv`.
- Testbench: 16 items of the bench check pass, with mutants and coverage in CI. Coverage is 99.87% of lines and of
  branches, with two exclusions for code that only a second rotator reaches (their reasons are in
  `signoff/msp.toml`). The mutant run caught 29 of 30 and 19 of 20. The bench also passes on the synthesized and on
  the routed netlist (`gatesim`, r14).
- RTL freeze at `NUM_ROTATORS` = 1, with the outline fixed from the frozen netlist: core 269.46 x 224.64 um, die
  273.78 x 228.96 um, 53.0% starting utilization at 1.2:1 (derivation in the specification, section 9.1).
- The first full pass: scan in nine chains, the clock tree with the SRAM clock pins hung ahead of their registers,
  repair after the tree, global and detailed routing on M2 to M7 (one violation left after 20 passes), fill and GDS
  (r10 to r14), pictures of the routed block and of the south channels (`runs/r14_layout.png`,
  `runs/r14_south.png`).
- The whole sign-off run in the `func` and `shift` modes at SS, TT and FF (r14), with each miss in
  `signoff/pending`. The final netlist is proved equal to the synthesized one (`equiv`) and to the RTL (`rtl`, once
  the registers that synthesis renames or merges are listed under `[[retimed]]`; 24 of 47,163 compare points rest on
  random cycles).
- The project's own checks, each with a case that must fail: on the routed layout, scan shift through all nine
  chains (`make scan-shift`, `make scan-shift-case`), utilization and outline, SLVT share and idle power
  (`make measure`, `make measure-cases`, `make idle-power-case`); on the synthesized netlist, four-state reset
  (`make reset-xcheck`, `make reset-xcheck-case`). Skew and insertion delay at the port registers are left to the
  sign-off command's clock check.

Done since r14, each judged before routing: the clock tree's structure (unit gates sized, clock wires
estimated at the routed values, port groups hung at the mean arrival after the tree and on the global routes, far
clock sinks given their own buffer; r15, r18), the power grid from a drop budget (specification, section 11; r16),
the flow's timing set up as sign-off's and the repair on the routed database as a flow stage (r17), the scan enable
tree (r19), the late change as a patch with its tests and sign-off configuration (`eco/`, `make eco-rtl`,
`signoff/msp_eco.toml`), the integration notes, and CI running its parts side by side. Judged routed in r21: the
power grid and bump sites (static drop VDD 2.62%, VSS 1.99%, under 3% a rail) and the grid's two DRC rules (no marker),
both closed.

Open (each with its row in `signoff/pending`, with r21's figures):
- The repair on the routed database (`flow/eco.tcl`, with `flow/route_ports.tcl` for the port registers) takes the
  flow's reading of r21's routed layout from -93.5 to +0.4 ps of setup and from -44.5 to +5.0 ps of hold at FF, and
  hangs the three late north-west port registers at -6.5 ps. Its detailed route of the 958 changed nets failed twice
  in r21. Trials on copies of r21's routed database (r23, `runs/r23_repair_routed.rst`) found two causes. The
  repair's own extraction rewrote the routed wires in the database (a sampled net kept 6 of its 34 entries of wire
  data), and the router read what was left as kept routing. A router in a fresh session also routes every net that
  still has guides. Since commit `0a720ad` the extraction runs in a session of its own (`flow/route_rcx.tcl`), the nets
  that keep their wires lose their guides, and the route is a stage of its own (`make repair`, from
  `5_2_route_drt.odb`). With these fixes the first pass on r21's layout ended at 5,599 violations and the second at 1,418
  (against 1.7 million a third into the first pass before). The third pass then stopped on DRT-1231, a pin without an
  access point (`u_equalizer/u_lane_b/k1_low_q[4]/SE`), in wording that the retry did not yet match. With the retry
  fixed (commit `8a009a2`), the same stop came at the same place in a second trial, the retry took the pin's net
  (`scan_en_0_558`) for routing with its guides back, and the router started again in the same session from the
  repaired database, reading the design and its pin access anew; that run was stopped by the end of the session, so
  the repair stage has not yet given a routed layout. One pass of this router over the whole die takes 30 to 34
  minutes on 12 threads, with a 47.6 GB peak.
  No repaired layout has been signed off, so setup, hold, slew, capacitance and port skew above are still the
  router's own layout's. The same repair after global routing, before the router, stops with EST-0104 in its
  `repair_design` and is not in the flow.
- Port-register skew: the tree fed the north-west corner, where the clock port enters, from its south-east quarter
  over a 130 um net (231 ps of slew at its far end), and the tree's own pass misread that net by 70 ps (r21). Its
  pass now reads a net at its pin nearest the group. The worst port group went from 58.1 to 26.3 ps after the tree,
  and from 63.9 to 32.6 ps on global routes (r22, flow timing, `runs/r22_port_pass.rst`). r22 is not routed in detail
  yet. The routed worst at sign-off is still r21's `u_store/valid_q[238]`, 73.2 ps at SS.
- The router's one M4 spacing violation at the pin edge of `u_eq3` is left again (r21, as r14).
- The load on M2 at pin access: 69% of r21's 30,198 first-pass violations; halving M2 at global route (r20) took 15%
  off the first pass and doubled the setup miss at global route, so it is not in the flow. Cell padding where pin
  density is highest is the next trial. The router took 1 h 55 min on 12 threads, with a 46.0 GB peak (r21).
- A scan_en change is not timed by sign-off: both modes hold it constant, and timing it across the two clocks
  would need a bound beyond the one-period limit on `set_max_delay` (r19).
- SLVT is not yet used for setup, and the detailed router's memory (46.0 GB at 12 threads in r21, 47.1 GB in r14)
  against thread count is not yet measured.
- The late change's layout stage (`make eco`: `flow/eco_cones.py` computes the patch of the changed registers' fan-in
  cones from the base and new netlists, `flow/eco_change.tcl` applies, places and routes it) is written but has not
  run on a routed base database, so its sign-off has not run either. It does not extract, and its kept nets now lose
  their guides before its detailed route, as in the routed-database repair above. The hand-off views (`make handoff`, `make
  views`) were built end to end only on a copy of a placed database, to test the steps; no routed views exist yet.
  Release 1.0 is not declared.
- Two mutants survive the testbench, within the sign-off bars, and no test can catch either, because neither changes
  an output of `msp_top`. For the precoder read register's reset in the store port (`rtl/msp_store_port.sv:260`)
  this is proved: `python3 tb/unit/store_reset_equiv.py --out DIR` builds a miter of the store port and feedback port
  against the mutated pair (shared inputs and macro read data, every output and macro pin compared) and proves it
  from a start of zeros with PDR in about 9 minutes, while a control copy with one data bit inverted fails at step
  39. For the context's issue-valid compare (`rtl/msp_engine_context.sv:361`), which issues the same operands up to
  three cycles later in a beat, it rests on analysis: the smallest gap in the microprogram between a result and the
  next access of its register is 3 cycles, and all 12 bench runs give the same output hash at every edge with the
  mutant as without (a deliberately visible control fails every run); no proof was run. A unit run now holds the engine's issue trace to the model's
  schedule cycle by cycle (`make engine-issue`, with `make engine-issue-case` as its failing case) and catches this
  mutant on a copy of the RTL (288 mismatches, first at cycle 1872). The sign-off's mutant run can't use it, because
  its extra benches must drive `msp_top` and its mutants exist only in the flattened top, so the sign-off's own count
  still lists both as survivors. The unit run is in CI (`make ci-sources`).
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
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make repair`, `make final` | Flow stages; a stage reruns when the content of its inputs or of the stage before it changes. `route` is global routing with the port pass and the repair on the global routes (`MSP_GRT_ECO = 0` skips the repair), then detailed routing (its result kept as `5_2_route_drt.odb`); `repair` is the extraction, the repair on the routed database and its detailed route (`MSP_ROUTE_ECO = 0` skips them; `MSP_ECO_ROUTE_MODE = all`, the default, routes every net again from its guides, `changed` only the changed nets), then fill |
| `make` | Every stage to GDS and the hand-off views |
| `make signoff` | Every stage, the whole sign-off run, the floorplan check, the scan shift and reset simulations and the own measurements, each with its failing case, and the layout pictures |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of each mode, pin order and timing reports of both revisions in `build/handoff/`, from their routed databases |
| `make eco-rtl` | The late change's sources: the patches of `eco/` applied to a copy in `build/eco` |
| `make pictures` | Pictures of the routed layout (M2 to M7), whole and the south channels, in `build/pictures/` |
| `python3 model/engine.py --check` | Engine model self-check; `python3 model/engine.py` also writes `rtl/msp_engine_microcode.sv` |
| `python3 model/gen_cases.py` | Testbench tables in `tests/cases/` from the model |

Build results go to `build/`, which is never committed.
