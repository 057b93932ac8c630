r33: the long clock net split on the routed database, with a slew margin
========================================================================

r33 is ``make repair final MSP_ROUTE_ECO=1 NUM_CORES=12
SKIP_REPORT_METRICS=1`` on r28's routed build, with two changes to the
repair on the routed database (stage ``repair``; the route stage and all
before it are r28's, flow of commit ``acb9ed9``):

- ``flow/clock_split.tcl`` (new): before the repair, each clock net whose
  worst load slew at the slow corner is over 280 ps and whose loads'
  centre lies more than 60 um from its driver gets a buffer of its
  driver's master at that centre. The two nets of each split are estimated
  on their Steiner trees, scaled by the extracted-to-estimated ratios of
  the net they came from, and written into the extraction that the repair
  reads (``flow/route_rcx.tcl`` now writes ``5_2_route_rcx.spef``).
- ``flow/route_eco.tcl``: the repair's ``repair_design`` runs with a slew
  margin of 15% (``SLEW_MARGIN``, ``MSP_ROUTED_SLEW_MARGIN``).

Then the whole sign-off run (``signoff run signoff/msp.toml -j 12
--record``). Logs are not kept in the repository; the lines below are
copied from them.

Diagnosis
---------

r28 and r31 left the inputs of 13 leaf clock buffers over the slew limit at
every corner (0.36 to 0.38 ns against 0.32). All hang on
``clknet_2_2_0_clk_regs``. Read in a session of its own on r28's routed
database and the flow's extraction:

.. code-block:: text

   clkbuf_2_2_0_clk_regs/Y  BUFx24  (192.7, 86.7) um, the branch point, beside clkbuf_2_3_0_clk_regs
   loads: 14 leaf BUFx24 at x 212 to 260, y 4 to 18 um (one at 234, 50), clock_stray_buffer_11/_12
          at (251, 42) and (266, 47), dummy load clkload12 at the driver
   extracted wire: 32.3 fF, 6.3 kOhm summed over 90 resistors
   slew at the leaf inputs (slow): 0.34 to 0.38 ns; driver output to leaf input 114 ps
   registers below the four branches of clk_regs (mean / min / max arrival, slow, ps):
     clkbuf_2_0_0  187 registers  559.3 / 520.4 / 578.7
     clkbuf_2_1_0  121            533.2 / 528.2 / 558.8
     clkbuf_2_2_0  217            640.4 / 597.4 / 646.7
     clkbuf_2_3_0  268            596.4 / 464.1 / 656.6
   core mean of the port registers: 559.0 ps

The wire's resistance, not its load, sets the slew: 32 fF is light for a
BUFx24, but about 3.4 kOhm of trunk lies between it and the far leaves. The
same wire made the branch's 217 registers (nearly all in ``u_regs``) the
latest in the block, 80 ps after the mean.

Two edits were tried in that session on the extraction, with the two
edited nets estimated on their Steiner trees:

.. code-block:: text

   edit                                  leaf input slew   2_2_0 branch mean   2_3_0 branch mean
   none                                  250.9 to 375.9    640.4               596.4
   driver moved to the loads' centre     56.7 to 72.3      583.0               621.3 (+24.9)
   new BUFx24 at the loads' centre       49 to 64          581.6               596.4

Moving the driver puts the long wire on its parent's net, which also
drives ``clkbuf_2_3_0_clk_regs``, and that branch's 268 registers would
have arrived 25 ps later. A new buffer at the loads leaves the sibling
branch as it is, so that is the edit made. The flow's extraction reads
this net at 0.934 times the Steiner estimate's capacitance and 0.837 times
its resistance; the split nets' estimates are scaled by those ratios.

The next clock net by slew, ``clknet_1_1__leaf_u_store/_05563_``, read
0.256 ns with its loads' centre 44 um from its driver; the bars of 280 ps
and 60 um leave it as the tree builder made it.

The slew margin: the engine pins that sign-off read over 0.32 ns on r31
were read on r28's extraction, before the repair, at 0.281 to 0.301 ns
(``rotator/_62405_/A`` 0.301, ``_34900_/B`` 0.288, ``_31326_/A1`` 0.281)
and one at 0.201 ns (``_31151_/A1``, whose net went from 12.3 to 21.3 fF in
the new routes). Routing the whole block again moves such nets by a few
hundredths of a nanosecond, so the repair asks for 0.272 ns.

Repair (flow timing on the extraction of r28's routed wires, the split net estimated)
-------------------------------------------------------------------------------------

.. code-block:: text

   [INFO FLW-0531] Clock net clknet_2_2_0_clk_regs: 16 loads, worst load slew 375.9 ps, loads' centre (242.1, 17.0) um, 118.4 um from its driver clkbuf_2_2_0_clk_regs.
   [INFO FLW-0533] Clock split buffer clkbuf_split_0_clknet_2_2_0_clk_regs16926 (BUFx24_ASAP7_75t_L) at (243.11, 16.74) um.
   [INFO FLW-0534] Clock net clknet_2_2_0_clk_regs: extracted 32.34 fF, 6316 Ohm; estimated 34.61 fF, 7543 Ohm; scales 0.934, 0.837.
   Routed, before repair:  slow max -35.7 at u_engine/block_context[0].unit/mac/p_i[5]/D
                           slow min -52.3, fast min -57.6 at u_regs/read_hold_q[29]/D
                           tns max -69.8, tns min -1298.1
   [INFO FLW-0524] Port registers on routed wires: mean 558.2 ps, 437 registers, worst u_equalizer/rx_data_q\[101\] +45.2 ps, 0 moved
   [INFO RSZ-0034] Found 58 slew violations.
   [INFO RSZ-0039] Resized 10 instances.
   [INFO RSZ-0038] Inserted 91 buffers in 56 nets.
   [INFO RSZ-0046] Found 56 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 159 hold buffers.
   After hold repair:      slow min +5.4, fast min +5.3, tns min 0
   [INFO RSZ-0094] Found 4 endpoints with setup violations.
   [INFO RSZ-0051] Resized 3 instances: 1 up, 0 up match, 0 down, 2 VT
   After setup repair:     slow max +7.1 at u_regs/read_hold_q[22]/D, tns 0 / 0
   [INFO FLW-0503] Routed-database repair: 497 nets to route again.

With the ``clk_regs`` branch 58 ps earlier, the hold paths launched there
into ``u_regs/read_hold_q`` (-4.4 ps at SS on r28) fell to -57.6 ps at the
fast corner; the hold repair took all 56 endpoints to +5 ps with 159
buffers, and the setup repair then left +7.1 ps at ``read_hold_q[22]``.

Detailed route
--------------

Every net routed again from new global routes, 12 threads, nothing else on
the machine: 1 h 13 min, peak 47.8 GB (swap in use from pass 1), 905,624 um
of wire, no violation left:

.. code-block:: text

   [INFO DRT-0199] Number of violations, by pass: 31086, 4026, 2976, 95, 3, 3, 0

The flow's extraction of the result (``eco_final_report``):

.. code-block:: text

   Routed, after repair:   slow max +1.9 at u_regs/read_hold_q[22]/D
                           slow min +7.9, fast min -2.3 at u_feedback/pf_valid$_SDFFE_PP0P_/D
                           tns max 0.0, tns min -2.3

Sign-off
--------

With r31's pending list the whole run gave ``SIGNOFF FAIL``: r31's setup row
and its four slew rows at TT and FF had nothing under them any more
(``nothing fails under the pending row msp:slack:setup/func/SS: remove the
row``, and the same for slew at TT and FF in both modes). The only other
failure was slew at SS, which is listed. Those rows were removed and the SS
rows carry r33's figures in ``signoff/pending``.

.. code-block:: text

   SIGNOFF FAIL msp (not signed off): 26 passed; failed: slack, electrical;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

.. code-block:: text

   class                     r31 (sign-off)                     r33 (sign-off)
   setup SS                  -27.0 ps, 2 endpoints              +1.9 ps, pass (u_regs/read_hold_q[22])
   setup TT / FF             +176.0 / +214.8 ps                 +173.7 / +214.7 ps
   hold SS / TT / FF         +7.8 / +11.5 / +2.6 ps             +7.9 / +12.4 / +3.9 ps, pass
   port skew SS / TT / FF    35.8 / 24.4 / 19.7 ps              34.6 / 24.0 / 22.2 ps (limit 47.2), pass
   clock-pin slew TT         56.3 ps                            40.0 ps (limit 60), pass
   signal slew SS            31 pins, 0.360 ns                  10 pins, 0.349 ns
   signal slew TT / FF       13 pins, 0.360 / 0.379 ns          pass (worst 0.252 / 0.258 ns)
   router markers            0                                  0
   static drop VDD / VSS     2.92 / 2.89%                       2.92 / 2.89% (limit 3%)
   power at TT, workload     95.09 mW                           94.92 mW
   cells, utilization        148,832, 57.40%                    149,048, 57.43%
   DRC (default draw)        pass, 61,792 unjudged markers      pass, 61,629 unjudged markers
   LVS, logic against RTL    pass                               pass

The flow read -2.3 ps of hold at the fast corner on one endpoint
(``u_feedback/pf_valid``) where sign-off reads +3.9 ps at FF; the two
differ there by 6 ps, which was not traced.

The 10 pins over the slew limit at SS are on long nets between the store
and the engine or the intake (``u_engine/.../_31019_/A1`` 0.349 ns,
``u_intake/cs_wr_data[214]/D`` and ``[118]/D`` 0.342 ns, ``u_store/_07201_/Y``
0.339 ns, the rest 0.325 to 0.334 ns). None of r31's engine pins is among
them: the slew margin took those, and the new route of the whole block
pushed these others over. At TT and FF the worst pins read 0.252 and 0.258
ns.

With the new pending list the slack and electrical checks were run again
alone (``--only slack,electrical --out build/signoff_quick``, 2 threads):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 662 s
   SIGNOFF PARTIAL msp (not signed off): 1 passed; open: electrical; not run: ...

Own checks on r33's layout: ``make vt-share`` (PASS, SLVT 1.3% of 149,048
cells), ``make utilization-final`` (PASS, aspect 1.200), ``make pictures``
(``runs/r33_layout.png``), ``make scan-shift`` (PASS, nine chains). ``make
handoff-msp`` built the base's views from this layout; their timing summary
reads +1.9 ps of setup at SS and +7.9 / +12.4 / +3.9 ps of hold at SS / TT /
FF, as sign-off does, and setup at TT and FF of +174.3 and +216.7 ps against
sign-off's +173.7 and +214.7. The drc check was run once more alone with another draw
(``--only drc --seed 2 --out build/signoff_drc_seed2``, 8 threads, 758 s):
PASS in 129 of 644 windows, with 60,353 markers in 15 rules that it does
not judge. Which windows each draw took was not read out. Not run on this
layout: idle power.
