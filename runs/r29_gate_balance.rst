r29: register clock gates balanced to the mean arrival at the tree
===================================================================

r27's repair on global routes left ``u_regs/read_hold_q`` short of hold at
FF because ``u_regs``' clock gate hung late in the tree (``runs/r27_slvt_grt.rst``).
Reading the whole tree of r27 showed that this is not one gate's fault: the
tree builder balances the gated branches only coarsely, and the port pass
of ``flow/cts_ports.tcl`` moved only the gates of port registers. r29 is a
trial of the tree stage alone, at 3 threads, on r27's placed database
(``3_place.odb`` of r27, before ``flow/channel_clear.tcl``), with a pass
that moves every register clock gate of the ``clk`` tree whose registers'
mean arrival lies more than 20 ps from the core mean.

Measure
-------

For each register clock gate, the mean clock arrival of the registers below
it, against the mean of all 15,043 registers clocked from ``clk`` (slow
corner, placement parasitics, on the tree stage's database ``4_cts.odb``,
after its repair). The APB domain's one gate is left out.

.. code-block:: text

   r27 tree   core mean 595.6 ps, 155 gates, -46.1 to +110.3 ps from it,
              115 gates beyond 20 ps, 54 beyond 40 ps,
              register-weighted mean distance 23.4 ps
   r29 tree   core mean 602.0 ps, 155 gates, -44.5 to +73.3 ps from it,
              49 gates beyond 20 ps, 9 beyond 40 ps,
              register-weighted mean distance 13.2 ps

   u_regs/_4378_      r27 +110.3 ps (on clock_stray_net_7, behind the latency chain)
                      r29  +55.6 ps (on clknet_2_1_0_clk_regs)
   u_feedback/_6585_  r27 +104.6 ps   r29 +9.4 ps

The stage's own figures (slow corner, placement parasitics, before its
repair, and hold after it):

.. code-block:: text

                                 r27 tree             r29 tree
   setup before repair           -156.4 ps, -27.22 ns   -160.6 ps, -23.86 ns
   setup endpoints failing       943                    754
   hold after the stage          -42.1 ps, -313.6 ps, 22 endpoints
                                                        -44.8 ps, -208.4 ps, 10 endpoints

(The stage's ``RSZ-0032`` lines, 425 against 21 hold buffers, are not the
stage's totals: the databases hold 9,636 and 10,057 hold cells.) The worst
hold endpoint in both is ``u_regs/block_cycles_max_q[2]/SI``, a
scan path, on which the stage's hold repair stops (``RSZ-0064``); the
repair on global routes takes it later. ``u_regs/read_hold_q`` is no longer
among the five worst hold endpoints of ``clk`` on the r29 tree (it held
three of them on r27's: ``read_hold_q[8]``, ``[26]`` and ``[24]``, -30.3 to
-19.4 ps).

The pass tried
--------------

- ``flow/cts_ports.tcl``: every register clock gate of ``clk`` that has no
  port register is a group of its own, moved, as a port group's gate is,
  to the net of its gating domain whose arrival brings its registers to the
  mean (window 20 ps, three passes, a move undone when it came out worse).
  A net takes one gate a pass: in the first trial, with no such limit,
  twenty engine gates judged one at a time all joined
  ``clknet_leaf_18_engine_gclk``, came out 35 to 60 ps late and were moved
  back. Stray buffers left without sinks are removed (12 in r29). In the
  first form the pass runs at the tree only, and on global routes the port
  groups alone move, as before; the second form (below) runs it on global
  routes as well.
- ``flow/cts.tcl``: an SRAM clock pin takes a net up to 20 ps later than its
  target where no net within reach arrives by it; in the first trial the
  stage stopped on ``FLW-0404`` for ``u_fb1``.
- Hold cells at the tree stage: 9,636 cells named ``hold*`` in r27's
  ``4_cts.odb``, 10,057 in r29's.

The tree stage ran three times: without the one-gate-a-net rule (stopped
on ``FLW-0404``), with it, and with the final form of the trial's scripts;
the last two gave the same figures. Port groups at the tree ended 69.4 ps from the mean
(r27: 69.5 ps); the pass on global routes moves them again.

On global routes
----------------

Each tree was routed globally with the flow's settings and its port pass on
global routes (``flow/grt_ports.tcl``), with the repair left out
(``MSP_GRT_ECO=0``), and timed on the global routes at 3 threads. The r27
tree reproduces r27's own figures before repair (-53.2 ps setup at SS,
-43.1 ps hold at FF).

.. code-block:: text

                            r27 tree                      r29 tree (pass at the tree only)
   setup SS worst           -53.2 ps  committed_blocks_q[27]   -75.6 ps  block_context[0].unit/flag[0]
   setup TNS                -5.33 ns, 319 endpoints       -5.38 ns, 291 endpoints
   hold worst (SS and FF)   -43.1 ps  u_regs/read_hold_q[8]    -51.5 ps  u_store/eng_commit_done/SI
   hold TNS                 -0.52 ns, 42 endpoints        -2.89 ns, 297 endpoints
   port groups, worst       34.5 ps from the mean         54.1 ps from the mean

The r29 tree takes ``u_regs/read_hold_q`` out of the ten worst hold
endpoints, but leaves seven times the hold failures, most of them scan
inputs in the engine (``element[30][31]/SI`` -44.0 ps, ``element[37][*]/SI``
-33 to -36 ps) where a chain crosses between gate domains that the pass
moved. The moved gates hang on taps up to 80 um away that the placement
estimate misjudges, so the balance that the tree stage read does not hold
on the routes, and the hold cells that the stage placed for it no longer
fit.

A third run let the pass move register gates again on the global routes
(as the port groups are), from the same r29 tree. It brought the worst
register gate to 27.6 ps and the port groups to 40.0 ps from the mean, but
hold got worse again: -52.1 ps, -4.94 ns on 449 endpoints, setup -75.8 ps
and -6.86 ns on 365. Among the new hold failures are ``u_fb1``'s write data
pins (-40 to -43 ps), whose clock pin had taken the SRAM pass's fallback net
20 ps after its target.

Outcome
-------

Not adopted. Balancing every register gate to the core mean costs hold on
the global routes in both forms tried, because hold is set by the skew
between neighbouring domains on short paths (scan inputs, SRAM inputs)
rather than by each domain's distance from the mean, and because taps read
from placement parasitics move on the routes. The flow keeps r27's tree
passes; the changes above were not committed to the flow. The hold at
``u_regs/read_hold_q`` stays for the repair on global routes and the
routed-database repair (``signoff/pending``).
