r14: first routed layout, GDS and the whole sign-off run
========================================================

The global routes of r12 (tree and repair of r11, no repair after global
routing) went to the detailed router again, now on 12 threads with
``DETAILED_ROUTE_END_ITERATION = 20``, and on through fill cells, the final
report and the GDS with the flow as committed. Nothing else ran beside the
router while it held more than 40 GB.

Detailed routing
----------------

The router's first pass left the same 30,886 violations as in r13; the next
three passes cut them to 4,135, 2,633 and 93, and the twentieth left one:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 30886.   (pass 0, 40.6 min)
   [INFO DRT-0199]   Number of violations = 4135.    (pass 1, 55.5 min)
   [INFO DRT-0199]   Number of violations = 2633.    (pass 2, 26.6 min)
   [INFO DRT-0199]   Number of violations = 93.      (pass 3, 12.7 min)
   [INFO DRT-0199]   Number of violations = 1.       (pass 19)
   Viol/Layer          M4
   Metal Spacing        1
   violation type: Metal Spacing
           srcs: inst:u_store/u_eq3/u_macro net:u_store/fb_rdata\[128\]
           bbox = (129.0400, 44.1360) - (129.0640, 44.1840) on Layer M4
   [INFO DRT-0267] cpu time = 25:59:33, elapsed time = 02:28:57, memory = 41862.51 (MB), peak = 47061.33 (MB)
   Total wire length = 898234 um.
   do-5_2_route 9469.59 s 48190804 KB

The second pass took 55 minutes, five and a half a tenth; r13 had been
stopped in it on an estimate of nine minutes a tenth. The peak of 47.1 GB is
the machine's whole memory (a 16 GB swap file was enabled), so the router
must run alone, and a smaller pin-access load on M2 remains the way to
shorten it.

The one violation left is an M4 spacing at the west pin edge of the
``u_eq3`` macro, between the macro's own pin shape and the wire of
``fb_rdata[128]``.

Fill, final report and GDS took 11 and 1 minutes. The layout has 143,365
cells besides 7,752 taps and 195,242 fill cells; utilization over the core is
56.5% (``make utilization-final``), against 53.0% at the start.

Pictures: ``r14_layout.png`` (whole block, M2 to M7) and ``r14_south.png``
(the south row from ``u_eq1`` to ``u_fb1``, with the equalizer and
feedback-term channels), both by ``scripts/plot_layout.py``.

Sign-off
--------

``signoff run signoff/msp.toml -j 12 --record`` judged the layout whole, in
the ``func`` and ``shift`` modes at SS, TT and FF, with the configuration of
the commit that built it, in 63 minutes. With no list of open items yet, its
verdict was ``SIGNOFF FAIL msp (not signed off): 21 passed; failed: rtl,
routing, ir, drc, slack, clocks, electrical``, and it wrote
``runs/signoff.csv``. Its worst slacks (ns):

.. code-block:: text

   mode   corner   setup       hold
   func   SS       -0.062027   -0.030074
   func   TT        0.175385   -0.031419
   func   FF        0.242494   -0.037555
   shift  SS        0.007210   -0.030074
   shift  TT        0.314097   -0.031419
   shift  FF        0.482368   -0.037555

   FAIL  slack        29 of 36 items passed, 1336 s
        fail setup/func/SS: -0.062027 ns (at least 0), u_engine/block_context[0].unit/issue_tag_d[0][9]/QN to u_engine/block_context[0].unit/mac/q_i[13]/D; 199 of 31784 endpoints miss, by 2.501 ns in all
        fail hold/func/FF: -0.037555 ns (at least 0), u_feedback/pending_q[249]/QN to u_regs/dropped_vectors_q[16]/SI; 135 of 31778 endpoints miss, by 1.338 ns in all
   FAIL  clocks       11 of 16 items passed, 2913 s
        fail port_skew/func/SS/clk: 0.15181 ns (at most 0.04715), u_intake/port_valid_q/CLK at 0.8189, mean 0.6671; 140 of 436 port registers over
        fail slew/func/TT: 86.474 ps (at most 60), u_detector/drop_copy_q/CLK; 23 of 15058 pins over
   FAIL  electrical   9 of 13 items passed, 1320 s
        fail slew/func/SS: 231 pins over; worst scan_en_buffer_1_781/A 0.4967 ns (at most 0.32), scan_en_buffer_1_780/A 0.4948 ns (at most 0.32)
   FAIL  drc          3 of 5 items passed, 2470 s
        fail rule/M6.W.2: 76 of 'Max. vertical width of M6 : 640nm' at (145.45, 120.91) in msp_top, (112.86, 108.41) in msp_top, (145.26, 133.41) in msp_top and 73 more; stock blocks have none
        fail rule/V7.M7.EN.1: 2 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' at (48.06, 209.19) in msp_top, (15.66, 209.19) in msp_top; stock blocks have none
        note: the deck ran on 129 of the die's 644 windows; --seed draws others
   FAIL  ir           0 of 2 items passed, 2677 s
        fail drop/VSS: 6.1761 % (at most 3), 43.2 mV at clkbuf_leaf_54_clk_regs (158.598, 4.32)
        fail drop/VDD: 4.7211 % (at most 3), 33 mV at delaybuf_137_clk (108.378, 175.23)

