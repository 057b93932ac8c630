r39: the late change on r38's layout, only its changed nets routed
==================================================================

``make eco NUM_CORES=12 SKIP_REPORT_METRICS=1`` on the flow of commit
``dae9dbc``, with r38's final layout as the base
(``build/orfs/results/asap7/msp/base/6_final.odb``) and the late change's
synthesis of the changed RTL (the RTL change of r35, ``runs/r35_rtl_change.rst``,
with the late change's patches applied). The step ran alone on the machine,
51 minutes in all. Then the whole sign-off of the late change ran
(``signoff run signoff/msp_eco.toml -j 10 --record``, 36 minutes, beside
``make handoff-views-msp_eco NUM_CORES=4``). Logs are not kept in the
repository; the lines below are copied from them.

Why the route was changed
-------------------------

The late change's earlier layouts (r30, r32, r34) routed every net of the
block again from its guides (``MSP_ECO_LAYOUT_ROUTE = all``), because the
way that routed only the changed nets had left 1,209 violations after its
first pass on r28's layout (r30). On r33 the whole new route moved the
extraction of every net: 11 pins over the slew limit at SS where the base
had 10 (r34). r38 passes with 3 ps of slew margin at SS and 3.7 ps of hold
at FF, which a new route of the whole block need not keep.

The base revision's fix stage (``flow/route_fix.tcl``, r36 to r38) routes a
few nets among kept wires without that failure: each kept wire is made
FIXED, so that the router takes it as an obstacle and never rips it up, and
loses its guides for the route; a kept net whose M1 or M2 wires run over a
new cell is routed again from its guides; and a net that a violation names
after the route is routed once more. r30's route had cleared the guides but
left the kept wires ROUTED, which the router rips up wherever they meet a
violation. ``flow/eco_change.tcl`` now routes the late change this way
(``MSP_ECO_LAYOUT_ROUTE = changed``, the default), with the procedures in
``flow/kept_wires.tcl``.

Patch
-----

The patch is computed from r38's netlist and DEF. As on r31 and r33, the
late change's synthesis merges the feedback port's address, enable and
write registers into the equalizer port's, so no register is added; one cell
fewer is removed than on r33 (12 against 13), since r38's netlist differs
there.

.. code-block:: text

   eco: base 147887 cells, new 129677 cells
   eco: 269 of 6118 compare points differ
   eco: 5 cells added, 12 removed, 45 pins reconnected
   [INFO FLW-0601] ECO patch: 5 cells added, 12 removed, 11 nets dropped.
   [INFO FLW-0602] ECO placement: 8 fill cells removed under the new cells.
   [INFO FLW-0603] u_store/eco_cell_0 INVx3_ASAP7_75t_R at (126.765, 7.155)
   [INFO FLW-0603] u_store/eco_cell_1 NOR2x1_ASAP7_75t_L at (126.738, 6.885)
   [INFO FLW-0603] u_store/eco_cell_2 AOI21x1_ASAP7_75t_R at (126.414, 7.155)
   [INFO FLW-0603] u_store/eco_cell_3 INVx1_ASAP7_75t_R at (126.441, 7.965)
   [INFO FLW-0603] u_store/eco_cell_4 TIEHIx1_ASAP7_75t_R at (213.975, 8.235)

Route
-----

.. code-block:: text

   [INFO FLW-0604] ECO routing: 20 nets to route again.
   [INFO FLW-0609] ECO routing: 5 kept nets run over the new cells and are routed again from their guides.
   [INFO FLW-0606] ECO routing: 148614 nets keep their wires (148614 made FIXED), 25 routed.
   Number of violations after each pass: 166, 2, 1, 0
   [INFO DRT-0267] cpu time = 07:36:18, elapsed time = 00:43:10, memory = 46582.62 (MB), peak = 47739.05 (MB)
   [INFO FLW-0612] ECO routing: 25 nets routed, 148654 nets with their wires as read.

No net outside the routed set has a new wire, and no second route for a
violation or a pin without access was needed. The router still walked the
whole die: 43 minutes at 12 threads and a peak of 47.7 GB for 25 nets.
After the route, the stage's own check compared the patched layout's
netlist with the new synthesis once more:

.. code-block:: text

   eco: 0 of 6118 compare points differ
   eco: the netlist matches the new one at every compare point of u_store

Sign-off
--------

The run gave ``SIGNOFF FAIL``: its only failures were r34's two pending
rows for slew at SS, under which nothing fails any more. Those rows were
removed from ``signoff/pending``, and ``--record`` wrote r39's 23 figures
to ``runs/signoff.csv``.

.. code-block:: text

   FAIL  electrical   13 of 15 items passed, 839 s
           fail pending/slew/func/SS: nothing fails under the pending row msp_eco:electrical:slew/func/SS: remove the row
           fail pending/slew/shift/SS: nothing fails under the pending row msp_eco:electrical:slew/shift/SS: remove the row
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL msp_eco (not signed off): 28 passed; failed: electrical; not applicable: antenna, rebuilt, levels, faults, record

=========================  ==============================================  ==============================
Item                       r39 (msp_eco, sign-off)                         r38 (msp, sign-off)
=========================  ==============================================  ==============================
Setup SS / TT / FF         +11.1 / +142.1 / +209.9 ps                      +11.1 / +142.1 / +210.4 ps
Hold SS / TT / FF          +12.6 / +10.2 / +3.2 ps (FF: ``pf_ready`` to     +12.6 / +10.2 / +3.7 ps
                           ``u_feedback/pf_data[1]``)
Pin slew, worst            0.3169 ns at SS, limit 0.32 ns                  the same pin and figure
Output capacitance, worst  20.4 fF, limit 23.04 fF                         the same
Port-register skew         25.0 / 22.0 / 21.2 ps (limit 47.2)              the same
Clock-pin slew at TT       43.6 ps (limit 60)                              43.7 ps
Static drop                VDD 2.66%, VSS 2.58%                            the same
Power at TT                94.85 mW (SRAMs 59.83 mW, estimates)            94.85 mW
frozen (against r38)       pass: ports, pins, pin order, outline, clock    -
                           tree, V7 to M9; 5 cells added, 12 removed, 0
                           resized, 0 moved, 36 nets with new wires
goals                      eco_cells 5 (limit 300), no mixed vector        -
rtl                        15,185 of 15,221 next states proved, 0          15,177 proved, 0 differences
                           differences in 64 random runs (patched RTL)
DRC                        129 of 644 windows, 61,007 unjudged markers     60,995
Routing                    0 opens of 148,679 nets, 0 shorts, 0 markers    0 of 148,686
=========================  ==============================================  ==============================

The 36 nets with new wires are the 25 routed and the 11 that the patch
dropped. Hold at FF is 0.5 ps lower than the base's, on the same endpoint
(``u_feedback/pf_data[1]``), whose input ``pf_ready`` is a port. The late
change's hand-off views (``make handoff-views-msp_eco``, run beside the
sign-off) read +11.1 / +142.8 / +210.0 ps of setup and +12.6 / +10.2 / +3.7
ps of hold at SS / TT / FF in the func mode; the views' hold at FF is 0.5 ps
above sign-off's here, where r38's views and r38's sign-off agreed. The two
sign-off reports of that path (``timing/func/FF/hold.rpt`` of each run) have
the same data path to 0.1 ps; the launch side differs, because the input
delay of ``pf_ready`` is referred to another register in each run's
constraints (``effective.sdc``): r38's to ``u_store/cs_wdata_q[359]/CLK``,
arriving at 317.7 ps, r39's to
``u_engine/block_context[0].unit/rotator/valid[0][4]/CLK``, at 317.1 ps.
The views' constraints refer it to ``u_store/cs_wdata_q[95]/CLK``.

