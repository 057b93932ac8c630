r28: the first routed layout of the SLVT flow, signed off whole
================================================================

r28 is ``make route``, ``make final MSP_ROUTE_ECO=0 SKIP_REPORT_METRICS=1``
and the whole sign-off run (``signoff run signoff/msp.toml -j 11
--record``) on the flow of commit ``acb9ed9``, on the build of r27 (same
machine, synthesis and floorplan kept; placement, tree, global and detailed
route rebuilt), at 12 threads. It is the first detailed route with SLVT in
the setup repair, the repair margins of r27, the one-pitch gap between
``u_fb1`` and ``u_eq3``, ``flow/channel_clear.tcl`` and one round of the
hold patch. No repair ran on the routed database.

Placement and tree
------------------

``flow/channel_clear.tcl`` moved one logic cell out of the channel
blockages (``FLW-0306``); the placement otherwise matched r27's closely, and
the tree with it: the port pass at the tree ended at 69.4 ps from the mean
(r27: 69.5 ps), the SRAM pass hung the clock pins on the same nets as in
r27, and the stray pass gave 101 groups a buffer, as in r27.

Repair on global routes (flow timing)
-------------------------------------

Global route: no overflow (total usage 20.4%), 1,124,459 um. The port pass
on global routes ended at 43.0 ps from the mean, and the one on the routed
wires of the repair with 437 port registers, mean 638.6 ps, worst
``u_equalizer/rx_rd_block[2]`` at +43.7 ps.

.. code-block:: text

   Global route, before repair:
     slow  max worst   -61.9 at u_regs/block_cycles_max_q[11]/D
     slow  min worst   -26.0 at u_regs/read_hold_q[23]/D
     fast  min worst   -57.0 at u_store/ps_write_block[0]/SI
   [INFO RSZ-0034] Found 262 slew violations.
   [INFO RSZ-0038] Inserted 367 buffers in 191 nets.
   [INFO RSZ-0094] Found 1234 endpoints with setup violations.
   [INFO RSZ-0051] Resized 2062 instances: 280 up, 0 up match, 0 down, 1782 VT
   [INFO FLW-0513] Setup repair: 1878 SLVT cells in the design.
   After setup repair:  slow max +32.8 at u_store/terms_word_q[14]/SI
   [INFO RSZ-0046] Found 5412 endpoints with hold violations.
   After hold repair:   slow max +26.7   slow min -24.2   fast min -17.2 at u_regs/read_hold_q[29]/D   tns min -129.0
   [INFO FLW-0504] Hold patch round 1: 14 delay cells.
   After hold patch:    slow max +26.4   slow min -8.6    fast min -10.3 at u_regs/read_hold_q[19]/D   tns min -37.8

The stage took 1 h 42 min (peak 5.6 GB); r27's took about 1 h 20 min. The
difference is the tree trials of r29, which ran beside it on 3 to 6
threads. With one patch round the stage ran through and wrote its
database.

Detailed route
--------------

The router (12 threads) finished in 1 h 8 min of its own time (1 h 14 min
for the step) with no violation left, 906,450 um of wire and 1,428,023 vias:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 31821.   pass 0, 20 min, peak 44.1 GB
   [INFO DRT-0199]   Number of violations = 4429.    pass 1, 27 min, peak 47.6 GB
   [INFO DRT-0199]   Number of violations = 2900.    pass 2, 13 min
   [INFO DRT-0199]   Number of violations = 120.     pass 3,  7 min
   [INFO DRT-0199]   Number of violations = 0.       pass 4,  2 min

The M4 spacing marker at ``u_eq3`` that stood in every layout from r14 to
r25 is gone: with one M4 pitch between ``u_fb1`` and ``u_eq3`` the router
reached ``u_fb1``'s pin ``rd_out[0]`` without a violation. The router's
peak was 47,616 MB by its own count (48,759,252 KB by ``time``), against the
machine's 48,327 MB; with the r29 trials and a timing run of 2 threads
beside it, memory in use reached 48,322 MB and the swap file took up to
900 MB (sampled every 30 s). At 12 threads the route alone fits with under
1 GB to spare, so nothing else should run beside it; r25's route at the
same count peaked at 46.1 GB. A lower count was not measured. The route
took 1 h 14 min against r25's 2 h: r25's passes ran alike to pass 3
(30,880, 3,594, 2,454, 60 violations), and then its one marker at
``u_eq3`` kept the router going through passes 4 to 20; r28 stopped at
pass 4 with none.

Sign-off
--------

