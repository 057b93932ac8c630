r02: unconstrained reset inputs at global placement
===================================================

The first run to reach global placement stopped in the constraint check that
follows it, after the chains had been stitched:

.. code-block:: text

   scan stitch: 9 chains, 9 tie cells removed, 1040 scan_en buffers
   Warning: There are 2 unconstrained endpoints.
     u_apb_reset_sync/u_sync/meta_q/D
     u_core_reset_sync/u_sync/meta_q/D
   [ERROR FLW-0202] 2 endpoints are unconstrained.

``rst_n`` and ``apb_presetn`` are bounded by ``set_max_delay -from`` in
``constraints/msp_func.sdc`` but have no input delay, so the timer starts no
path at them and the first stage of each reset synchronizer is left
unconstrained. The floorplan step had already warned of two input ports
without ``set_input_delay``. The SDC must give both ports an input delay on
their own clock, which the ``set_max_delay`` then overrides.

Global placement itself took 46 minutes, almost all of it in the two
timing-driven rounds, each of which repaired the whole design at a high
overflow. A placement of the same netlist without them took 187 s, and
``repair_design`` on its result another 179 s, with or without ``scan_en``
(19,807 loads) excluded. Timing-driven placement is now off, and timing is
repaired after placement and after the clock tree.

The table gives the global placement step before and after that change.

==========================  ===========  ==========
Quantity                    Timing on    Timing off
==========================  ===========  ==========
Global placement (s)        2764         187
Repair after it (s)         in the 2764  179
Routing congestion, top 1%  0.964        not read
==========================  ===========  ==========

The second column comes from a separate session on the same floorplan, with
two threads. Nothing after global placement ran in this run.
