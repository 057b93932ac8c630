r12: global routing, and a hold repair that stalled
===================================================

The tree of r11 was routed globally on M2 to M7, with the clock on M4 to M7.
The router found no overflow, and the use of each layer stayed low:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1223432        499674           40.84%             0 /  0 /  0
   M3             1667456        575117           34.49%             0 /  0 /  0
   M4             1269754        251143           19.78%             0 /  0 /  0
   M5             1390062         98744            7.10%             0 /  0 /  0
   M6             1102180        128207           11.63%             0 /  0 /  0
   M7             1153016          3567            0.31%             0 /  0 /  0
   Total          7805900       1556452           19.94%             0 /  0 /  0
   Took 687 seconds: pin_access
   Took 157 seconds: global_route

The picture ``r12_congestion.png`` (``scripts/plot_congestion.py``) shows the
density of the global-route guides in each gcell, relative to its 99th
percentile. The guides are counted whole, so it reads higher than the
router's own accounting, which found room everywhere. The densest region is
the middle of the block, where the engine's datapath sits between the two
macro rows. The channel mouths, which the plan expected to bind, stay below
it.

The stage's own repair then ran with parasitics from the global routes. It
took setup from -68.5 ps (221 endpoints) to -9.8 ps (2 endpoints, TNS
-13 ps). Its hold pass started at -35.2 ps on 886 endpoints, reached -13.2 ps
with a total of -41 ps within 60 iterations, and then stalled on
``u_regs/read_hold_q[29]/D``: every further iteration added a buffer and
changed nothing, 600 iterations in all. The register file's core registers
arrive between 171 and 842 ps, and the read hold register takes both the
slowest read multiplexer path and a hold path from a later branch, so the
repair cannot add delay there without breaking setup.

The run was stopped and global routing was run again with
``SKIP_INCREMENTAL_REPAIR = 1`` (now in ``flow/config.mk``), so the repair
after the tree is the last one and the routed timing is that of r11 with
routed parasitics. The cure is the tree's balance between branches, which
also causes the scan-hop hold misses of r10 and r11.
