r21: the changed flow routed in detail, the repair on the routed database, and its sign-off
=========================================================================================

The flow of commit ``4a2617f`` (flow inputs of r18 and r20, with the repair on
the routed database rewritten to run as the router's POST hook) was built
from synthesis on a new machine: synthesis, floorplan, placement and the
tree on 14 threads, global and detailed route on 12. The repair ran in the
router's session with ``flow/route_ports.tcl`` of commit ``81d03f6``; it
crashed in its second detailed route (below), and a second attempt in a
session of its own (commit ``3c38a7f``) did not converge and was stopped.
The router's own result then went through fill, the final report and the
GDS merge unrepaired, and was signed off (commit of this record). Logs are
not kept in the repository; the lines below are copied from them.

The tree and global route
-------------------------

Synthesis to global route repeated r20 figure for figure (the same netlist,
14 threads for the tree): 111 delay buffers, 83 stray sink groups, setup
+0.042 ps and hold -24.8 ps (margin 15) after the tree, worst port group
58.1 ps from the mean at the tree and 63.9 ps at global route, no overflow,
1,120,456 um of wire. Global route took 1,142 s on 12 threads (1,484 s on 7
in r20).

Why the port group stays 64 ps late
-----------------------------------

A probe on the global-routed database (placement and global-route
parasitics, slow corner) traced the group's clock path. The free port
registers ``u_intake/port_valid_q`` and ``u_intake/ce_ready`` at (81, 203) um
and the reset synchronizer's first stage ``u_core_reset_sync/u_sync/meta_q``
at (85, 226) hang on stray-sink buffers (``clock_stray_buffer_83``, ``_84``)
that the tree's own pass fed from the net of their leaf, ``net1395``. That
net starts at ``max_length1396`` at (179, 82) um, in the die's south-east
quarter under ``clkbuf_2_3_0_clk_regs``, and crosses 130 um of the die to
the north-west corner, where the clock port itself enters:

.. code-block:: text

   clock_stray_buffer_84  BUFx8   (80.9, 203.6)  in 665.0 ps  net1395  slew 230.7 ps
   max_length1396         BUFx10  (179.4, 82.4)  in 553.8 ps  clknet_2_3_0_clk_regs
   clkbuf_2_3_0_clk_regs  BUFx24  (178.2, 81.8)  in 516.0 ps
   clkbuf_leaf_51_clk_regs BUFx24 (84.2, 213.0)  in 723.6 ps  (its registers at 769 ps)

No clock net of the always-on domain within 80 um of the group arrives near
the mean (659 ps): the nearest are the delay chain into the ``u_intake``
gates (up to 567 ps) and the far end of ``net1395`` (665 ps at its pins, but
with 231 ps of slew). The tree's pass had moved the group to ``net1393``
predicting -19 ps, because it read that net's arrival at its driver; at the
far end it arrives 70 ps later, and the move was taken back. Two fixes came
out of this: ``flow/route_ports.tcl`` (on the routed wires, a group with no
net within reach gets a short buffer chain of its own from an earlier pin of
its domain) and a change to the tree's pass to read a candidate net's
arrival at its pin nearest the group (not in this run; it waits for a run of
its own).

Detailed route
--------------

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 30198.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     M7
   CutSpcTbl            0      0      0      0    279      0    180      0     16      0      0
   EOL                  0   1860      0    365      0    165      0     17      0      1      0
   Metal Spacing      289    941      0   1228      0    332      0     60      0      6      0
   Recheck             23   4912      0   2669      0    445      0     57      0     11      1
   Short                0   3527    106    472     12    306     20     57      4     24      0
   eolKeepOut           0   9792      0   1260      0    689      0     69      0      3      0
   [INFO DRT-0267] cpu time = 06:02:07, elapsed time = 00:33:16, memory = 39753.10 (MB), peak = 42230.98 (MB)
   ...  3781, 2426, 52, 5, 5, 1, ... 1
   [INFO DRT-0267] cpu time = 19:34:13, elapsed time = 01:54:37, memory = 41309.03 (MB), peak = 46027.64 (MB)

   violation type: Metal Spacing
        srcs: inst:u_store/u_eq3/u_macro net:u_store/fb_rdata\[128\]
        bbox = (129.0400, 44.1360) - (129.0640, 44.1840) on Layer M4

The route took 1 h 55 min on 12 threads (r14: 2 h 29 min), with a process
peak of 46.0 GB; the machine's use, with two probe sessions of 4 to 8 GB
beside it for part of the time, peaked at 48.3 GB of memory and 2.4 GB of
swap. First-pass violations were 30,198 (r18: 30,965), 69% of them on M2 at
pin access. The one violation left is the same ``u_eq3`` pin-edge spacing on
M4 as in r14.

The repair on the routed database
---------------------------------

The repair ran in the router's session, on the router's own extraction, with
timing set up as sign-off sets it (flow timing, both corners):

=============================  ==================  ==================
Flow timing, ps                Routed, unrepaired  After the repair
=============================  ==================  ==================
Setup, slow                    -93.5               +0.4
Hold, slow                     -17.5               +5.7
Hold, fast                     -44.5               +5.0
Setup TNS / hold TNS           -2,739.7 / -1,107.4 0.0 / 0.0
=============================  ==================  ==================

.. code-block:: text

   [INFO FLW-0525] Port registers u_intake/ce_ready$_DFF_P_ u_intake/port_valid_q +69.3 ps from the mean: tap of 3 BUFx8_ASAP7_75t_L from u_intake/delaynet_82_clk (502.6 ps, 7.0 um away), -6.5 ps measured.
   [INFO FLW-0525] Port registers u_core_reset_sync/u_sync/meta_q +69.3 ps from the mean: tap of 3 BUFx8_ASAP7_75t_L from u_intake/delaynet_82_clk (502.6 ps, 19.4 um away), -6.5 ps measured.
   [INFO FLW-0524] Port registers on routed wires: mean 580.4 ps, 421 registers, worst u_core_reset_sync/u_sync/meta_q +69.3 ps, 0 moved, 6 on new taps.
   [INFO RSZ-0032] Inserted 303 hold buffers.
   [INFO FLW-0503] Routed-database repair: 958 nets to route again.
   Signal 11 received
    3# drt::FlexGCWorker::Impl::initDesign(drt::frDesign const*, bool)
    4# drt::FlexGCWorker::Impl::initPA0(drt::frDesign const*)
    5# drt::FlexPA::genPatternsGC(...)

The figures after the repair are the flow's, with the old parasitics on the
unchanged nets and estimates on the 958 changed ones, before their routing.
The second ``detailed_route`` of the session, for the changed nets, stopped
with signal 11 in the router's pin access. The repair removes cells (the two
stray-sink buffers that the port taps left without a load, and buffers that
the setup repair took out), and the router's data from its first run in the
same session may still point at them; that is a reading of the stack, not a
finding. A second attempt ran the repair as a stage of its own, in a fresh
session from the router's result (``5_2_route_drt.odb``); the repair repeated
its figures exactly, but its detailed route read 1,695,983 violations a third
of the way through its first pass, with memory at 48 GB and 10.5 GB of swap,
and was stopped. The same sequence on the kit's small example design (one
buffer added, two nets' wires destroyed, detailed route in a fresh session)
routed to 0 violations, so the cause lies in this design's database or in the
repair's changes, and has not been found. The flow now runs the router's
result to fill unrepaired (``MSP_ROUTE_ECO = 0``), and the repair is the first
work of the next run.

