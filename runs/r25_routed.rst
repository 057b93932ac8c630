r25: r22's tree with the repair on global routes, routed in detail and signed off
=================================================================================

r25 is the first layout whose detailed route started from global routes that
met timing in the flow's own reading. Its stages: r22's clock tree
(``runs/r22_port_pass.rst``), the global route step with the repair on
global routes in its POST hook (trial e9 of ``runs/r24_grt_repair.rst``,
flow of commit ``c2267b4``), the detailed router of the flow at 12 threads,
then fill, the final report and GDS, with no repair on the routed database.
The sign-off configuration and pending list are those of commit ``42f291a``.
Logs are not kept in the repository; the lines below are copied from them.

Detailed route
--------------

Global routes before the router (flow timing, r24): setup +6.7 ps at SS,
hold +13.5 ps at SS and +8.1 ps at FF, no negative slack.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 30880.     (pass 0, 29 min)
   [INFO DRT-0199]   Number of violations = 3594.      (pass 1)
   [INFO DRT-0199]   Number of violations = 2454.      (pass 2)
   [INFO DRT-0199]   Number of violations = 60.        (pass 3)
   [INFO DRT-0199]   Number of violations = 1.         (passes 4 to 20)
   5_2_route                       7219          46148

Two hours on 12 threads (pin access 6 min 40 s), a peak of 46.1 GB, one
violation left from the fifth pass on: the same M4 spacing marker as in r14,
r21 and r23, the wire of ``u_store/fb_rdata[128]`` against
``u_store/u_eq3/u_macro`` at (129.04, 44.136)-(129.064, 44.184).
``u_eq3`` is a fakeram_256x64 placed FS at (129.04, 44.184), whose M4
obstruction covers its whole outline. The M4 tracks run at
y = 0.012 + 0.048 k um, so the macro's lower edge lies 12 nm above the
track at 44.172 um, which it blocks, and the next track down, at 44.124 um,
leaves 48 nm between the wire's edge (44.136) and the obstruction: the
marker is that gap, 24 nm long at the macro's left edge, where the wire
turns towards the pin column. The other macros' lower edges (y = 2.184)
sit the same way on the tracks. Not yet fixed; the fix is at the
floorplan: macro edges on whole track positions, or a routing blockage on
the track next to each macro edge.

The flow's final report read -42.18 ps of setup (tns -655.3 ps): the
detailed routes cost 49 ps against the global routes' +6.7 ps, more than
the 29 ps that r21 lost and the 25 ps margin of the repair on global routes.

Sign-off
--------

``signoff run signoff/msp.toml -j 10 --record`` on the layout copied into
``build/orfs/results/asap7/msp/base`` (66 min, with trials beside it):

.. code-block:: text

   SIGNOFF FAIL msp (not signed off): 23 passed; failed: rtl, electrical; open: routing, slack, clocks

=================================  ===================================  ====================================
Class                              r23 (r21's layout, repaired routed)  r25
=================================  ===================================  ====================================
Setup, SS                          -82.2 ps, 99 endpoints, -2.377 ns     **-42.2 ps**, 33 endpoints, -0.655 ns
Hold, FF (SS, TT pass in both)     -10.8 ps, 3 endpoints                 -9.5 ps, 15 endpoints, -0.046 ns
Capacitance                        pass                                  1 pin, ``u_engine/scalar/_42385_/Y`` 27.2 fF (23.04)
Signal slew, SS                    51 pins, 0.443 ns                     121 pins, 0.441 ns
Port-register skew SS / TT / FF    72.4 / 63.4 / 61.3 ps                 148.7 / 135.2 / 131.8 ps (7 / 1 / 1 over)
Clock-pin slew, TT                 101.66 ps, 1 pin                      101.49 ps, 3 pins
Router markers                     1 (u_eq3)                             1 (u_eq3)
rtl                                pass                                  **fail** (see below)
drc, ir, lvs, power, equiv         pass                                  pass (ir 2.62% / 1.99%)
=================================  ===================================  ====================================

The worst setup path runs from ``issue_tag_d[0][9]`` to the multiplier's
``mac/q_i[5]``, the engine path that r14 first found. The hold misses sit
at the scan hops and the SRAM write data (``u_store/cs_wdata_q[297]`` to
``u_cs2`` ``wd_in[41]``). Power at TT on the workload is 94.62 mW.

Port-register skew. The tail of scan chain 5, ``u_store/valid_q[238]``,
drives ``scan_out[5]``, which the functional SDC times against ``clk``, so
sign-off counts it as a port register (436 of them), while the tree's port
pass and the pass on routed wires left every ``scan_*`` port out (421).
Its clock arrives 148.7 ps after the mean at SS. The flow now takes the
heads and tails of the eight core chains in (``flow/cts_ports.tcl``,
``flow/route_ports.tcl``; only ``scan_en`` and the ninth chain, timed
against ``apb_pclk``, stay out). On r25's routed wires the pass then counts
437 registers, reads valid_q[238] at +163.5 ps, and hangs it on
``clknet_leaf_6_clk``, 74.8 um away, at -8.0 ps by its reading (r26's
repair; the register is not behind a clock gate). Routed and signed off, that
is still to be seen.

Clock-pin slew. ``u_core_reset_sync/rst$_DFF_P_`` (101.5 ps) has its own
stray buffer from the tree's pass, and the SRAM pass then hung three SRAM
clock pins (``u_ps0``, ``u_cs1``, ``u_cs2``) on that buffer's net. The SRAM
pass (``flow/cts.tcl``) now charges a net that clocks registers 100 ps, and
20 ps for each SRAM already on it, so that the SRAMs take inner nets of the
tree. This changes the tree and is not yet built. The other two pins,
``u_feedback/pf_valid`` and ``skid_valid_q`` (87.7 and 82.2 ps), are on
``net1394``, an inner net of the tree that also drives five leaf buffers:
the tree's port pass, run again on the global routes (trial e9 of r24,
``[INFO FLW-0412] pass 1: free 9,1 (2 port registers) +50 ps from the mean,
moved to net1394, +6 ps expected, 3 um away``), hung them there. The pass now
hangs free registers on leaf nets only (``flow/cts_ports.tcl``); not yet
built.

rtl. The final netlist is proved equal to the synthesized one (``equiv``,
6 of 6), and the synthesized netlist is the one of r21 and r23 (same
MD5 sum), whose ``rtl`` passed. Here ``rtl`` reports 1 register whose next
state differs (``u_engine.scalar.step[1].remainder[24]``), 177 registers
without a partner (``u_detector.cancel_im_q``, ``cancel_re_q``,
``u_engine.scalar.a``, ``b`` and 81 in the engine context), 626 undecided,
and 8 registers of the final netlist without a partner
(``u_engine.block_context[0].unit._35477_`` to ``_35484_``). The
difference was not understood from the report, so the check was run again
on the same files with another draw (``signoff run signoff/msp.toml
--only rtl --seed 2``, 22 min on 3 threads):

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 1349 s
           note: not a full proof: 23 of 47163 compare points rest on 20000 random cycles

So the outcome on one netlist depends on the draw. The item stays failed
in the whole run and its pending row says so, as a fault of the check.

What r25 decided
----------------

- The repair on global routes halves the setup miss (-82.2 to -42.2 ps),
  but its 25 ps margin is short of what the detailed routes cost here
  (49 ps).
- Hold, slew and capacitance misses after the router are small and are
  the routed-database repair's work (r26).
- Port skew comes from a scan chain's tail that the flow's port passes did
  not count (fixed in the passes, on the routed wires in r26); clock slew
  from the SRAM pass (a tree-stage fix, not yet built).
