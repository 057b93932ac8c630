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