Sign-off
--------

``signoff run signoff/msp.toml -j 14 --record`` on the router's layout after fill
and GDS (6_final of this run), with the pending list as it stood before this
record. Its lines, as printed:

.. code-block:: text

   FAIL  electrical   5 of 15 items passed, 1399 s
           fail capacitance/func/SS: 1 pins over; worst u_engine/scalar/_42385_/Y 25.76 fF (at most 23.04)
           fail pending/slew/func/TT: nothing fails under the pending row msp:electrical:slew/func/TT: remove the row
           fail slew/func/SS: 179 pins over; worst u_engine/block_context[0].unit/_31146_/A1 0.432 ns (at most 0.32)
   OPEN  slack        29 of 36 items passed, 1417 s
           fail setup/func/SS: -0.093535 ns (at least 0), u_engine/block_context[0].unit/issue_tag_d[0][8]/QN to
                u_engine/block_context[0].unit/operand_b[15]/D; 98 of 31784 endpoints miss, by 2.745 ns in all
           fail hold/func/SS: -0.017514 ns, u_store/pf_rd_data[382]/QN to u_store/precoder_word_q[272]/SI; 12 endpoints
           fail hold/func/TT: -0.026717 ns, u_store/cs_wdata_q[313]/QN to u_store/u_cs2/u_macro/wd_in[57]; 23 endpoints
           fail hold/func/FF: -0.044473 ns, u_store/cs_wdata_q[313]/QN to u_store/u_cs2/u_macro/wd_in[57]; 137 endpoints
   FAIL  drc          3 of 5 items passed, 1898 s
           fail pending/rule/M6.W.2: nothing fails under the pending row msp:drc:rule/M6.W.2: remove the row
           fail pending/rule/V7.M7.EN.1: nothing fails under the pending row msp:drc:rule/V7.M7.EN.1: remove the row
           note: the deck ran on 129 of the die's 644 windows; --seed draws others
           note: 60865 markers lie in 15 rules that stock blocks break too, and are not judged
   FAIL  ir           2 of 4 items passed, 2228 s
           fail pending/drop/VSS: nothing fails under the pending row msp:ir:drop/VSS: remove the row
           fail pending/drop/VDD: nothing fails under the pending row msp:ir:drop/VDD: remove the row
   OPEN  clocks       11 of 16 items passed, 2453 s
           fail port_skew/func/SS/clk: 0.073192 ns (at most 0.04715), u_store/valid_q[238]/CLK at 0.6148, mean 0.5417;
                9 of 436 port registers over
           fail slew/func/TT: 101.57 ps (at most 60), u_core_reset_sync/rst$_DFF_P_/CLK; 1 of 15058 pins over
           fail port_skew/func/TT/clk: 0.064056 ns, 3 of 436 over;  port_skew/func/FF/clk: 0.061841 ns, 1 of 436 over