make signoff
------------

With the stale rows removed and both revisions' figures recorded,
``make signoff NUM_CORES=12`` ran at commit ``057689c`` on the build that
held r38 and r39 (every stage's stamp up to date, so no layout stage ran),
from 08:23 to 10:35, with exit status 0. In that order it rebuilt the base
revision's hand-off views (the Makefile had changed), found the late
change's up to date, and ran:

.. code-block:: text

   SIGNOFF PASS msp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS msp_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   check_floorplan: PASS (placed database of r38)
   scan_shift: PASS (r38, 9 chains, 15058 flops)
   scan_shift: PASS (r39, 9 chains, 15058 flops)
   scan_shift: FAIL on the cut case, chain 3 only, as the case expects
   reset_xcheck: PASS, and FAIL on its case
   utilization: PASS aspect 1.200, 52.9% at the floorplan; 57.2% routed
   vt_share: PASS SLVT 1.5% of 147875 cells
   idle_power: PASS idle cell power 11.4% of full load, limit 15.0%
   sram_power: 12 SRAMs, 59.827 mW (each revision)

The ``record`` item of each run compared its figures with those written
above, every one within 2% (setup 0.011125 ns and hold 0.003719 / 0.003198
ns, as recorded). Of the 113 (msp) and 119 (msp_eco) figures in each
run's report, all equal those of the runs with ``--record`` but the RTL
simulation's run time. ``vt_share`` on r39's database, run by hand
(``openroad -python scripts/vt_share.py build/eco/results/6_final.odb``),
gave PASS SLVT 1.5% of 147868 cells.

Runs with --release
-------------------

After ``make signoff``, ``signoff run signoff/msp.toml -j 7 --release --out
build/signoff/release_msp`` and the same for ``msp_eco`` ran side by side
(about an hour each). The base run ended ``SIGNOFF FAIL msp (not signed
off): 28 passed; failed: rtl``, the late change's ``SIGNOFF FAIL msp_eco
(not signed off): 29 passed; failed: rtl``, both with:

.. code-block:: text

   FAIL  rtl          5 of 6 items passed
           fail registers: 178 of 15092 registers' next states differ from the RTL: u_engine.scalar.step[1].remainder[24], u_detector.cancel_im_q[0], ...
           note: 21 registers of the RTL have no partner: u_detector.symbol3_q[11], u_detector.symbol3_q[8], u_detector.symbol3_q[4], u_detector.symbol3_q[1], u_detector.product_rr_q[0] and 16 more
           note: 8 registers of the final netlist have no partner: u_engine.block_context[0].unit._35677_, ... and 3 more

This is the failure of r36's sign-off run (178 registers, under load, ``-j
4``). The runs alone at ``-j 10`` to ``-j 12`` on the same netlists matched
15,221 registers and passed. The cause was not traced.
