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