.. code-block:: text

   SIGNOFF FAIL msp (not signed off): 22 passed; failed: ir, drc, electrical; open: routing, slack, clocks;
   not applicable: frozen, antenna, rebuilt, levels, faults, record
           fail rules/Metal_Spacing/M4: 1 in .../routing/violations.txt: inst:u_store/u_eq3/u_macro and
                u_store/fb_rdata[128] at 129.052 44.160 um

The run recorded its figures in runs/signoff.csv (setup -93.5 ps, hold
-44.5 ps, 94.4 mW, 896,570 um of wire). Lock, size, design, structure, placement, crossings, equivalence, bench,
coverage, grid, LVS, parasitics, macros, corners, power, gate-level
simulation, mutants, RTL proof, constraints, exceptions and SDC passed. The
static drop read VDD 2.62% and VSS 1.99% (under 3% a rail), so the grid and
source sites of r16 close the drop on a layout built with them, and the grid's
two DRC rules of r14 are gone. The pending list now drops those four rows and
the two signal-slew rows at TT that r21 found empty,
carries r21's figures in the others, and gains the six capacitance rows.

Before and after, per class (sign-off figures, r14 then r21):

=======================  ================================  ================================
Class                    r14                               r21
=======================  ================================  ================================
Port skew, SS/TT/FF      151.8 / 118.6 / 99.9 ps, 140 over  73.2 / 64.1 / 61.8 ps, 9 / 3 / 1
Clock-pin slew, TT       86.5 ps on 23 pins                101.6 ps on 1 pin
Setup, SS                -62.0 ps, 199 endpoints           -93.5 ps, 98 endpoints (unrepaired)
Hold, SS/TT/FF           -30.1 / -31.4 / -37.6 ps          -17.5 / -26.7 / -44.5 ps (unrepaired)
Signal slew, SS          0.497 ns, 231 pins                0.432 ns, 179 pins (unrepaired)
Static drop VSS / VDD    6.18% / 4.72%                     1.99% / 2.62%
DRC (judged rules)       78 markers, 2 rules               0
Router's violations      1 (M4, u_eq3)                     1 (M4, u_eq3)
=======================  ================================  ================================

Not run
-------

The drc check with another ``--seed``, the hand-off views and the late
change's layout on this layout were not run. The layout signed off has no
repair after the router, so setup, hold, slew and capacitance are not the
flow's best: the repair's own figures above are the flow's reading before its
route.

