r31: the repair on the routed database, on r28's layout, signed off whole
==========================================================================

r31 is ``make repair final MSP_ROUTE_ECO=1 NUM_CORES=12
SKIP_REPORT_METRICS=1`` on r28's build (flow of commit ``acb9ed9``; the
stage inputs are unchanged in ``3573c99``), then the whole sign-off run
(``signoff run signoff/msp.toml -j 10 --record``). The stage extracts the
router's result (``flow/route_rcx.tcl``), repairs slew, hold and setup on
that extraction (``flow/route_eco.tcl`` with ``flow/eco.tcl``), routes the
whole block globally again and detail-routes every net from the new
guides. Logs are not kept in the repository; the lines below are copied
from them.

Repair (flow timing on the extraction of r28's routed wires)
------------------------------------------------------------

.. code-block:: text

   Routed, before repair:  slow max -35.7 at u_engine/block_context[0].unit/mac/p_i[5]/D
                           slow min  -4.4, fast min -7.2 at u_regs/read_hold_q[19]/D
                           tns max -69.8, tns min -22.5          (sign-off of r28: -35.7, -4.4, -7.2)
   [INFO FLW-0524] Port registers on routed wires: mean 559.0 ps, 437 registers, worst u_equalizer/rx_data_q\[101\] +44.4 ps, 0 moved
   [INFO RSZ-0034] Found 10 slew violations.
   [INFO RSZ-0038] Inserted 10 buffers in 10 nets.
   [INFO RSZ-0046] Found 11 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 25 hold buffers.
   After hold repair:      slow min +5.0, fast min +5.0 (read_hold_q[19], [11])
   [INFO RSZ-0094] Found 4 endpoints with setup violations.
   [INFO RSZ-0051] Resized 3 instances: 1 up, 0 up match, 0 down, 2 VT
   [INFO FLW-0513] Setup repair: 1879 SLVT cells in the design.
   After setup repair:     slow max +11.7 at u_engine/block_context[0].unit/mac/p_i[11]/D, tns 0 / 0
   [INFO FLW-0503] Routed-database repair: 76 nets to route again.
   [INFO GRT-0018] Total wirelength: 1136234 um

The flow's reading before the repair equalled r28's sign-off to the tenth
of a picosecond on all three worst slacks. The hold repair on the routed
wires fixed ``u_regs/read_hold_q``, which the hold patch on global routes
had not (25 buffers; the patch round after it found nothing below its
margin).

Detailed route
--------------

Every net routed again from the new global routes, 12 threads, nothing
else on the machine: 1 h 9 min, peak 47.8 GB (swap in use from pass 1),
906,807 um of wire, no violation left:

.. code-block:: text

   [INFO DRT-0199] Number of violations, by pass: 31755, 4176, 2891, 85, 13, 4, 3, 3, 0

The flow's extraction of the result (``eco_final_report``):

.. code-block:: text

   Routed, after repair:   slow max -27.0 at u_engine/block_context[0].unit/flag[0]/D
                           slow min +7.8, fast min +2.6, tns max -33.8, tns min 0.0

Sign-off
--------

With r28's pending list the whole run gave ``SIGNOFF FAIL``: the four hold
rows had nothing under them any more (``nothing fails under the pending row
msp:slack:hold/func/SS: remove the row``, and the same for func/FF,
shift/SS, shift/FF). Everything else that failed is listed. The rows are
removed and the others carry r31's figures in ``signoff/pending``.

.. code-block:: text

   SIGNOFF FAIL msp (not signed off): 26 passed; failed: slack; open: electrical;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

.. code-block:: text

   class                     r28 (sign-off)                     r31 (sign-off)
   setup SS                  -35.7 ps, 4 endpoints, -0.070 ns   -27.0 ps, 2 endpoints, -0.034 ns
   hold SS / FF              -4.4 / -7.2 ps (read_hold_q)       +7.8 / +2.6 ps, pass
   port skew SS / TT / FF    42.0 / 30.4 / 26.3 ps              35.8 / 24.4 / 19.7 ps (limit 47.2), pass
   clock-pin slew TT         41.2 ps                            56.3 ps (limit 60), pass
   signal slew SS            30 pins, 0.356 ns                  31 pins, 0.360 ns
   signal slew TT / FF       13 pins, 0.357 / 0.376 ns          13 pins, 0.360 / 0.379 ns
   router markers            0                                  0
   static drop VDD / VSS     2.88 / 2.86%                       2.92 / 2.89% (limit 3%)
   power at TT, workload     95.08 mW                           95.09 mW
   DRC (default draw)        pass, 62,370 unjudged markers      pass, 61,792 unjudged markers
   LVS, logic against RTL    pass                               pass

The setup miss is a new path, no longer r28's multiplier inputs:

.. code-block:: text

   u_engine/block_context[0].unit/_35480_/QN -> flag[0]/D     -0.0270 ns
     ... _34805_/Y (NAND2x1_ASAP7_75t_L)  fanout 3, 24.56 fF, slew 0.323 ns, 131.8 ps

Its NAND2x1 drives 24.6 fF. The repair had left that path with some margin
on its Steiner estimate, and the new detailed routes of the whole block
cost it about 39 ps. The flow's own extraction of the routed result read
the same -27.0 ps as sign-off, so the two agree.

The slew misses are the same two groups as in r28: engine pins at SS
(``_31151_/A1`` 0.360 ns), which the routed-database ``repair_design``
did not report (it found 10 other nets), and the 13 leaf-buffer inputs on
``clknet_2_2_0_clk_regs`` at every corner. That net's driver,
``clkbuf_2_2_0_clk_regs``, stands at (192.7, 86.7) um, at the branch
point where the tree builder put it beside ``clkbuf_2_3_0_clk_regs``. Its
14 leaf buffers lie 79 to 136 um away (Manhattan), at y = 4 to 18 um except
one at 50 um. With two stray buffers and a dummy load on the same net, one
BUFx24 drives a long wire to 17 loads. The cause is the position. The fix
belongs at the tree stage: move the branch buffer to its loads, so that the
long wire is driven by its parent (a BUFx24 with two loads), or give the
tree builder a buffer distance. Either needs the tree and both routes run
again, so it was not tried in this run.

The static drop rose to 2.92% on VDD (limit 3%), at the clock branch point
near (148.7, 57.5) um. That leaves 0.6 mV of margin.

Not run on this layout: idle power, the reset x-check (synthesis
unchanged), and the drc check with another ``--seed``. The own checks that
were run are listed at the end.

With the new pending list the slack and electrical checks were run again
alone (``--only slack,electrical --out build/signoff_quick``, 3 threads):

.. code-block:: text

   SIGNOFF PARTIAL msp (not signed off): 0 passed; open: slack, electrical; not run: ...

Own checks on r31's layout: ``make vt-share`` (PASS, SLVT 1.3% of 148,832
cells), ``make utilization-final`` (PASS, aspect 1.200, 57.4%), ``make
pictures`` (``runs/r31_layout.png``), ``make scan-shift`` (PASS, nine chains).
``make handoff-msp`` built the base's views from this layout; their timing
summary reads -27.0 ps of setup at SS and +7.8 / +11.5 / +2.6 ps of hold at
SS / TT / FF, as sign-off does, and setup at TT and FF of +173.8 and +214.0
ps against sign-off's +176.0 and +214.8.
