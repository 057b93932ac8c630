r24: the repair on global routes, put in the flow
==================================================

r24 puts the repair of ``flow/eco.tcl`` (timing set up as sign-off sets it,
repair_design with the scan enable's case lifted, hold and setup repair, the
hold patch, the port pass on the wires) after global routing, as the global
route step's POST hook (``flow/grt_ports.tcl``), so that the detailed router
starts from a layout that meets timing on its global routes. It ran on r22's
tree (``4_cts.odb`` of r22, ``runs/r22_port_pass.rst``), 3 threads, while
the routed-database repair of r23 held the other 12. Logs are not kept in
the repository; the lines below are copied from them.

Why it was not in the flow
--------------------------

Trial e7 ran the global route step with the stage sourced from its POST
hook, as it was written (commit ``9beb2a8``). After the port pass had added
its taps, legalized them and routed them globally, and the global routes had
been estimated again, the first repair stopped:

.. code-block:: text

   [INFO FLW-0524] Port registers on routed wires: mean 660.4 ps, 421 registers, worst u_core_reset_sync/u_sync/meta_q +32.6 ps, 0 moved, 3 on new taps.
   repair_design -verbose
   [ERROR EST-0104] inconsistent parasitics state

The estimator (OpenROAD's ``est`` module) records every net that a database
edit touches while it watches the block, and a resizer command refuses to
start while that set is not empty. The port pass edits the database itself
(``odb::dbInst_create``, ``connect``), so its nets enter the set. An
estimate on global routes (``estimate_parasitics -global_routing``) leaves
the set as it is; only the placement estimate empties it
(``EstimateParasitics::estimateWireParasitics`` ends with
``parasitics_invalid_.clear()``). The stage therefore, after each edit of
its own (the port taps, the hold patch, the final legalization), legalizes
and routes the change globally, and then makes both estimates, the global
routes' last (``eco_grt_settle``). The resizer's commands route what they
change themselves, so on global routes they now run outside an incremental
round of the router's.

Trial e8: the order of the repairs
----------------------------------

e8 loaded r22's ``5_1_grt.odb`` in a fresh session, routed it globally again
(without the pin access step, so its routes and timing differ a little from
r22's) and ran the stage with the fix above. The stage's own reports, flow
timing at the slow and fast corners:

.. code-block:: text

   Global route, before repair:   slow max -78.0  slow min  -8.7  fast min -73.8   tns max -6711.4  tns min -9418.2 ps
   repair_design                  21 slew violations: 38 buffers in 21 nets, 3 resized (213 s)
   After hold patch:              slow max -78.0  slow min +10.2  fast min  +2.5   tns min 0.0
   After setup repair:            slow max  +7.5  slow min  -5.5  fast min -42.3   tns min -666.6
                                  RSZ-0059 Removed 17 buffers, RSZ-0040 Inserted 91, RSZ-0051 Resized 916, RSZ-0062 unable to repair all
   Global route, after repair:    slow max  -2.6  slow min  -5.6  fast min -42.3   tns max -4.2  tns min -667.2 ps

The repair took setup from -78.0 to -2.6 ps on the new global routes, but
the setup repair, run after the hold repair as on the routed database,
removed buffers that the hold repair had put in, and hold at the fast corner
went from +2.5 to -42.3 ps (``u_store/valid_q[13]/D``). On global routes the
stage now repairs setup first and hold after it, as the stock flow orders
them; on the routed database the order stays as r17 and r23 ran it.

Trial e9: the stage in the flow, on r22's tree
----------------------------------------------

e9 ran the global route step as the flow now runs it (``make route``'s
first half, ORFS ``do-5_1_grt`` with ``flow/grt_ports.tcl`` as its POST
hook, commit ``c2267b4``), from r22's ``4_cts.odb``, 3 threads, 1 h 24 min
(pin access 21 min of it). Its first try (before the hold patch's guard,
same commit's parent) put one delay cell at the port buffer of pf_ready for
the hold of ``u_feedback/skid_valid_q`` and took setup to -86.0 ps at
``u_feedback/pf_data[28]`` (TNS -2,372.9 ps): the patch checked the setup
slack of the failing endpoint only. The patch now checks the load pin's own
setup slack and falls back to the endpoint's pin. The second try:

.. code-block:: text

   Global route, before repair:  slow max -62.9  slow min -6.4  fast min -71.6   tns max -3607.1  tns min -8829.8
   repair_design                 26 slew violations: 47 buffers in 26 nets, 5 resized
   After setup repair:           slow max +8.2   slow min -61.7 (u_core_reset_sync/u_sync/q, behind a port tap)  fast min -71.7
   After hold repair:            slow max +8.2   slow min +13.5  fast min -8.5 (u_feedback/skid_valid_q/D)
   After hold patch:             slow max +6.7   slow min +13.5  fast min +8.1   tns 0 / 0
   Global route, after repair:   slow max +6.7 at u_feedback/skid_valid_q/D   fast min +8.1   tns max 0.0  tns min 0.0

So r22's global routes meet setup and hold in flow timing with the stage,
short of the 25 ps setup margin asked for what detailed routing adds (r21
read 29 ps worse routed). Its database (5_1_grt.odb of e9) has not been
routed in detail; that, and the sign-off of the result, are next.