``signoff run signoff/msp.toml -j 11 --record`` (signoff 1.6d) on the
final layout (fill, GDS; 28 min at 11 cores), with the pending list of
commit ``acb9ed9`` (r25's rows):

.. code-block:: text

   SIGNOFF FAIL msp (not signed off): 24 passed; failed: routing, slack, clocks, electrical;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

``routing``, ``clocks`` and ``electrical`` failed partly on the pending
rows themselves: nothing failed any more under r25's rows for the router
marker, port skew, clock-pin slew, capacitance and the logic check, and the
sign-off asks for such rows to be removed. They are removed in
``signoff/pending`` (commit ``dc14da2``, with r28's figures in the other
rows), and the whole run on the same layout then gave (``-j 14 --record``,
24 min; the late change's route, r30, was stopped for it):

.. code-block:: text

   SIGNOFF OPEN msp (not signed off): 26 passed; open: slack, electrical;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

with the same figures as the first run. What
failed, by class, against r25:

.. code-block:: text

   class                     r25 (sign-off)                     r28 (sign-off)
   setup SS                  -42.2 ps, 33 endpoints, -0.655 ns  -35.7 ps, 4 endpoints, -0.070 ns
   hold FF                   -9.5 ps, 15 endpoints              -7.2 ps, 6 endpoints, -0.022 ns
   hold SS                   pass                               -4.4 ps, 2 endpoints
   port skew SS / TT / FF    148.7 / 135.2 / 131.8 ps           42.0 / 30.4 / 26.3 ps (limit 47.2), pass
   clock-pin slew TT         101.5 ps on 3 pins                 41.2 ps (limit 60), pass
   signal slew SS            121 pins, 0.441 ns                 30 pins, 0.356 ns
   signal slew TT / FF       pass                               13 pins, 0.357 / 0.376 ns
   capacitance               1 pin, 27.2 fF                     pass, 15.8 fF worst (limit 23.04)
   router markers            1 (M4 under u_eq3)                 0
   logic against the RTL     fail with the default draw         pass (15,199 of 15,221 registers proved,
                                                                22 of 47,163 points on random cycles)
   static drop VDD / VSS     2.62 / 1.99%                       2.88 / 2.86% (limit 3%)
   power at TT, workload     94.62 mW                           95.08 mW

Setup at SS misses on four engine paths, all from the issue tags of the
context to the multiplier's inputs:

.. code-block:: text

   -0.0357 u_engine/block_context[0].unit/issue_tag_d[0][2]  -> u_engine/block_context[0].unit/mac/p_i[5]
   -0.0210 u_engine/block_context[0].unit/issue_tag_d[0][2]  -> u_engine/block_context[0].unit/operand_a[5]
   -0.0097 u_engine/block_context[0].unit/issue_tag_d[0][4]  -> u_engine/block_context[0].unit/mac/p_i[1]
   -0.0033 u_engine/block_context[0].unit/issue_tag_d[0][10] -> u_engine/block_context[0].unit/mac/q_q[16]

The repair on global routes had left every endpoint at +26.4 ps or more, so
the detailed routes and the extraction cost at least 62 ps on the worst of
them (r25: 49 ps against +6.7 ps).

Hold misses only at the APB read-hold register, as on r27's global routes:

.. code-block:: text

   FF  -0.0072 u_feedback/pending_q[179]      -> u_regs/read_hold_q[19]
       -0.0066 u_feedback/pending_q[178]      -> u_regs/read_hold_q[18]
       -0.0043 u_feedback/pending_q[177]      -> u_regs/read_hold_q[17]
       -0.0023 u_feedback/pending_q[205]      -> u_regs/read_hold_q[13]
       -0.0014 u_feedback/pending_q[171]      -> u_regs/read_hold_q[11]
   SS  -0.0044 u_regs/degenerate_blocks_q[29] -> u_regs/read_hold_q[29]
       -0.0010 u_regs/degenerate_blocks_q[28] -> u_regs/read_hold_q[28]

r27's record traced these to u_regs' clock gate, which hangs late in the
tree, and to the crossing's max-delay path through the store's shared read
multiplexer, which leaves no setup for a hold cell on the shared segment.
r29 (``runs/r29_gate_balance.rst``) tried balancing the gates instead and
was not adopted. The flow's hold patch puts one cell on the first load of
the worst failing path of each endpoint only; each of these endpoints is
fed from many words of ``pending_q``, each branch a path of its own.

The 13 pins over the slew limit at TT and FF are the inputs of leaf buffers
of the ``clk_regs`` branch of the tree (``clkbuf_leaf_29_clk_regs/A`` 0.357
ns at TT, 0.376 ns at FF, 0.348 ns at SS). All of them hang on one net,
``clknet_2_2_0_clk_regs``, which the final netlist shows driven by one
BUFx24 of the tree and loaded with 14 leaf BUFx24, two stray buffers of the
port pass (``clock_stray_buffer_11`` and ``_12``, fed from the leaves'
input net) and two dummy loads of the tree builder. No repair sees clock
nets, so the tree's own fan-out there stands. Why the fast corner reads
more than the slow one on this net was not traced.

The DRC check drew 129 of 644 windows (the default draw) and passed in
them, with 62,370 markers in 16 rules that it does not judge. LVS passed
(metal traced to the cells' pins). The rebuilt netlist passed the bench
(gatesim, 12 runs from four seeds, synthesized and final netlists).

The project's own checks on this layout (``make vt-share
utilization-final pictures check-floorplan scan-shift scan-shift-case
reset-xcheck reset-xcheck-case measure-cases``, then ``make idle-power
idle-power-case``; all passed):

.. code-block:: text

   vt_share: PASS SLVT 1.3% of 148797 cells, limit 35.0%   (SLVT 1,878, LVT 44,977, RVT 101,942)
   utilization: PASS aspect 1.200; utilization 57.4% with fill and taps
   scan_shift: 9 chains, 15058 flops on chains, 0 off them; all chains pass, and the cut case fails chain 3 only
   idle_power: PASS idle cell power 12.1% of full load, limit 15.0%   (cells 4.985 of 41.027 mW at TT; r14: 12.6%)

Not run on this layout: the repair on the routed database
(``MSP_ROUTE_ECO=1``), and the drc check with another ``--seed``.
