r23: the repair on the routed database, routed in detail at last
================================================================

r23 is the repair stage (``make repair``: ``flow/route_rcx.tcl``, then
``flow/route_eco.tcl`` with ``flow/eco.tcl`` and ``flow/route_ports.tcl``,
then fill) run on a copy of r21's routed database (``5_2_route_drt.odb``,
the router's own result, and r21's ``5_1_grt.sdc`` and router violation
report), with the scripts of commit ``0a720ad``, 12 threads. r21's layout
was used because r22 (``runs/r22_port_pass.rst``) has not been routed in
detail; r21's tree is the one before the port pass change. Logs are not kept
in the repository; the lines below are copied from them.

Why the detailed route of the repair failed in r21
--------------------------------------------------

r21 had tried the repair twice. In the router's own session its second
detailed route crashed (signal 11 in pin access); in a session of its own it
read 1,695,983 violations a third of the way through its first pass. Four
trials on copies of r21's routed database found the cause, one step at a
time (6 or 12 threads each):

.. code-block:: text

   trial  session                                 changes before detailed_route                                 first pass
   e0     fresh, load 5_2_route_drt.odb           none                                                          routes all 144,000 nets again (34 GB at 20%, stopped)
   e1     fresh                                   guides cleared on every wired net                             DRT-0626: guide loading failed (no guides at all)
   e2     fresh                                   35 nets' wires destroyed, guides cleared on the 143,830 others 287 guides read; 562 violations at 30%, 904 at 60% (stopped)
   e3     fresh (flow/route_eco.tcl, 9cd6879+)    the whole repair, guides cleared on kept nets                 11,199 guides; 1,696,106 violations at 30% (stopped)

e0 showed the first fault: in a fresh session the router routes every net
that has guides, and the global router's guides stay in the database for
all of them, so it laid new wires beside the old ones of every net. e2 shows
that with the guides cleared on the nets that keep their wires it routes
only the rest and takes the others as fixed neighbours. e3 still read 1.7
million, so something in the repair itself broke the kept wires. The repair
extracts the routed wires first (``extract_parasitics``), and a probe
dumped each 50th net's wire data before and after the extraction on r21's
database:

.. code-block:: text

   before:  net450 34 entries, ordered=0
            96:14 68:222849 69:3195 68:222993 12:0 96:16 68:222849 69:3195 69:3465 12:0 ...
   after:   net450 6 entries, ordered=1
            96:12 68:222993 69:3195 9:614152 136:9 16:0

and so on for all 5,756 nets sampled: the extraction orders the wires in the
database and leaves a fraction of them. The router then reads those
remnants as the kept routing. The crash in the router's own session came
after the same extraction.

The fixes (commit ``0a720ad``): the routed database is extracted in a
session of its own that writes only the SPEF (``flow/route_rcx.tcl``); the
repair reads that SPEF and never extracts before it has written its
database (the read-back for its report comes after the write); nets that
keep their wires lose their guides before the router starts; and the nets
named in the router's own violation report are routed again too (r21 left
``u_store/fb_rdata[128]`` against a pin of ``u_store/u_eq3/u_macro``).
``flow/eco_change.tcl`` (the late change) clears the kept nets' guides the
same way; it does not extract. The route stage is split in two, so that the
repair reruns from ``5_2_route_drt.odb`` when only its scripts change.

The repair (trial e4, the stage as committed)
---------------------------------------------

The flow's readings on r21's routed wires (slow and fast corners, ps),
identical to r21's own attempt:

.. code-block:: text

   Routed, before repair:    slow max -93.5   slow min -17.5   fast min -44.5   tns max -2739.7  tns min -1107.4
   port registers:           6 on new BUFx8 taps; u_core_reset_sync/u_sync/meta_q +69.3 -> -6.5 ps measured
   repair_design:            93 buffers in 69 nets, 18 resized (69 slew, 1 capacitance violations)
   hold repair:              303 hold buffers (277 endpoints)
   After setup repair:       slow max +0.4     slow min +5.7    fast min +5.0    tns 0 / 0
   legalized:                480 cells moved, largest 13.9 um
   to route:                 958 nets, and u_store/fb_rdata\[128\] from the router's report
   guides cleared:           143,316 nets that keep their wires; 11,206 guides read

Detailed route of the changed nets, 12 threads:

.. code-block:: text

   pin access            8 min 34 s (all instances: a fresh session)
   pass 0                34 min 14 s, 5,599 violations, peak 47.6 GB
   pass 1                29 min, 1,418 violations
   pass 2                stopped at once:
   [ERROR DRT-1231] Pin u_equalizer/u_lane_b/k1_low_q\[4\]/SE does not have access point
   Error: route_eco.tcl, 32 DRT-1231

Pass 0's 5,599 violations by kind and layer (the router's table):

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    133      0    145      0     54      0     29      0
   EOL                  0     52      0     79      0     56      0     12      0     29      0      0
   Metal Spacing      587    766      0    134      0     51      0     14      0     29      0      0
   Recheck              2    128      0    132      0    199      0     57      0     22      0      2
   Short                0    452     42    430      1    469     24    119      3    274      0      1
   eolKeepOut           0    324      0    346      0    252      0     60      0     90      0      0

The router raises DRT-1231 when none of a pin's access points lies inside
the box of the worker that holds the pin. The stage already retried this
stop (destroy the wires of the pin's net and route again), but its pattern
matched only the other wording of the message ("No access point for ...").
The pin's net, ``scan_en_0_558``, is a branch of the scan enable tree.

Trial e5 (commit ``8a009a2``: both wordings matched, and the retried net
gets back the guides that were cleared before the route) repeated e4 figure
for figure (5,599 after pass 0, 1,418 after pass 1, the same stop at the
start of pass 2), then:

.. code-block:: text

   [WARNING FLW-0505] No access point on u_equalizer/u_lane_b/k1_low_q\[4\]/SE, routing scan_en_0_558 again.
   [INFO DRT-0150] Reading design.
   [INFO DRT-0165] Start pin access.

The second detailed route in the same session read the design again and
redid pin access for every instance, with no crash. It read 11,251 guides
against 11,206 the first time: ``scan_en_0_558`` was a net that kept its
wires (its 45 guides were given back), which is the case the router's stop
describes. Its first pass had started when the session's end stopped it. So the repair stage has not
yet given a routed layout, and nothing of r23 has been signed off.

What it costs and what is next
------------------------------

A detailed route of the changed nets in a fresh session costs a whole-die
pin access (8.5 min) and three whole-die passes in the router's incremental
mode (34, 29 and about 29 min on 12 threads), whatever the size of the
change, then passes over the marked regions only; its peak was 47.6 GB with
5.3 GB in swap (memory log of the session). The stop in the third pass
costs all of it again. Next: let the retry finish (or destroy the wires of
``scan_en_0_558`` before the first route, as the retry does), carry the
repaired layout through fill and the whole sign-off, and run the stage on
r22 once r22 is routed in detail.

Trial e6: the stop came back on another kept net
------------------------------------------------

e6 (commit ``9beb2a8`` plus ``MSP_ECO_ROUTE_AGAIN``, a list of nets that
lose their wires and keep their guides before the first route) named
``scan_en_0_558``, so the router took it from the start. Its first pass was
as before (5,629 violations, 29 min 17 s, peak 44.3 GB); at the start of
its third pass it stopped on another net that had kept its wires:

.. code-block:: text

   [INFO DRT-0195] Start 2nd optimization iteration.
   [ERROR DRT-1231] Pin u_store/precoder_word_q\[88\]/SI does not have access point
   [WARNING FLW-0505] No access point on u_store/precoder_word_q\[88\]/SI, routing u_store/_00347_ again.
   [INFO DRT-0165] Start pin access.

The third pass is the first that rips up every net in a window with a
violation, kept nets too, and a net without guides then has no route box in
which its pins' access points can lie; the two stops were both on scan pins
of cells that the repair had not moved. With 1,418 violations left after
the second pass, more such nets are likely, and each retry costs the whole
route again. e6 was stopped there (09:38). An earlier start of e6 with
``MALLOC_ARENA_MAX=4`` (to see whether the router's 36 GB of growth in its
first pass is allocator arenas) ran its pin access at 725% of CPU with 17%
system time instead of 1,200%, and was stopped too; it said nothing about
memory before it was stopped.

The stage now has two modes (``MSP_ECO_ROUTE_MODE``): ``all``, the default,
destroys the wires of every signal net and keeps every guide, so that the
router routes the whole block again from the global routes as the first
detailed route did (the changed nets with their new guides); ``changed`` is
the mode of e4 to e6. ``all`` costs a whole route, which in a fresh session
``changed`` costs too. Trial e10 runs ``all`` on r21's routed database.

Trial e10: the repair with every net routed again
-------------------------------------------------

e10 ran the stage with ``MSP_ECO_ROUTE_MODE = all`` (commit ``c2267b4``'s
mode; its hold patch placed no cell, so the patch change of that commit
does not enter) on r21's routed database, 12 threads. The repair was e4's
to the figure (93 repair_design buffers, 303 hold buffers, 6 port taps, 958
changed nets); then every net lost its wires and kept its guides:

.. code-block:: text

   [INFO FLW-0510] Routed-database repair: wires destroyed on 143316 nets, all routed again from their guides.
   pin access            5 min 45 s
   pass 0                29 min 57 s, 30,981 violations, peak 45.4 GB
   pass 1                34 min 40 s, 3,894
   pass 2                18 min 35 s, 2,561
   pass 3                96;  pass 4: 6;  passes 5 to 20: 1
   detailed_route        1 h 45 min 46 s, peak 46.6 GB (machine: 48.3 GB used, 9.0 GB in swap, with trial e9 beside it)

No DRT-1231 stop. The one violation left is r21's, at the same place:

.. code-block:: text

   violation type: Metal Spacing
   	srcs: inst:u_store/u_eq3/u_macro net:u_store/fb_rdata\[128\]
   	bbox = (129.0400, 44.1360) - (129.0640, 44.1840) on Layer M4

so routing that net again from its old guides does not clear it: its cause
is at the macro's pin edge, and it stays open.

The stage's own report, on the extraction of the new wires (flow timing,
ps), against its readings before the route:

