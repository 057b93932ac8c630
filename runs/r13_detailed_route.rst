r13: first detailed route, stopped after its first pass
=======================================================

The global routes of r12 went to the detailed router on 12 threads. Its
first pass took 28 to 35 minutes and left 30,886 violations. The router's
memory reached 44.6 GB of the machine's 47 GB, so a 16 GB swap file was added
while it ran. The second pass needed about nine minutes for each tenth, so the
full route would not have ended within the working day.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 30886.
   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0      0    314      0    150      0      8      0      9      0
   EOL                  0      0   1922      0    368      0    166      0     11      0      0      0      0
   Metal Spacing      301      0    969      0   1323      0    338      0     76      0     45      0      0
   Recheck             27      0   4856      0   2617      0    443      0    122      0     42      0     15
   Short                0      1   3539    108    543      9    337     23     58      6     40      4      5
   eolKeepOut           0      0   9975      0   1305      0    759      0     48      0      4      0      0
   [INFO DRT-0267] cpu time = 06:30:26, elapsed time = 00:34:51, memory = 40961.78 (MB), peak = 43272.39 (MB)
   Total wire length = 901997 um.
   Total number of vias = 1424434.

Two thirds of the violations are on M2, most of them end-of-line keep-outs,
shorts and rechecks at the pins. M2 is also the layer that global routing
filled most (41%), and the cells sit at 57% of the core after the tree with
10,488 hold buffers. The next attempt should take load off M2 (a larger
global-route adjustment on M2 and M3) and bring the hold-buffer count down
with a better balanced tree, and it should be judged on the first pass's
count before the long passes start.

The router was started a second time with ``DETAILED_ROUTE_END_ITERATION = 1``
to obtain an unclean layout for diagnosis, but that setting still runs a
second pass, and the run was stopped in it. No routed database, GDS or
extracted parasitics exist from this run, so the sign-off run in every mode
has not been made. ``flow/config.mk`` keeps the router's own end.
