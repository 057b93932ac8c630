r30: the late change on r28's routed layout (not completed)
===========================================================

``make eco NUM_CORES=4`` with r28's final layout as the base
(``build/orfs/results/asap7/msp/base/6_final.odb``), run beside r28's
hand-off views and own checks, after its sign-off. It synthesized the
patched RTL (``make eco-rtl``: both patches applied without fuzz), computed
the patch from the changed registers' fan-in cones and placed it:

.. code-block:: text

   eco: base 148809 cells, new 127716 cells
   eco: 269 of 6118 compare points differ
   eco: 12 compare points differ after the shared nets
   eco: 1 compare points checked on random assignments, being wider than 20 inputs
   eco: 5 cells added, 13 removed, 45 pins reconnected
   [INFO FLW-0601] ECO patch: 5 cells added, 13 removed, 12 nets dropped.
   [INFO FLW-0602] ECO placement: 9 fill cells removed under the new cells.
   [INFO FLW-0604] ECO routing: 20 nets to route again.
   [INFO FLW-0606] ECO routing: guides cleared on 149539 nets that keep their wires.

As on r23's layout (r26's record, trial e12), the late change's synthesis
merges the feedback port's address, enable and write registers into the
equalizer port's, so no register is added: 5 cells added and 13 removed, far
under the 300 allowed. Four of the new cells stand beside the store port at
x = 126.4 to 126.8 um, y = 6.9 to 7.7 um; the fifth, a tie cell, at
(217.4, 11.2) um.

The detailed route
------------------

The router runs on the whole block in a fresh session, with every other
net's wires kept as fixed neighbours. At 4 threads its pin access took
10 min 26 s, and its first pass 42 min 47 s with a peak of 44.7 GB by its
own count (43 GB resident), and with the other runs beside it the swap file
held up to 8.9 GB:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 1209.     pass 0, 42 min 47 s
   pass 1 at 30% after 10 min, 1,171 violations, when the run was stopped

A first pass over the whole die for 20 nets, and 1,209 violations left
after it, show that the router does not confine itself to the changed nets'
neighbourhood: it re-checks and re-routes every region. Which of the
violations lie on the 20 changed nets and which between kept wires was not
read, because the router writes its violation report only at its end. The
route was stopped in its second pass, so that the base revision could be
signed off once more with its new pending list in the time left; the late
change has no layout, no GDS and no sign-off; nothing of ``signoff/msp_eco.toml`` beyond
its lock, design and bench (in CI) has run.

What the next attempt needs: the route alone on the machine (it cannot share
memory with another stage), started at the beginning of a session, and the
router's violation report read after its first pass to see whether the
violations belong to the ECO's nets.
