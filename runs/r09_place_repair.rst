r09: placed timing met with the operand and port stages and setup repair
========================================================================

Run r05 left 336 endpoints short of 943 ps after placement. Two of its causes
were fixed in the RTL. The equalizer lanes now register the selected weight and
sample before the operand sum and the Booth recoding, which moves the decisions
from edge 21 to 22. The feedback port ends in a port register and a skid
register, so ``pf_ready`` reaches no wide enable. The testbench passes every run
on the changed RTL with ``FIGURE latency_cycles 22``.

The flow gained a setup repair after detailed placement (``flow/place_repair.tcl``),
against ideal clocks and placement parasitics. The tree is not built at that
point, so hold is left for the repair after the tree.

The remaining misses before the repair were the multiply-accumulate pieces of
the engine context and the detector's slice, all inside one unit:

.. code-block:: text

       Iter | Resized | Inserted | Cloned |   WNS    |   EnTNS  | Viol | Worst
         0* |       0 |        0 |      0 | -154.347 |  -9741.8 |  229 | u_engine/.../mac/piece_mid[1][37]/D
        20* |      17 |        2 |      0 |  -80.877 |  -6499.6 |  229 | u_detector/symbol_q[11]/D
      final |     201 |       11 |      2 |    0.264 |      0.0 |    0 | u_engine/.../mac/piece_high[0][17]/D
   [INFO RSZ-0051] Resized 201 instances: 114 up, 0 up match, 0 down, 87 VT
   Took 384 seconds: repair_timing -repair_tns 100 -setup -verbose

The figures below were read by a separate STA session on ``3_place.odb`` with
``constraints/msp_func.sdc`` read afresh, at the slow corner with ideal clocks,
OCV derates and uncertainty, and parasitics estimated from placement.

======================  =========  =========================  ========================
Figure                  r05        r09 before repair          r09 after repair
======================  =========  =========================  ========================
Worst setup slack       -357 ps    -154 ps                    +0.2 ps
Total negative slack    -22.1 ns   -9.7 ns                    0
Failing endpoints       336        229                        0
Worst hold slack        -12.5 ps                              +11.2 ps (ideal clocks)
Standard cells                                                130,299 and 7,752 taps
Utilization             53.2%                                 53% (31,953 um2)
======================  =========  =========================  ========================

The core is 269.46 x 224.64 um, derived by ``flow/floorplan.py`` from this
netlist's area at 53% and 1.2:1. The SLVT share is 0% (43,172 LVT and 87,127
RVT cells). ``make place`` took 33 minutes on 4 threads, of which the repair
took 6.

The picture ``r09_place.png`` shows the placement coloured by unit, with the
colours of r05. The clock tree, routing and sign-off timing with extracted
parasitics were not part of this run.
