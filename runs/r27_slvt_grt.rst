r27: SLVT in the setup repair, margins for the detailed routes, stacked macros apart
===================================================================================

r25 (``runs/r25_routed.rst``) left setup at SS 42.2 ps short after the
detailed routes had cost 49 ps against the 25 ps margin of the repair on
global routes, with LVT and RVT cells only, and its one router marker had
stood in every layout since r14. r27 rebuilds the block from synthesis on a
new machine (the build folder was empty) with these changes, each judged
here at the global-route stage:

- SLVT cells in the libraries and database of every stage, but on the
  don't-use list everywhere except the setup repairs of ``flow/eco.tcl``
  (commit ``8ddf909``; ``flow/synth.mk``, ``flow/hold_cells.tcl``). Their
  fractional-drive, clock-gate and DFFHQx4 twins stay barred. Synthesis is
  unchanged: 128,397 cells (42,244 LVT, 86,153 RVT, no SLVT), as before.
- Margins of the repair on global routes from what r25's detailed routes
  cost: setup 25 to 50 ps, hold 10 to 20 ps, with the hold repair guarding
  25 ps of setup; slew and capacitance repaired with 20% margins (commits
  ``8ddf909``, ``36b4d7a``).
- ``u_eq3`` one M4 pitch (48 nm) above ``u_fb1`` (``flow/floorplan.py``,
  commit ``8ddf909``); see the marker below.
- The tree's passes changed after r25 (``flow/cts.tcl``, ``flow/cts_ports.tcl``:
  SRAM clock pins kept off nets that clock registers, free port registers
  on leaf nets only, the scan ports counted as ports), built for the first
  time.

No detailed route was run: the repair on global routes stopped on a crash
in all three of its runs (below), each in its hold patch after 1 h 20 min.
So r27 has flow timing on global routes only, from the stage's log, no
saved database past the tree, and nothing of it is signed off.

The router's marker at u_eq3
----------------------------

r25's record put the marker down to the macro's edge lying 12 nm above an
M4 track. Reading the macro's LEF shows the wire is the access to a pin of
the macro below: ``fakeram_256x64`` has ``rd_out[0]`` at
y = 0.048 to 0.072 um of its 42 um height, which the MX orientation of
``u_fb1`` puts at 44.112 to 44.136 um, 48 nm under its top edge
(44.184 um), where ``u_eq3`` stood abutted. The macro's M4 obstruction
covers its whole outline, so to the router it is wide metal, and the M4
spacing table wants 72 nm from it:

.. code-block:: text

   SPACINGTABLE
    PARALLELRUNLENGTH 0.0
    WIDTH 0.0 0.024
    WIDTH 0.025 0.072 ;

The marker (129.04, 44.136)-(129.064, 44.184) is exactly that 48 nm gap at
the pin. No route can meet the rule there, which is why 20 passes left it.
With one M4 pitch between the macros the pin lies 96 nm from ``u_eq3``.
The placed macros of r27:

.. code-block:: text

   u_store/u_fb1/u_macro MX 129.04 2.184 145.76 44.184
   u_store/u_eq3/u_macro MX 129.04 44.232 145.76 86.232

A first attempt put an M4 obstruction (with M4's minimum as its
design-rule width) along every macro's lower and upper edge; it was
dropped before any stage ran on it, once the cause turned out to be the
pin of the abutted macro, since the band would have lain over that pin's
access. Whether the router now leaves no marker is still to be routed.

Placement and the floorplan check
---------------------------------

The new floorplan moved the placement as a whole. A CI run on a clean
clone (``make ci`` at commit ``36b4d7a``) then failed its floorplan
check on its own placement, as did r27's:

.. code-block:: text

   check_floorplan: FAIL 1 logic cells inside the channel blockages u_intake/cs_wr_data\[256\]

The register lay at (184.0, 183.3) um, 24 um deep in the north channel
between ``u_cs2`` and ``u_ps0`` (x = 181.5 to 201.5 um). Which placement
step put it there was not traced. ``flow/channel_clear.tcl`` (commit ``5fa2b61``), sourced before the
last detailed placement, moves each logic cell that the check would refuse
to the nearer end of its blockage; on the CI clone it moved that one cell
and the check and the whole ``make ci`` passed (``rc=0``). r27's placement
predates it, so its layout keeps the fault; the next build has the new
placement.

Tree
----

The port pass on the tree (placement estimates) ended with the worst port
group 69.5 ps from the mean (pass 2, 0 moved), and on the global routes
with 437 port registers, mean 635.4 ps, worst ``u_intake/port_valid_q``
at -34.6 ps from it (three registers on new taps). The SRAM pass hung every
SRAM clock pin on a leaf or delay net of the tree (``clknet_leaf_9_clk`` to
``_13_``, ``delaynet_*``); none on the reset synchronizer's stray buffer.
Clock-pin slew and port skew are sign-off's figures and were not judged.

Repair on global routes (flow timing)
--------------------------------------

Global route: no overflow; M2 40.7%, M3 34.0%, M4 19.7% used; 1,121,999 um.

