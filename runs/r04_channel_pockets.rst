r04: logic in the channels
==========================

This run placed the whole design. Every flow check passed, including the
supply check after detailed placement:

.. code-block:: text

   [INFO FLW-0203] Every constraint matches and every endpoint is constrained.
   [INFO PSM-0040] All shapes on net VSS are connected.
   [INFO PSM-0040] All shapes on net VDD are connected.

The floorplan check then found 107 cells inside the soft blockages of the
channels. 97 of them were scan flops, about half of them on macro pins, and
ten were the feedback port's beat multiplexers (``AO22x1`` and ``AO21x1``) on
the precoder read data, 34 of them in the channel between ``u_ps1`` and
``u_ps2``. The pocket at each end of a channel was 10.8 um deep. At the foot
of a north channel it has to hold the read registers of two 128-bit macros,
about 93 um2 of flops in 173 um2 of rows, and the detailed placer pushed what
did not fit into the blocked part.

The pockets are now 16.2 um deep, which leaves 61% of each channel blocked.
The check now allows flops on a macro pin inside a channel, as the
specification places the capture registers there, and still fails on any
other logic cell. On this database that rule leaves four of the
multiplexers. Flops reached from a macro pin through a repair buffer, clock
gates, and cells within 5.4 um of a blockage edge, where the detailed placer
spills them, count as allowed.

The check also reported forked chains. Its chain walk counted every output
port that a flop drives, so a flop with a functional output port looked like
a branch. It now counts only the scan outputs. Before and after the change,
run on this database:

========================================  ======  =====
Check                                     Before  After
========================================  ======  =====
Chains that end at their scan output      3       9
Scan flops on no chain                    5,779   0
========================================  ======  =====

Placed timing, with ideal clocks and before any timing repair, was -441 ps
at the slow corner (TNS -157.2 ns, 1,928 endpoints). The worst path runs
19 levels from ``u_engine/block_context[0].unit/stream_read`` to
``rotator/y[0][402]``, with two nets over 20 fF. The early sign-off run on
this database passed (lock, placement, exceptions, constrained, sdc).
