r26: the routed-database repair with the changed nets estimated
================================================================

r23's repair on the routed database read +0.4 ps of setup, and its layout
-82.2 ps at sign-off. Every repair command had printed

.. code-block:: text

   [WARNING EST-0027] no estimated parasitics. Using wire load models.

With only the SPEF read, OpenROAD's estimator has no source of parasitics.
A net that a repair command changes loses its annotation, and with no
source the estimator gives it none, so the timer uses the wire-load model,
which on ASAP7 is no wire at all. Each buffer and resize was judged with
its new wires free. r26 gives those nets an estimate while every unchanged
net keeps the extraction. Trials e11a to e11f ran on copies of r21's
routed database and its extraction (the input of r23's repair, so that the
readings compare), each stopped before the detailed route; 3 threads, with
the r25 route and sign-off beside them. Logs are not kept in the
repository; the lines below are copied from them.

Trials
------

e11a: estimator source set to the detailed routes
(``est::set_parasitics_src detailed_routing``), which re-estimates a changed
net on its global route. The first repair command stopped at once:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_engine/block_context\[0\].unit/mac/_18695_/Y' and net 'u_engine/block_context\[0\].unit/mac/_11677_' at grid (187245, 58995): found route to 1 pins, expected 2

The global router takes a routed net's route from its wires, and that one
did not reach both pins. e11b destroyed every signal wire first (mode
``all`` routes every net again anyway): ``repair_design`` then crashed
(signal 11 in ``grt::FastRouteCore::getPlanarRoutes``), since the router
held no routes. e11c routed the whole block globally in the session first
(2 min, no overflow), then stopped on ``EST-0104`` (inconsistent parasitics
state) after the port pass: once the source is set, the estimator records
every net that an edit outside the resizer touches. e11d put the port pass
before the source was set and ran through, but its readings show that the
global routes' estimates replaced the extraction on far more nets than the
repair changed: the hold repair started from -154.6 ps at FF (-17,944 ps in
all) where the same layout reads -56.5 ps (-1,315) on its extraction, and
ended with 60 buffers where r23 needed 303. That source is not used.

e11e: estimator source set to placement (``est::set_parasitics_src
placement``) after the port pass. A changed net then gets the estimator's
Steiner estimate on the flow's layer values and nothing else moves: after
``repair_design`` the hold repair started from -56.5 ps, as without it, and
put in 257 buffers, not 303, with the new nets' wires counted. The setup
repair then stopped inside the global router's incremental round:

.. code-block:: text

   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

e11f ran the resizer outside any incremental round, and routed the whole
block globally again after the repair instead (every wire destroyed first;
the detailed route of mode ``all`` routes every net from its guides
anyway). It ran through with no EST-0027:

.. code-block:: text

   After hold repair:   slow max -93.5   slow min +5.7   fast min +5.0   (257 hold buffers)
   After setup repair:  slow max  +0.1   tns 0 / 0      (92 endpoints; 5 buffers removed, 4 inserted, 37 resized)
   [INFO FLW-0503] Routed-database repair: 935 nets to route again.
   [INFO GRT-0018] Total wirelength: 1121632 um     (no overflow)

The flow now does this by default (``MSP_ECO_CHANGED_RC = placement``, with
``MSP_ECO_ROUTE_MODE = all``; ``none`` keeps the wire-load timing). The hold
patch, an edit outside the resizer, comes after the setup repair there,
because the resizer's next command would stop on the nets it touched.

On r25's routed database
------------------------

The stage then ran on r25's routed database and its extraction (12 threads),
with the port passes counting the core scan ports (``runs/r25_routed.rst``;
the summary line gives the worst register before the moves):

.. code-block:: text

   Routed, before repair:   slow max -42.2   fast min -9.5    tns -655.3 / -45.9
   [INFO FLW-0523] Port register u_store/valid_q\[238\] +163.5 ps from the mean, moved from clknet_leaf_28_clk_regs to clknet_leaf_6_clk, -8.0 ps expected, 74.8 um away.
   [INFO FLW-0524] Port registers on routed wires: mean 584.6 ps, 437 registers, worst u_store/valid_q\[238\] +163.5 ps, 4 moved, 8 on new taps.
   [INFO RSZ-0038] Inserted 75 buffers in 50 nets.        (repair_design, scan enable case lifted)
   [INFO RSZ-0032] Inserted 56 hold buffers.
   After setup repair:      slow max +0.9   tns 0 / 0      (34 endpoints; 3 removed, 2 inserted, 9 resized)
   [INFO FLW-0503] Routed-database repair: 309 nets to route again.

Legalized, the repair read +0.9 ps of setup at SS
(``u_engine/block_context[0].unit/mac/q_i[13]``), +10.3 ps of hold at SS and
+5.5 ps at FF, no negative slack (flow timing: extraction on unchanged nets,
Steiner estimates on the changed ones). The block was then routed globally
again and its detailed route started (12 threads):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 30087.     (pass 0)
   [INFO DRT-0199]   Number of violations = 3662.      (pass 1)
       Completing 60% with 2863 violations.          (pass 2, 21:29)

The session ended before the route did, so this repaired layout has no
sign-off yet; ``make repair`` runs the same stage from r25's routed
database.

The late change on r23's layout (trial e12)
-------------------------------------------

``make eco-layout`` with r23's routed layout as the base (4 threads):
``flow/eco_cones.py`` computed a patch of 5 cells added, 11 removed and 45
pins reconnected, with no compare point left (the late change's synthesis
merges the feedback port's address, enable and write registers into the
equalizer port's, so no register is added), and ``flow/eco_change.tcl``
placed the 5 cells and marked 20 nets for routing. Its detailed route keeps
every other net's wires; the router's pin access took 23 min 12 s on 4
threads, and its first pass was at 10% after 7 min 18 s with 22 GB (0
violations), when it was stopped because the sign-off run beside it needed
the memory. Its layout is not complete.
