r03: density caps stop the detailed placer
==========================================

With timing-driven placement off, global placement took 7 minutes and the
constraint check after it passed. The detailed placer then stopped in its
own check:

.. code-block:: text

   [WARNING DPL-0004] Placed in rows check failed (240).
   [ERROR DPL-0033] detailed placement checks failed.

All 240 cells are end caps in the foot pockets of the three south channels,
40 rows in each with a cap at both ends. Those pockets carried placement
blockages with a density cap of 60%, meant to keep room for the late change
beside the macro enables. The global placer honours such a cap, but the
detailed placer's row check treats the area as blocked, so the end caps that
the tap step had put there counted as placed outside a row.

The cap is gone. The reserve is now a soft blockage over the bottom 5.4 um
of each south channel, and the pocket above it stays open for the enable and
address registers. The floorplan check now looks for that reserve in every
south channel.

The table compares the placement steps of this run with those of r02.

=========================  ========  ========
Step                       r02 (s)   r03 (s)
=========================  ========  ========
Global placement           3121      418
Resize                     not run   365
Detailed placement         not run   138, failed
=========================  ========  ========

The netlist of this run had changed from r02 (13,150 um2 of cells against
19,682 um2), so the outline was smaller (260.2 x 217.1 um).
