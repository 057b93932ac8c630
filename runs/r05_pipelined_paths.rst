r05: long paths pipelined in the RTL
====================================

Run r04 placed the whole block for the first time. With ideal clocks and
parasitics estimated from placement, before any timing repair, 1,928
endpoints missed 943 ps at the slow corner. Its worst paths fell in four
groups:

.. code-block:: text

   -441.0  u_engine/block_context[0].unit/rotator/y[0][402]   operand select, 19 levels
   -421.9  u_feedback/pf_data                                 13-way beat select
   -282.0  u_engine/block_context[0].unit/mac/p_q             multiplier
   -264.0  pf_valid          (also rx_ready -252, ce_ready -196)
   -212.1  u_store/ps_read_q                                  reset tree, 10 buffers
   -178.2  u_engine/block_context[0].unit/element[4]          matrix register write

The ready and valid ports were each a flop ANDed with the synchronous reset
after its buffer tree, which alone took 500 to 600 ps of the 413 to 513 ps that
the output budgets leave. The engine's context selected a rotator operand out
of 48 matrix elements and fed it to the first rotator stage in the same cycle.

The RTL was changed at the cause. The reset synchronizer gives the value of
its output at the next edge, and each port flop is loaded with it, so the four
ports come straight from flops and keep exactly their cycles. The feedback port
loads the next beat into a 32-bit register one beat ahead, with a one-hot beat
count. The engine registers the element read addresses, the rotator operands
and the write data, and the multiply-accumulate and scalar partial products
take one more stage. The microprogram follows in the model, which stays
bit-accurate, and a block now takes 3,098 cycles against 2,760. The testbench
passes every run on the new RTL.

The table compares the two placements. Both start at 53.2% utilization; r05's
core is 269.2 x 224.4 um.

=====================  =========  =========
Figure                 r04        r05
=====================  =========  =========
Cells after placement             137,894
Worst setup slack      -441 ps    -357 ps
Total negative slack   -157.2 ns  -22.1 ns
Failing endpoints      1,928      336
Worst hold slack                  -12.5 ps
=====================  =========  =========

The remaining misses, in ps, before any timing repair:

.. code-block:: text

   -356.9  pf_ready (input, 500 ps budget) -> beat advance -> clock gate enable in u_feedback
   -332.0  pf_ready -> u_feedback/beat_q
   -201.2  u_equalizer/u_lane_a/weight_sum_q   phase select of 448 captured bits, then an adder
   -133.8  u_engine/block_context[0].unit/mac/piece_high
    -97.3  u_regs/read_hold_q                  APB crossing, bounded at 943 ps
    -88 to -22  equalizer lane products, detector slice and labels

The feedback port acts on ``pf_ready`` through a wide enable, including a
clock gate that synthesis inferred, within the 413 ps that the 500 ps input
budget leaves; a registered ready with a skid register is the fix. The
equalizer's weight select needs a register of its own before the Booth
recoding, which moves the decisions from edge 21 to 22 against the limit of
29. The multiply-accumulate pieces need one more stage. These changes, and a
timing repair step at placement, are the next run. The placed timing target
(no worse than -47 ps) is not met yet.

The picture ``r05_place.png`` shows the placement coloured by unit (engine
red, equalizer light blue, detector dark blue, store ports green, feedback
port purple, intake orange, register file brown, macros dark grey). It was
drawn by ``scripts/plot_placement.py`` from the placed database. Clock tree,
routing, power analysis and sign-off timing with extracted parasitics were not
run.
