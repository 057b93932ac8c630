r22: the tree's port pass reading each candidate net at its nearest pin
=======================================================================

Commit ``9cd6879`` changed one thing against r21 in the stages up to global
route: the tree's port pass (``flow/cts_ports.tcl``) reads a candidate
clock net's arrival at its input pin nearest the port group, not at the
net's driver. r21 had shown why (``runs/r21_routed.rst``): the north-west
port registers were moved to ``net1393``/``net1395`` on a prediction of
-19 ps, and that net, fed from the die's south-east quarter, arrives some
70 ps later at its far end.

The flow was rebuilt from synthesis on 14 threads (``make cts``; synthesis,
floorplan and placement repeat r21, since their inputs did not change) and
global route was run on 8 threads, on its own (ORFS ``do-5_1_grt``, no
stamp written). No detailed route was run on it in this session: one
detailed route needs about 46 GB on 12 threads, and the machine's memory
went to the repair trials of run r23 first.

Figures, from the logs of the tree step (``4_1_cts.log``) and of global
route (``5_1_grt.log``), slow corner, port windows of 47.2 ps:

.. code-block:: text

                                           r21 (9cd6879^)   r22 (9cd6879)
   tree: port pass 1, free 3,8 moved to    net1393, -19 ps  net1393, +5 ps expected
   tree: worst port group after pass 2     58.1 ps          26.3 ps
   tree: hold buffers                      76               43
   tree: worst setup after repair          -94.8 ps         -104.0 ps
   global route: worst port group          63.9 ps          32.6 ps
   global route: worst setup / hold        -64.5 / -30.9 ps -62.9 / -30.1 ps
   global route: hold endpoints            88               74
   global route: wire                      1,120,646 um     1,120,775 um
   tree / global route elapsed             25 / 19 min      22 / 20 min (8 threads)

The tree's own log lines of r22:

.. code-block:: text

   [INFO FLW-0412] pass 1: free 3,8 (2 port registers) +50 ps from the mean, moved to net1393, +5 ps expected, 13 um away
   [INFO FLW-0412] pass 1: gate u_feedback/_6586_ (32 port registers) +116 ps from the mean, moved to clknet_2_3_0_clk_regs, +7 ps expected, 14 um away
   [INFO FLW-0413] pass 2: mean 622.3 ps, worst port group 26.3 ps from it, 0 groups moved

and of its second pass on the global routes (``flow/grt_ports.tcl``):

.. code-block:: text

   [INFO FLW-0412] pass 1: free 3,8 (2 port registers) +81 ps from the mean, moved to net1395, +26 ps expected, 1 um away
   [WARNING FLW-0411] Port group free 0,3 (4 registers) stays +22 ps from the mean: no better net within reach.
   [INFO FLW-0413] pass 2: mean 660.4 ps, worst port group 32.6 ps from it, 0 groups moved

So the change halved the worst port group at both stages, and the gated
group ``u_feedback/_6586_`` now goes to a net whose far end was read, not
its driver. The north-west pair still reads +81 ps on global routes before
the second pass moves it: the global router's parasitics on the long
``net1395`` are larger than placement's. Whether the 32.6 ps holds on the
routed wires is open until r22 is routed in detail; the pass on the routed
wires (``flow/route_ports.tcl``) runs after the router in any case.