The worst hold path at FF shows the cause of most misses. The launching
feedback register is clocked at 0.32 ns, the capturing register-file
register at 0.51 ns, and the register file's branch runs through the 16
delay buffers ``delaybuf_130_clk`` to ``delaybuf_145_clk`` that the tree
builder put there. Port inputs miss hold the same way: ``pf_ready`` is
constrained against the mean arrival (0.38 ns at FF), and its capture
registers in the feedback port arrive 103 ps later. The same spread puts 140
of the 436 port registers outside the skew limit at SS.

The M6 width markers lie on the rows of the M8 straps (y = 108.41, 120.91,
133.41), at the via stacks from M5 to M8, whose M6 pads take the 1.6 um
height of the strap. The largest drop on VSS is at the south edge, 40 um
below the first row of VSS bump sites.

``rtl`` failed in this run on registers that synthesis renames (the words of
unpacked arrays, such as ``u_engine.scalar.dest``) or merges
(``u_detector.product_rr_q[0]`` equals ``product_ri_q[0]``): 461 registers
had no partner and 2,468 next states were not proved equal. With those RTL
registers listed under ``[[retimed]]`` in ``signoff/msp.toml``, it passes:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 2471 s
        note: not a full proof: 24 of 47163 compare points rest on 20000 random cycles (u_engine.block_context[0].unit.flag[0], u_equalizer.u_lane_a.k1_high_q[16], u_equalizer.u_lane_a.k1_high_q[17] and 21 more)

The register clock arrivals at SS spread from 0.562 to 0.819 ns. The engine
context, the largest unit, is tight (0.643 to 0.695 ns); the spread lies
inside the smaller units, between the branches behind their register clock
gates (store 0.614 to 0.746, equalizer 0.600 to 0.761, intake 0.625 to
0.819 ns). The tree builder's latency balancing inserted 146 delay buffers
(``CTS-0036``), 16 of them ahead of the register file.

Each miss has a row in ``signoff/pending``. The whole run was then repeated
with that list and the ``[[retimed]]`` entry (commit ``31018e6``), on the same
layout, with ``-j 14``:

.. code-block:: text

   OPEN  slack        29 of 36 items passed, 1357 s
   OPEN  ir           0 of 2 items passed, 1875 s
   OPEN  drc          3 of 5 items passed, 1964 s
   PASS  rtl          7 of 7 items passed, 2471 s
   OPEN  clocks       11 of 16 items passed, 2590 s
   OPEN  routing      5 of 6 items passed, 3572 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF OPEN msp (not signed off): 23 passed; open: routing, ir, drc, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults
   whole2 3601.89 s 13066564 KB

Its figures include 95.44 mW of power on the workload at TT, of which the
SRAMs' typical views give 59.83 mW, a mean clock latency of 0.667 ns at SS
and a register clock skew of 0.257 ns.

Own checks on the same layout: ``make scan-shift`` passed through all nine
chains (chain 3 cut, ``make scan-shift-case``, fails alone), ``make
utilization-final`` gave 56.5% with aspect 1.200, ``make vt-share`` 0% SLVT,
and ``make idle-power`` 12.6% (5.23 of 41.54 mW of cell power at TT, with
the tree); ``make reset-xcheck`` passed on the synthesized netlist. Each
failing case failed as meant.

Repair on the routed database, a trial
--------------------------------------

``flow/eco.tcl`` (extraction of the routed wires, repair, routing of the
changed nets) was tried on this layout up to its repair, with the routing
left out, before its scan-enable slew repair was added. Extracted with the
kit's rules, the layout read -62.0 ps of setup and -58.9 ps of hold in the
flow's own timing (sign-off read -37.6 ps at FF; the difference is not yet
explained). The hold repair, aiming at +15 ps, reached -18.4 ps on
``u_store/equalizer_word_q[22]/SI`` within 90 iterations and then stalled
there for 960 more, a buffer an iteration, as the repair after global routing
did in r12. It was stopped, so the script is not
yet part of the flow. Repair cannot close what the tree leaves: the tree's
structure comes first.
