r11: HB hold buffers freed for the repair after the tree
========================================================

Run r10 ended its hold repair at -103 ps with 20,248 buffers. The platform's
list of barred cells (``*xp*_ASAP7*``) also bars HB1xp67 to HB4xp67, the
library's hold buffers, which give several times the delay of the smallest
plain buffer. ``flow/hold_cells.tcl`` frees them before each repair that fixes
hold, after the tree and after global routing, and nowhere else.

The same tree as r10 was repaired again from the same placement:

.. code-block:: text

       Iter | Resized | Buffers | Area  |   WNS    |    TNS     | Endpoint
          0 |       0 |       0 | +0.0% | -181.284 | -149830.33 | u_core_reset_sync/u_sync/meta_q/SI
      final |      11 |      68 | +3.2% |  -29.850 |    -226.42 | u_store/ps_write_block[1]/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

=======================  =============  =============
Figure                   r10            r11
=======================  =============  =============
Worst hold slack         -103.3 ps      -29.9 ps
Total hold slack         -16.8 ns       -0.23 ns
Hold buffers             20,248         10,488 (HB)
Standard cells           153,113        143,365
Cell area                18,918 um2     18,513 um2
Worst setup slack        +0.2 ps        +0.2 ps
=======================  =============  =============

Hold still misses by 30 ps at the fast corner with the repair's 15 ps margin,
on scan hops between gated branches. The tree's spread between branches (686
to 926 ps) is the cause, and its balance is the next work on the tree. This
database went on to global routing.
