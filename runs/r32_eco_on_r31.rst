r32: the late change on r31's layout, routed and signed off
===========================================================

``make eco-synth`` and ``make eco-layout NUM_CORES=12`` on the flow of
commit ``3573c99``, with r31's final layout as the base
(``build/orfs/results/asap7/msp/base/6_final.odb``). The synthesis of the
patched RTL ran beside r31's detailed route, and the layout stage beside
r31's sign-off for its first 35 minutes. Then the whole sign-off of the late
change ran (``signoff run signoff/msp_eco.toml -j 8 --record``). Logs are
not kept in the repository; the lines below are copied from them.

Patch
-----

As on r23's and r28's layouts, the late change's synthesis merges the
feedback port's address, enable and write registers into the equalizer
port's, so no register is added:

.. code-block:: text

   eco: base 148844 cells, new 127716 cells
   eco: 269 of 6118 compare points differ
   eco: 12 compare points differ after the shared nets
   eco: 5 cells added, 13 removed, 45 pins reconnected
   [INFO FLW-0601] ECO patch: 5 cells added, 13 removed, 12 nets dropped.
   [INFO FLW-0602] ECO placement: 9 fill cells removed under the new cells.
   [INFO FLW-0603] u_store/eco_cell_0 INVx3_ASAP7_75t_R at (126.765, 7.425)
   [INFO FLW-0603] u_store/eco_cell_1 NOR2x2_ASAP7_75t_L at (126.360, 7.425)
   [INFO FLW-0603] u_store/eco_cell_2 AOI21x1_ASAP7_75t_R at (126.684, 6.885)
   [INFO FLW-0603] u_store/eco_cell_3 INVx1_ASAP7_75t_R at (126.819, 7.695)
   [INFO FLW-0603] u_store/eco_cell_4 TIEHIx1_ASAP7_75t_R at (217.377, 11.205)
   [INFO FLW-0604] ECO routing: 20 nets to route again.

After the route, the stage's own check compared the patched layout's
netlist with the new synthesis once more:

.. code-block:: text

   eco: 0 of 6118 compare points differ
   eco: the netlist matches the new one at every compare point of u_store

Route
-----

r30 routed only the changed nets, with every other net's wires kept as fixed
neighbours. Its first pass covered the whole die and left 1,209 violations.
Its second pass was at 1,171 when it was stopped. ``flow/eco_change.tcl`` now
routes every net again from its guides by default (``MSP_ECO_LAYOUT_ROUTE =
all``): the base's own global routes for the kept nets, the incremental
round's for the 20 changed ones. This is the base's own detailed route, which
converges. Cells, the tree's cells and sinks, and the grid stay as they are.
Twelve threads, with r31's sign-off beside it for the first 35 minutes
(swap up to 21 GB):

.. code-block:: text

   [INFO FLW-0607] ECO routing: wires destroyed on 149574 nets, all routed again from their guides.
   [INFO DRT-0199] Number of violations, by pass: 32033, 4245, 2941, 132, 0
   [INFO DRT-0267] cpu time = 12:32:55, elapsed time = 01:20:13, memory = 41549.39 (MB), peak = 47663.98 (MB)
   Total wire length = 907346 um.

Of the 5 passes, the first three took about the same as r31's route. The
whole route needed one pass fewer than the base's (no long tail of 3 to 4
violations).

Sign-off
--------

The late change's rows in ``signoff/pending`` were written before the run,
one for each of the base revision's open items. The figures were filled in
from this run.

.. code-block:: text

   SIGNOFF OPEN msp_eco (not signed off): 27 passed; open: slack, electrical; not applicable: antenna, rebuilt, levels, faults, record

.. code-block:: text

   class                     r31 (msp, sign-off)                r32 (msp_eco, sign-off)
   setup SS                  -27.0 ps, 2 endpoints, -0.034 ns   -20.8 ps, 2 endpoints, -0.025 ns (same path, flag[0])
   signal slew SS            31 pins, 0.360 ns                  34 pins, 0.358 ns
   signal slew TT / FF       13 pins, 0.360 / 0.379 ns          13 pins, 0.357 / 0.376 ns (same clock-buffer inputs)
   frozen (against r31)      -                                  pass: ports, pins, pin order, outline, clock tree, V7 to M9
   hold SS / TT / FF         +7.8 / +11.5 / +2.6 ps             +8.1 / +11.3 / +2.3 ps
   port skew SS              35.8 ps                            35.6 ps (limit 47.2)
   clock-pin slew TT         56.3 ps                            56.1 ps (limit 60)
   static drop (worst rail)  2.92%                              2.92% (limit 3%)
   power at TT, workload     95.09 mW                           95.09 mW
   goals                     -                                  eco_cells 5 (5 added, 0 moved; 13 removed), no mixed vector
   router markers, DRC, LVS  pass                               pass
   logic against the RTL     pass                               pass (patched RTL); equivalence with the new synthesis passes

Every class that failed is a class that the base revision misses too, on the
same path (setup to ``flag[0]``) and the same clock net (``clknet_2_2_0_clk_regs``).
The late change's rows in ``signoff/pending`` carry these figures. Sign-off
counts 73,737 nets rerouted, since the whole block was routed again, and 0
cells moved.

``make scan-shift SCAN_ODB=build/eco/results/6_final.odb`` passed through all
nine chains. The late change's hand-off views (``make handoff-msp_eco``) were
not built in this round. Neither revision passes, so ``signoff run
--release`` was not run and release 1.0 is not declared.