.. code-block:: text

   Global route, before repair:
     slow  max worst   -53.2 at u_regs/committed_blocks_q[27]/D
     slow  min worst   -16.4 at u_regs/read_hold_q[21]/D
     fast  min worst   -43.1 at u_regs/read_hold_q[8]/D
   [INFO RSZ-0034] Found 260 slew violations.
   [INFO RSZ-0036] Found 1 capacitance violations.
   [INFO RSZ-0038] Inserted 374 buffers in 191 nets.
   After repair_design:    slow max -88.6 at u_engine/block_context[0].unit/flag[0]/D
   [INFO FLW-0514] Setup repair: 254 SLVT library cells freed.
   [INFO RSZ-0094] Found 1280 endpoints with setup violations.
   [INFO RSZ-0051] Resized 2155 instances: 289 up, 0 up match, 0 down, 1866 VT
   [INFO RSZ-0040] Inserted 56 buffers.
   [INFO FLW-0513] Setup repair: 2017 SLVT cells in the design.
   After setup repair:     slow max +47.9 at u_equalizer/rx_data_q[108]/D   tns max 0.0
   [INFO RSZ-0046] Found 5460 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 73 hold buffers.
   After hold repair:      slow max +26.7   slow min -10.4   fast min -16.4 at u_regs/read_hold_q[22]/D   tns min -101.0
   [INFO FLW-0504] Hold patch round 1: 13 delay cells.
   Before hold patch round 2: slow max +26.7   slow min +0.4   fast min -9.5 at u_regs/read_hold_q[19]/D   tns min -33.3

The setup repair reached its 50 ps margin to within 2.1 ps, mostly by
swapping cells to SLVT (1,866 swaps; 2,017 SLVT cells, about 1.4% of
the block's cells; the share is measured by ``make vt-share`` on a final
layout, not yet built). The hold repair took about 50 minutes for the 5,460
endpoints under its 20 ps margin and gave back 21 ps of the setup margin
(+26.7 ps). The worst endpoints it left are the APB read-hold register
bits ``u_regs/read_hold_q``. A timing run on the tree's database
(``4_cts.odb``, placement estimates, clocks propagated, 2 threads) shows
why: their clock comes through the gate ``u_regs/_4378_`` (ICGx1), which
hangs on ``clock_stray_buffer_7``, a stray-sink buffer of the port pass
behind the latency chain ``delaybuf_32`` to ``_35``, and arrives at
453.2 ps at FF, while the launching register of the worst hold path,
``u_feedback/pending_q[246]``, is clocked at 319.0 ps:

.. code-block:: text

   Startpoint: u_feedback/pending_q[246]   Endpoint: u_regs/read_hold_q[22]   Corner: fast   (min)
      14.78    0.49  318.97 ^ u_feedback/pending_q[246]/CLK (SDFHx1_ASAP7_75t_L)
                     429.59   data arrival time
      12.93   82.95  396.45 ^ clock_stray_buffer_7/Y (BUFx8_ASAP7_75t_L)
       2.92   19.33  415.78 ^ u_regs/_4378_/GCLK (ICGx1_ASAP7_75t_R)
                     453.19 ^ u_regs/read_hold_q[22]/CLK (SDFHx1_ASAP7_75t_L)
                    -11.28   slack (VIOLATED)

Setup from ``clk`` to the same register has 194.0 ps to spare at SS, but
its ``set_max_delay`` path (943 ps, the crossing's bound) from
``u_regs/pending_window_sel[0]`` runs through the same read multiplexer of
the store, which already carries two hold cells on it (``hold3108``,
``hold3109``), and has 9.4 ps to spare, so a hold cell on the shared
segment cannot go in under the 25 ps guard. The cause is the capture clock, 134 ps late; the fix belongs in the
tree (the gate's place behind the latency chain), not in the repair. Not
yet made.

The crashes. The first run stopped in the hold patch's second round, when
it read the points of a path after the first round's ``insert_buffer``
calls (1 h 21 min in):

.. code-block:: text

   stl_vector.h:1149: ... Assertion '__n < this->size()' failed.
    6# sta::Path::prevArc(sta::StaState const*) const
    7# sta::PathExpanded::expand(sta::Path const*, bool)
    9# sta::Properties::getProperty(sta::PathEnd*, ...)

A report that searches the design again before each later round (commit
``e69831e``, the cure that had served round 1 after the resizer) did not
help: the second run printed that report and then stopped in the same
place on signal 11 (``PathExpanded::expand``). The third run (commit
``9559900``) read only each path's endpoint in later rounds, and stopped
on signal 11 in ``sta::Properties::getProperty(sta::PathEnd*, ...)``
right after the same report. So after ``insert_buffer`` no path object
that ``find_timing_paths`` returns in that session can be read here. The
flow now runs one patch round (``MSP_ECO_PATCH_ROUNDS`` = 1 by default).
Round 1 alone took hold at FF from -16.4 to -9.5 ps (tns -101.0 to
-33.3 ps; ``u_regs/read_hold_q``, see above). All three runs ended the
same way up to that point, each after about 1 h 20 min on 12 threads,
and were lost whole, since the stage writes its database only at its
end; no run with one round was made.

Not run
-------

Detailed route, fill, GDS, the flow's final report and sign-off of this
layout; ``make vt-share`` and ``make idle-power`` with SLVT in the layout.
The figures in ``signoff/pending`` and the README stay r25's.
