r34: the late change on r33's layout, routed and signed off
===========================================================

``make eco-synth NUM_CORES=4`` and ``make eco-layout NUM_CORES=12
SKIP_REPORT_METRICS=1`` on the flow of commit ``e87c31b``, with r33's
final layout as the base (``build/orfs/results/asap7/msp/base/6_final.odb``).
The synthesis ran beside r33's sign-off, and the layout stage beside its
last ten minutes. Then the whole sign-off of the late change ran
(``signoff run signoff/msp_eco.toml -j 12 --record``). Logs are not kept in
the repository; the lines below are copied from them.

Patch
-----

The same patch as on r31's layout (r32): the late change's synthesis merges
the feedback port's address, enable and write registers into the equalizer
port's, so no register is added, and the five new cells stand at the same
places beside the store port.

.. code-block:: text

   eco: base 149060 cells, new 127716 cells
   eco: 269 of 6118 compare points differ
   eco: 5 cells added, 13 removed, 45 pins reconnected
   [INFO FLW-0601] ECO patch: 5 cells added, 13 removed, 12 nets dropped.
   [INFO FLW-0602] ECO placement: 9 fill cells removed under the new cells.
   [INFO FLW-0603] u_store/eco_cell_0 INVx3_ASAP7_75t_R at (126.765, 7.425)
   [INFO FLW-0603] u_store/eco_cell_1 NOR2x2_ASAP7_75t_L at (126.360, 7.425)
   [INFO FLW-0603] u_store/eco_cell_2 AOI21x1_ASAP7_75t_R at (126.684, 6.885)
   [INFO FLW-0603] u_store/eco_cell_3 INVx1_ASAP7_75t_R at (126.819, 7.695)
   [INFO FLW-0603] u_store/eco_cell_4 TIEHIx1_ASAP7_75t_R at (217.377, 11.205)
   [INFO FLW-0604] ECO routing: 20 nets to route again.
   [INFO FLW-0607] ECO routing: wires destroyed on 149790 nets, all routed again from their guides.

After the route, the stage's own check compared the patched layout's
netlist with the new synthesis once more:

.. code-block:: text

   eco: 0 of 6118 compare points differ
   eco: the netlist matches the new one at every compare point of u_store

Route
-----

Every net routed again from its guides (``MSP_ECO_LAYOUT_ROUTE = all``), 12
threads: 1 h 11 min, peak 47.8 GB, 906,142 um of wire, no violation left:

.. code-block:: text

   [INFO DRT-0199] Number of violations, by pass: 31811, 4058, 2919, 108, 2, 0

Sign-off
--------

With r32's pending rows for the late change the whole run gave ``SIGNOFF
FAIL``: r32's setup row and its four slew rows at TT and FF had nothing
under them any more. The only other failure was slew at SS, which is listed.
Those rows were removed and the SS rows carry r34's figures in
``signoff/pending``.

.. code-block:: text

   SIGNOFF FAIL msp_eco (not signed off): 27 passed; failed: slack, electrical;
   not applicable: antenna, rebuilt, levels, faults, record

.. code-block:: text

   class                     r33 (msp, sign-off)                r34 (msp_eco, sign-off)
   setup SS / TT / FF        +1.9 / +173.7 / +214.7 ps          +3.3 / +171.3 / +214.3 ps, pass
   hold SS / TT / FF         +7.9 / +12.4 / +3.9 ps             +8.4 / +11.7 / +4.7 ps, pass
   signal slew SS            10 pins, 0.349 ns                  11 pins, 0.350 ns (9 of the base's 10 among them)
   signal slew TT / FF       pass                               pass
   frozen (against r33)      -                                  pass: ports, pins, pin order, outline, clock tree, V7 to M9
   port skew SS              34.6 ps                            33.8 ps (limit 47.2)
   clock-pin slew TT         40.0 ps                            40.9 ps (limit 60)
   static drop (worst rail)  2.92%                              2.90% (limit 3%)
   power at TT, workload     94.92 mW                           94.92 mW
   goals                     -                                  eco_cells 5 (5 added, 0 moved; 13 removed), no mixed vector
   router markers, DRC, LVS  pass                               pass (DRC: 61,901 unjudged markers in 129 windows)
   logic against the RTL     pass                               pass (patched RTL); equivalence with the new synthesis passes

``make scan-shift`` passed through all nine chains on r33's layout and, with
``SCAN_ODB=build/eco/results/6_final.odb``, on r34's.

With the new pending list the slack and electrical checks were run again
alone (``--only slack,electrical --out build/signoff_quick_eco``, 3
threads): slack passed (36 of 36 items) and the run ended ``SIGNOFF
PARTIAL msp_eco (not signed off): 1 passed; open: electrical``.

``make handoff-msp_eco`` built the late change's views from this layout; their
timing summary reads +3.3 ps of setup at SS and +8.4 / +11.7 / +4.7 ps of
hold at SS / TT / FF, as sign-off does, and setup at TT and FF of +174.1 and
+215.8 ps against sign-off's +171.3 and +214.3.
