r06: placement with deeper channel pockets
==========================================

With 16.2 um pockets at both ends of every channel the design placed, and
the flow checks and the floorplan check passed:

.. code-block:: text

   [INFO FLW-0204] u_apb_reset_sync/u_sync/meta_q/D is bounded by set_max_delay alone.
   [INFO FLW-0204] u_core_reset_sync/u_sync/meta_q/D is bounded by set_max_delay alone.
   [INFO FLW-0203] Every constraint matches and every endpoint is constrained.
   [INFO PSM-0040] All shapes on net VSS are connected.
   [INFO PSM-0040] All shapes on net VDD are connected.
   check_floorplan: PASS utilization 53.2% (cells 16180 um2, macros 15449 um2)
   check_floorplan: PASS 0 logic cells inside the channel blockages
   check_floorplan: PASS chain 8 on apb_pclk: 61 flops
   check_floorplan: all checks passed

The constraint check now accepts a pin that only an asynchronous input
reaches when a ``set_max_delay`` from that input bounds it, as sign-off does.
Sign-off's early run on this database passed as well.

The table compares this run with r04.

=============================  =========  =========
Quantity                       r04        r06
=============================  =========  =========
Core (um)                      267.0 x    267.0 x
                               222.8      222.8
Utilization at placement       53.2%      53.2%
Logic cells in channels        4          0
Setup WNS, ideal clocks        -441 ps    -454 ps
Setup TNS                      -157.2 ns  -106.3 ns
Hold WNS                       -12.0 ps   -12.5 ps
=============================  =========  =========

Timing is read at the slow corner, with placement parasitics and before any
timing repair, which the flow does only after the clock tree. The worst
paths are all in ``u_engine/block_context[0].unit``, from
``stream_count[4]`` to ``rotator/x[1][411]`` (19 levels, 1,316 ps). Global
routing, the clock tree and everything after them were not run.