.. code-block:: text

   Routed, before repair (r21's wires):        slow max -93.5   slow min -17.5   fast min -44.5   tns max -2739.7  tns min -1107.4
   After setup repair (r21's wires, changed nets unextracted): slow max +0.4  slow min +5.7  fast min +5.0  tns 0 / 0
   Routed, after repair (new wires extracted): slow max -82.2 at u_engine/block_context[0].unit/_35413_/ENA
                                               slow min +4.1   fast min -10.8 at u_store/precoder_word_q[113]/SI
                                               tns max -2377.3  tns min -20.0
   port registers on the new wires:            mean 581.2 ps, worst u_equalizer/hold_count_q[2] +23.3 ps (window 47.2)

The repair's +0.4 ps was not real. Every repair command in this session
printed ``EST-0027 no estimated parasitics. Using wire load models``: the
nets the repair makes or changes have no parasitics once the SPEF of the
old wires is read, so each buffer it puts on a path reads as if its wires
cost nothing. The setup repair's gains were measured that way (95
endpoints); on real wires they mostly vanish (TNS -2739.7 to -2377.3 ps).
Hold holds better, because the hold buffers' own delay is most of what they
add. A repair on the routed database therefore needs parasitics for its own
nets (for instance the global routes' estimate for the changed nets only,
with the SPEF kept for the rest); that is the next change to this stage.
The repair on global routes (run r24) does not have this fault, since all
its nets are estimated the same way.

The layout was carried through fill, final report and GDS (``finish``,
``gds``) and signed off whole as r23 (below).

Sign-off of r23 (whole run, ``signoff run signoff/msp.toml -j 12 --record``)
-----------------------------------------------------------------------------

The layout of e10 (fill, final, GDS) with the synthesized netlist of r22
(identical to r21's), and the pending list of commit ``c2267b4``:

.. code-block:: text

   SIGNOFF FAIL msp (not signed off): 24 passed; failed: slack, electrical; open: routing, clocks
   setup/func/SS      -0.082215 ns, 99 of 31784 endpoints, 2.377 ns in all (r21: -93.5 ps)
   hold/func/FF       -0.010847 ns, 3 endpoints (r21: -44.5 ps, 137); hold at SS and TT now passes (r21: -17.5, -26.7 ps)
   capacitance        passes at every corner (r21: 1 pin)
   slew/func/SS       51 pins over, worst 0.4434 ns (r21: 179 pins, 0.432 ns)
   port_skew SS/TT/FF 72.4 / 63.4 / 61.3 ps, 7 / 1 / 1 over (r21: 73.2 / 64.1 / 61.8)
   clock slew TT      101.66 ps on u_core_reset_sync/rst$_DFF_P_/CLK (unchanged)
   routing            1 M4 marker at u_eq3 (unchanged)
   drc, ir, lvs, power, grid, equiv, rtl, bench, gatesim: pass

It failed on the pending rows under which nothing failed any more
(capacitance, hold at SS and TT); those rows are removed by the commit that
records r23, and the other rows carry r23's figures. Sign-off has not been
run again with that list.
