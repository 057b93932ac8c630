==============================
Sprayhead-MSP specification
==============================

1 Design
========

Sprayhead-MSP is the 4x4 MIMO spatial processor of a microwave backhaul modem.
It keeps a table of 256 subcarrier blocks. For each block it decomposes the 4x4
complex channel estimate H by the geometric mean decomposition (GMD), H = Q R
P^H, where R is upper triangular and every diagonal element of R equals the
geometric mean r of the singular values of H. The transmitter precodes with P,
which the block sends back over the feedback port. The receiver multiplies each
received vector by W = Q^H / r, which leaves a unit-diagonal triangular system,
and detects the four layers by successive cancellation from the last layer, as
in the reference dissertation on MIMO channel decomposition (GMD, UCD and TCD),
sections 2.1.1 and 2.2.

Estimates enter on the north edge one row a beat and are written to the channel
store. The decomposition engine takes dirty blocks in turn and writes the
precoder, equalizer and feedback-term stores. Received vectors enter on the
west edge, read their block's equalizer and feedback terms once, pass through
two complex multiply-accumulate lanes and the cancellation detector, and leave
on the east edge. The feedback port sends every new precoder on the south edge,
beside the APB3 register file.

The design is one flat level named ``msp`` (top module ``msp_top``) on ASAP7,
with a core clock of 943 ps, an APB clock of 10 ns and 12 SRAM macros. Its RTL
parameter ``NUM_ROTATORS`` (1 to 3) sets the number of engine contexts. What is
seen at the ports and registers is specified in the Sprayhead-MSP interface
specification, which this document does not repeat.

The RTL is frozen at ``NUM_ROTATORS`` = 1, with the outline of section 9.1.
A later change to the RTL needs a reason from a report, a review or a failing
test, and is recorded with that reason in the run records.

2 Targets
=========

The block is built to the targets below, at the SS corner (0.63 V, 100 C) with
5% OCV, and for hold also at the FF corner.

===============  =====================================================  ===========
Target           Value                                                  Measured by
===============  =====================================================  ===========
Core clock       943 ps (1.06 GHz), uncertainty 30 ps setup, 8 ps hold  signoff
APB clock        10 ns, asynchronous                                    signoff
Throughput       One vector every 8 cycles, sustained                   testbench
Receive latency  At most 29 edges, port to registered decisions         testbench
Decomposition    4,000 cycles a block, sustained cycles x rotators      testbench
                 at most 8,000
Cells            About 50,000, with 12 macros                           synthesis
SLVT share       At most 35% of cells                                   own script
Outline          About 1.2:1, wide east-west, 53% starting utilization  own script
Routing          Signals on M1 to M7, M8 and M9 for power only          signoff
Static IR drop   3% on each rail, 2.0 mW for each macro                 signoff
Idle power       At most 15% of sustained-load power, cells at TT       own script
===============  =====================================================  ===========

3 Units
=======

The design is divided into the units below. The estimates are those the
floorplan was first derived from, at two rotators. The first counts come from a
quick synthesis of each unit alone against the ASAP7 SS libraries, before the
flow's own synthesis, with the control units counted with register-level clock
gates.

=====================  =====================  ============================================================  ========  ===========
Unit                   Module                 Function                                                      Estimate  First count
=====================  =====================  ============================================================  ========  ===========
Channel intake         ``msp_intake``         North port, row assembly, channel-store write, intake errors  2,500     552
Decomposition engine   ``msp_engine``         Block selector with the dirty bitmap, contexts, rotators,     32,000    85,868
                                              microcode, shared scalar unit
Store ports            ``msp_store_port``     Macro wrappers, arbitration, capture and staging registers,   3,000     4,675
                                              valid bitmap
Space equalizer        ``msp_equalizer``      West port, two complex multiply-accumulate lanes              6,000     10,715
Cancellation detector  ``msp_detector``       Four layers of cancel, slice and feedback product, east port  4,500     4,663
Feedback port          ``msp_feedback_port``  Pending bitmap, round-robin pick, framing                     2,000     2,488
Register file          ``msp_apb_regs``       APB3 slave, handshake, core-side registers and counters       1,200     1,250
Wrappers               ``msp_sram_*``,        Macro, clock gate and synchronizer wrappers                   300       30
                       ``msp_clock_gate``,
                       ``msp_sync``,
                       ``msp_reset_sync``
Total                                                                                                       51,500    110,241
=====================  =====================  ============================================================  ========  ===========

The engine was estimated at 12,000 cells a context. Its first count is about
36,400 cells a context (rotator 13,766, multiply-accumulate unit 8,971, matrix
registers with their multiplexers, scalar registers and sequencer about 13,700)
and about 15,000 cells shared (scalar unit 10,009, selector 3,381, microcode
table 489 and glue). The engine therefore counts 49,800 cells at one rotator,
85,868 at two and 122,521 at three, and the whole block about 74,000, 110,000
and 147,000.

The first full synthesis of the block at two rotators, with the flow's own
settings, gives 157,844 cells (144,874 without buffers and ties), 19,633 flops
and 221 clock gates, with about 19,400 um2 of cell area. That synthesis also
offered SLVT cells (24.1% of them), which synthesis no longer does. SLVT
cells are in the libraries of every later stage but barred from every repair
except the setup repairs on global routes and on the routed database
(``flow/eco.tcl``), which may swap a cell on a failing path to SLVT; the
share is measured on the final layout by ``make vt-share``.
The sign-off size check allows 150,000 synthesized cells (1.5 times its setting
of 100,000), so two rotators pass with little room.

``NUM_ROTATORS`` is set to the count that comes nearest 50,000 cells, which
these counts make one rotator. One rotator meets the refresh target
(section 6.4), because every context decomposes a block of its own and the
program is the same at every count.

The flow's own synthesis at one rotator, after the pipelining of section 6.4,
gives the counts below (run r05 of the run records). The block is about 2.6
times its estimate of 50,000 cells, almost all of it in the engine, and stays
within the sign-off size limit. No function was cut or added to move the count.

=====================  ==========
Unit                   Cells
=====================  ==========
Channel intake         1,089
Decomposition engine   95,065
Store ports            8,507
Space equalizer        12,304
Cancellation detector  5,623
Feedback port          3,394
Register file          2,414
Wrappers and top       69
Total                  128,465
=====================  ==========

The engine splits into the rotator (33,033), the scalar unit (23,215), the
context registers and sequencer (19,428), the multiply-accumulate unit
(14,489), the selector (4,041) and the microcode table (707). The cell area is
14,835 um2 beside 15,449 um2 of macros.

4 Receive path
==============

4.1 Schedule
------------

A vector is accepted at edge E0 into the west input register, on the always-on
clock. The equalizer raises ``rx_rd_req`` in the next cycle, the store port
registers the address at the macros at E1, and the macros read at E2 with their
clock about 60 ps ahead. At E3 the capture registers at the channel mouths take
the equalizer word, the feedback-term word and the block's valid bit, and
``rx_cap_strobe`` is high in the cycle after E3. The samples are copied out of
the input register at E3, before the next vector can load it at E8.

The schedule is given below. The decision registers are loaded at edge 22
against the limit of 29, and the spare edges are kept for wire stages that the
floorplan may need.

==========  ===================================================================
Edges       Step
==========  ===================================================================
E0          West input register, ``rx_ready`` falls for 7 cycles
E1 to E3    Store read, sample copy at E3
E4 to E11   Lane operand select, operand k of each lane at E4 + k
E5 to E12   Operand sum and Booth recoding
E6 to E13   Half products
E7 to E14   Complex product combine
E8 to E15   Accumulate
E11         Feedback terms and valid bit copied
E12         Layers 4 and 3 to the detector
E13         Layer 4 sliced
E14 to E16  Layer 3 feedback product, cancel and slice
E16         Layers 2 and 1 to the detector
E17 to E19  Layer 2
E20 to E22  Layer 1, decision registers loaded at E22
==========  ===================================================================

The lanes and the detector read the capture registers for the last time at E11,
the earliest edge at which the next vector can reload them (E3 + 8). That edge
still takes the old contents, so the store port must not change the capture
registers or the captured valid bit before E3 + 8. The copied terms are used up
to E19, the edge at which the next vector's copy is taken, which also still
reads the old contents. Each further lane stage moves the decisions one edge
later, and each further detector stage costs three edges, one for each layer
after layer 4.

The operand select has a register of its own because the 448 captured bits
come from four channel mouths. Without it the select and the operand sum
missed the period by 201 ps after placement (run r05), and the stage moved the
decisions from E21 to E22.

4.2 Lanes
---------

Lane A computes layers 4 and 2 and lane B layers 3 and 1, one complex product a
cycle each, the last layers first. Each layer takes four products, one for each
receive antenna, so each lane is busy in all 8 cycles between vectors. A
complex product is formed from three real products, k1 = (a + b) c, k2 = (d -
c) a and k3 = (c + d) b for W = a + jb and y = c + jd, giving re = k1 - k3 and
im = k1 + k2. The 14-bit operand of each real product is Booth-recoded in the
operand stage and summed as two half products, so the product takes two stages
and the accumulator a third.

4.3 Detector
------------

The detector is a time-shared loop of a feedback-product stage, a
cancellation stage and a slicer, taking three edges for each layer after
layer 4. Layer 4 is decided at E13 by a slicer of its own on lane A. Layers 3,
2 and 1 share the loop's slicer, and the six products b(i,j) s(j) are issued
on one complex multiplier in six of the eight cycles of a vector. A decision
is an odd integer of at most 6 bits, so each feedback product is short.

The table below gives, for one vector, the edges at which each resource of the
loop is loaded and the last edge that reads it. A vector accepted d cycles
later uses the same resources d edges later, so with d of 8 or more none is
loaded for the next vector before this vector's last read of it. Vectors may
therefore be accepted at any spacing from 8 cycles up.

==================================  ====================  =========
Resource                            Loaded at             Last read
==================================  ====================  =========
Layer 4 slicer, holding register    E13                   E16
Term and symbol registers           E13, E15 to E19       E20
Feedback products                   E14, E16 to E20       E21
Cancellation register               E15, E17 to E21       E22
Loop slicer, decision registers     E16, E19, E22         E23
Copied terms and valid bit          E11                   E19
==================================  ====================  =========

A vector whose valid bit was clear
still passes through the pipeline, and the decision registers give the drop
marker for it and raise ``dropped_vector``. A core reset clears the sequencing,
so vectors in flight give no ``det_valid``.

Only the west input register, ``rx_ready`` and its counter, the read request,
the detector's copy of the strobe, ``det_valid`` and ``dropped_vector`` are on
the always-on clock. The equalizer's wake covers edges 2 to 17 of each vector
and the detector's the strobe to edge 22, so the receive gate stops 2 cycles
after the last ``det_valid``.

4.4 Word lengths
----------------

The external formats of the interface specification, section 3, are fixed. The
internal widths of the receive path were chosen by the fixed-point method of
the reference dissertation, section 2.4.1, with ``model/wordlength_receive.py``
(36 s). Bit error rate is measured against SNR for 1024-QAM over 5,000 4x4
channels with CN(0,1) taps and 50 vectors each, so each point has 10^7 bits.
The GMD is computed in floating point and P, W and b are quantized to their
store formats. SNR is the symbol energy (682 for the odd-integer points) over
the noise variance at each receive antenna. Every candidate sees the same
channels, symbols and noise, and changes one width from a baseline that keeps
13 fraction bits in the lanes, S13.10 layer values and 10 fraction bits in the
cancellation. Channels with r below 2^-4 are skipped.

The bit error rates of the main candidates are given below.

============================  =======  =======  =======  =======
Candidate                     33 dB    36 dB    39 dB    42 dB
============================  =======  =======  =======  =======
Floating point                3.87e-3  4.27e-4  1.94e-5  2.1e-6
Store formats only            4.17e-3  4.78e-4  2.59e-5  2.1e-6
Lane 8 fraction bits          4.17e-3  4.75e-4  2.60e-5  2.1e-6
Lane 6 fraction bits          4.18e-3  4.80e-4  2.60e-5  2.1e-6
Layer value 6 fraction bits   4.17e-3  4.80e-4  2.62e-5  2.1e-6
Layer value 4 fraction bits   4.20e-3  4.87e-4  2.65e-5  2.1e-6
Layer value 8 integer bits    4.17e-3  4.78e-4  2.59e-5  2.1e-6
Layer value 7 integer bits    4.62e-3  9.91e-4  5.68e-4  5.46e-4
Cancellation 7 fraction bits  4.18e-3  4.79e-4  2.60e-5  2.2e-6
Chosen set                    4.18e-3  4.76e-4  2.59e-5  2.1e-6
============================  =======  =======  =======  =======

The store formats cost about 12% more errors than floating point at 36 dB
(about 0.1 dB), and that loss comes from W, b, P and y. The internal widths
make no difference the run can resolve down to 6 fraction bits in the lanes and
layer values and 7 in the cancellation. The layer value needs 8 integer bits,
because at 42 dB about 10^-6 of layer values exceed 2^8 (none exceed 2^9) and 7
integer bits give an error floor near 5 x 10^-4. One bit of margin is kept on
each width. The chosen formats are listed below, and ``model/receive.py``
implements them bit for bit.

============================  ===============  ====================================================
Quantity                      Format           Rule
============================  ===============  ====================================================
Complex product in the lanes  S14.8, 23 bits   Exact product, floored to 8 fraction bits
Lane accumulator              S16.8, 25 bits   Starts at 3 LSB (2 for the mean loss of four floors,
                                               1 for rounding)
Layer value z                 S9.7, 17 bits    Accumulator shifted right by 1, saturated
Feedback product b s          S10.10, 21 bits  Exact
Cancellation                  S13.10, 24 bits  Exact, z enters as z + 2^-8
Pre-slice value               S6.7, 14 bits    Cancellation shifted right by 3, rounded half up,
                                               saturated to +-8191
Decision                      odd integer      2 floor(v / 2) + 1, clamped to +-31, sliced from the
                                               unsaturated value
============================  ===============  ====================================================

The cancellation cannot overflow, because every layer value is below 2^9 in
magnitude and the three products of a row add to less than 5,952.

5 Memories
==========

5.1 Macros
----------

Every store is built from the kit's single-port macros, whose figures are given
below. Their timing comes from a typical view only, so every timing figure that
rests on a macro is an estimate, and a 10% derate is applied to the macro
instances.

===============  ============  =====  ===========
Macro            Size (um)     Count  Signal pins
===============  ============  =====  ===========
fakeram_256x128  16.72 x 84.0  10     138
fakeram_256x64   16.72 x 42.0  2      74
===============  ============  =====  ===========

The signal pins are on the left edge on M4, with the read data in the lower
half and the clock, address and enables at the top. Clock to output is 218 ps,
and setup and hold are 50 ps on every input. The read data (``rd_out``) is
valid only in the cycle after a read with ``ce_in`` high, and goes unknown when
``ce_in`` is low, so it is always registered in that cycle. A read with
``we_in`` high is undefined and is not issued. The kit's simulation model ORs
write data into the word. The project's own simulations use a corrected model
(``tb/models``), and sign-off corrects the kit model itself.

5.2 Stores
----------

One word holds one block, and all macros of a store share address and enables.
The element layouts are in the interface specification, section 6.1. The split
of each word over the macros is given below.

=============  ===========================  ====  =============================  ======  =============
Store          Macros                       Word  Bits in each macro             Writer  Reader
=============  ===========================  ====  =============================  ======  =============
Channel        cs0 to cs2 (256x128)         384   [127:0], [255:128], [383:256]  Intake  Engine
Precoder       ps0 to ps2 (256x128)         384   [127:0], [255:128], [383:256]  Engine  Feedback port
Equalizer      eq0 to eq2 (256x128)         448   [127:0], [255:128], [383:256]  Engine  Equalizer
               eq3 (256x64)                       [447:384]
Feedback term  fb0 (256x128), fb1 (256x64)  192   [127:0], [191:128]             Engine  Detector
=============  ===========================  ====  =============================  ======  =============

5.3 Bitmaps
-----------

The three 256-bit bitmaps are flops beside their owners. Dirty is in the engine
selector, valid in the store port and pending in the feedback port. Their rules
are in the interface specification, section 6.2. The register file reads valid
and pending through 32-bit windows (``valid_window_sel``,
``pending_window_sel``), which are combinational multiplexers.

6 Decomposition engine
======================

6.1 Contexts
------------

The engine holds ``NUM_ROTATORS`` block contexts. Each context has its own
matrix registers (B or R, 16 V and 16 G, 48 complex values), a two-lane CORDIC
Givens rotator, a multiply-accumulate unit and a microprogram counter. The
microcode table (216 words), the scalar unit (square roots and reciprocals) and
the block selector with the dirty bitmap are shared. Each context fetches its
next microinstruction in its own slot (the cycle number modulo
``NUM_ROTATORS``) and issues to the scalar unit in the same slot, so the
program and its cycle count are the same at one, two and three rotators and do
not depend on the data.

A finished context streams its results to the store port over the element bus
in 38 consecutive cycles (16 elements of P, 16 of W, then the 6 feedback terms)
and then raises its commit request. Only one context uses the bus at a time,
and the lowest-numbered finished context goes first. A degenerate block sends
no elements.

6.2 Algorithm
-------------

A context reads the 384-bit estimate and runs the microprogram on it:

1. One-sided Jacobi sweeps on B = H accumulate V. For each column pair (p, q)
   the multiply-accumulate unit forms X = abs(b_p)^2 - abs(b_q)^2 and
   c = b_p^H b_q. CORDIC vectoring gives the phase of c and the half angle,
   column q is turned by the phase of c, and the pair is rotated so that the
   larger norm goes to p. The columns therefore end sorted. Each sweep is three
   rounds, (0,1)(2,3), (0,2)(1,3) and (0,3)(1,2), with the two disjoint pairs
   of a round on the two rotator lanes. Five sweeps are run.
2. A Givens QR of B, rotating the rows of G (which starts as the identity)
   with it, gives R0, nearly diagonal with the singular values on its
   diagonal. The geometric mean is r = sqrt(sqrt(s0 s1) sqrt(s2 s3)).
3. Three GMD steps (the algorithm of Jiang, Hager and Li) work on the pairs
   (0,3), (1,3) and (2,3). Each step takes its angle from the pair
   (sqrt(abs(r^2 - d2^2)), sqrt(abs(d1^2 - r^2))), rotates two columns of R
   and V, and restores the triangle by a Givens row rotation of R and G. Between the
   first and second step a conditional swap of positions 1 and 2 is a column
   rotation of about 0 or 90 degrees, chosen by abs(R(3,3)) >= r, so the pair
   order is fixed and only an angle depends on the data.
4. A final Givens QR removes the residues below the diagonal and makes row 3
   real.
5. The outputs are P = V, W(i,:) = G(i,:) / R(i,i) and
   b(i,j) = R(i,j) / R(i,i). Every diagonal element equals r in exact
   arithmetic, and dividing each row by its own diagonal keeps W H P
   unit-diagonal where the GMD steps are not exact. Results are rounded half
   up, b saturates symmetrically to +-32767, and P and W never saturate.

``model/engine.py`` mirrors the microprogram operation by operation and is the
bit-exact reference. It also writes the microcode table
(``rtl/msp_engine_microcode.sv``). Its self-check (``python3 model/engine.py
--check``, 2,000 Rayleigh channels) gives the structural errors below, and it
fails when a figure exceeds its limit.

=================================================  =======  =======  =====
Figure                                             Max      99%      Limit
=================================================  =======  =======  =====
Below the diagonal of Q^H H P / r (internal G, V)  0.00292  0.00169  2^-8
R(i,i) / r - 1                                     0.0349   0.0067   0.05
Below the diagonal of W H P (output codes)         0.00656  0.00520  0.01
Diagonal of W H P - 1                              0.00604  0.00484  0.01
W H P - b above the diagonal                       0.00771  0.00528  0.01
=================================================  =======  =======  =====

A floating-point GMD with only the output formats quantized gives at most
0.0052 below the diagonal, so most of the residue comes from the output
formats.

6.3 Word lengths
----------------

The internal word lengths were chosen by the method of section 4.4 with
``model/wordlength_engine.py`` (about 2.5 minutes). It runs 3,000 Rayleigh
channels, quantized to S2.9 and also used as the channel the vectors cross,
with 200 1024-QAM vectors each. Every candidate sees the same channels and
noise, and the external formats stay fixed. SNR is the received power at each
antenna over the noise power there. The bit error rates of the candidates are
given below, where a candidate is named by its matrix fraction bits, guard
bits, micro-rotations and sweeps.

==========================================  ========  ========  ========  ========  ========
Candidate                                   36 dB     38 dB     40 dB     42 dB     44 dB
==========================================  ========  ========  ========  ========  ========
Floating point, output formats unquantized  1.912e-2  7.094e-3  1.999e-3  4.366e-4  8.546e-5
Floating point                              1.968e-2  7.412e-3  2.140e-3  4.772e-4  9.400e-5
10, 2, 12, 5 sweeps                         2.848e-2  1.538e-2  8.108e-3  4.484e-3  2.701e-3
12, 2, 14, 5 sweeps                         2.015e-2  7.774e-3  2.279e-3  5.585e-4  1.202e-4
12, 3, 14, 5 sweeps                         1.980e-2  7.473e-3  2.193e-3  4.913e-4  9.346e-5
12, 4, 12, 5 sweeps                         1.978e-2  7.546e-3  2.156e-3  4.993e-4  9.029e-5
12, 4, 14, 4 sweeps                         1.994e-2  7.523e-3  2.152e-3  4.872e-4  9.725e-5
12, 4, 14, 5 sweeps (chosen)                1.982e-2  7.528e-3  2.163e-3  5.002e-4  9.192e-5
12, 4, 14, 6 sweeps                         1.981e-2  7.529e-3  2.168e-3  4.922e-4  8.996e-5
14, 4, 16, 5 sweeps                         1.981e-2  7.527e-3  2.161e-3  4.861e-4  9.471e-5
==========================================  ========  ========  ========  ========  ========

The chosen formats are listed below.

===============================  ======================================================================
Quantity                         Format
===============================  ======================================================================
Matrix registers (B or R, V, G)  S5.12 I and Q, 18 bits each, with V and G held at 16 times their value
                                 so that they keep 16 fraction bits
CORDIC lanes                     S6.16, 23 bits (4 guard bits), 14 micro-rotations after a quadrant
                                 turn
CORDIC gain correction           2^-1 + 2^-3 - 2^-6 - 2^-9 - 2^-12 + 2^-14 + 2^-16
Angles                           Direction bits only (2 quadrant and 14 micro-rotation bits),
                                 4 angle registers a context
Scalar registers                 S6.16, 15 a context
Scalar unit                      U6.16 in and out (22 bits): sqrt(a b), sqrt(abs(a^2 - b^2)), 2^32 / a
Multiply-accumulate              18 x 21 multipliers, 40-bit accumulators, normalized below 2^18
Jacobi sweeps                    5
===============================  ======================================================================

Ten fraction bits in the matrix registers leave an error floor (2 x 10^-3 at
44 dB). Two guard bits lose about 20 to 30% in bit error rate at 42 to 44 dB,
and from three guard bits up the curves lie within the Monte Carlo noise of
floating point. Four guard bits are kept because they halve the spread of
R(i,i) / r (1.2% against 2.7%). Three sweeps do not converge (5% residue), four
already match six in bit error rate and in the structural figures, and five are
run for one sweep of margin.

6.4 Schedule and cycle count
----------------------------

The microprogram runs one microinstruction a beat of 4 cycles. A vector
operation handles a column pair of 4 rows, a row pair of 4 columns or a phase
turn of one column of R and V, two elements a cycle. The latencies that set the
schedule are 21 cycles through the rotator (operand select, operand register,
quadrant, 14 micro-rotations, 2 of gain correction and the write), 14 cycles
through the multiply-accumulate unit and 29 cycles through the scalar unit,
which is pipelined and takes one issue a cycle. The operand and write
registers and the extra multiplier stages were added after the first
placement, where the unregistered paths missed by up to 441 ps. A rotation
issued one cycle after the vectoring that sets its angle already uses the new
angle, so rotations chain behind vectorings without waiting.

A Jacobi round handles both disjoint pairs: the multiply-accumulate pairs, the
vectoring of c on both lanes, the phase turns of both q columns, the vectoring
for rho and for the half angles, and the rotations of R and V, with waits for
latency between them. Five sweeps of three rounds are followed by the QR, the
geometric mean, the three GMD steps with the swap step, the final QR and the
reciprocals. The schedule is bound by latency, and the rotator is busy in 741
of the 3,044 program cycles.

The cycle counts are given below, from ``cycle_counts()`` in the model and from
the engine unit bench. The block count adds the load, the bus pick, the 38
result beats and the result pipeline (48 cycles) and the store port's read and
commit latencies of 3 cycles each. The sustained count adds the 4 cycles from a
commit done to the next read request.

======================================================  =========================
Count                                                   Cycles
======================================================  =========================
Program (761 beats)                                     3,044
Block, channel read grant to commit done                3,098 (limit 4,000)
Degenerate block                                        3,052
Sustained cycles a block x ``NUM_ROTATORS``, model      3,102 (limit 8,000)
Sustained x ``NUM_ROTATORS``, unit bench (N = 1, 2, 3)  3,105, 3,116, 3,336
Longest block under load (N = 2, 3)                     3,141, 3,182
Table refresh of 256 blocks (N = 1, 2, 3)               0.75 ms, 0.38 ms, 0.25 ms
======================================================  =========================

A block takes longer than 3,098 cycles only when a receive read delays its
commit by a cycle or when it waits for the result bus while another context
streams, which is what the longest figures show.

6.5 Block selection
-------------------

A free context takes the first dirty block after the block last taken by any
context, wrapping from 255 to 0, and skips a block that another context holds.
Every dirty block is therefore taken within one pass of the table, whatever the
estimate rate. The search looks at 16 groups of 16 blocks and takes two cycles,
and a new read request follows a commit done by 4 cycles when dirty blocks are
waiting. The dirty bitmap is on the always-on clock, because ``cs_write_event``
arrives while the engine clock may be stopped. A write sets dirty, a read grant
clears it, and a set wins.

6.6 Degenerate blocks
---------------------

A block is degenerate when the smallest abs(R(i,i)) of its computed R is below
2^-4 + 2^-10 (code 4160 in S6.16). This is the rule r < 2^-4 with a margin of
1.6%. Every element of G has a magnitude of at most 1, so the rule keeps every
W code at 8,066 plus rounding, within S4.9 (8,191) without saturation. A
degenerate block writes none of its three words. Its valid bit is cleared in
the cycle its equalizer write would have used, it is not marked pending, and
the register file counts it.

7 Store access and commits
==========================

7.1 Arbitration
---------------

All four stores sit in ``msp_store_port``, one arbiter for each. Every macro
input is driven from a flop, so the macro pins see flop outputs only. The
outcome of each collision is given in the interface specification, section 6.3.
The receive read has the highest priority on the equalizer and feedback-term
stores, the intake write on the channel store and the engine write on the
precoder store. Every loser waits at most one cycle. Every read has the same
fixed latency, so a grant in cycle g gives its data in cycle g + 3.

7.2 Unit interfaces
-------------------

The units are connected by the signal groups below. A pulse is high for one
``clk`` cycle.

============================  =====================  ================================================================
Group                         Direction              Rule
============================  =====================  ================================================================
``cs_wr_*``                   intake to store        Channel write, granted in the same cycle
``cs_write_*``                store to engine        Pulse in the cycle the write reaches the macros, sets dirty
``eng_cs_rd_*``               engine and store       Request held until ``eng_cs_rd_grant``, data valid for one cycle
                                                     3 cycles after the grant
``eng_res_*``                 engine to store        Element bus, 38 consecutive elements of one context, loads the
                                                     staging registers
``eng_commit_*``              engine and store       Request held until ``eng_commit_done``
``ps_write_*``                store to feedback      Pulse at each precoder write, sets pending
``pf_rd_*``                   feedback and store     Like the engine read, pending cleared at ``pf_rd_grant``
``rx_rd_*``                   equalizer to store     Pulse in the cycle after acceptance
``rx_cap_*``, ``*_cap_data``  store to receive       Capture registers and the valid bit of the vector's block
``eqd_*``                     equalizer to detector  Layer values and the vector's copied terms
``eng_*_event``, counters     units to registers     Pulses counted by the register file
``cfg_*``                     registers to units     Engine and feedback enables, reset to 1
``wake``                      each unit to top       Any reason to run
============================  =====================  ================================================================

The feedback port ends in a port register and a skid register on the
always-on clock. ``pf_ready`` reaches only these two registers, and the beat
source behind them advances while the skid register is empty, so the port's
500 ps input budget meets no wide enable. In run r05 the ready had driven the
beat count and an inferred clock gate directly and missed the period by 357 ps.
A block leaves the port as the interface specification's section 7 describes,
and the port picks no new block until the last beat of the current one has been
taken.

7.3 Base revision commit
------------------------

The store port loads all three words into staging registers from the element
bus before the commit, and the staging registers drive the macro write-data
pins directly. The commit then runs as below, counting from the cycle a in
which ``eng_commit_req`` rises.

===============  ========================================================================
Cycle            Action
===============  ========================================================================
a                Precoder word to the macro pins, none when degenerate
a + 1            Equalizer word, or the valid clear when degenerate, one cycle later when
                 ``rx_rd_req`` is high
Next free cycle  Feedback-term word and valid set
a + 3            ``eng_commit_done``, a + 4 when a receive read was in the way
===============  ========================================================================

A degenerate commit ends at a + 2, or a + 3 with a receive read in the way.
Receive reads are at least 8 cycles apart, so the equalizer and feedback-term
writes are at most two cycles apart and at most one vector an update can see a
mixed set. The engine drops ``eng_commit_req`` at the edge where it sees
``eng_commit_done``, because the store port would start a new commit on a
request that is still high.

7.4 Late change
---------------

The late change stages the words and writes the precoder word as the base
revision does, and then writes the equalizer word, the feedback-term word and
the valid bit in one cycle. The commit runs as below, counting from the cycle a
in which ``eng_commit_req`` rises.

===============  ========================================================================
Cycle            Action
===============  ========================================================================
a                Precoder word to the macro pins, none when degenerate
a + 1            Equalizer and feedback-term words to the macro pins together, with the
                 valid set, or the valid clear when degenerate. One cycle later when
                 ``rx_rd_req`` is high
a + 3            ``eng_commit_done``, a + 4 when a receive read was in the way
===============  ========================================================================

A degenerate commit ends at a + 2, or a + 3 with a receive read in the way, as
in the base revision. Cycle a + 2 of a good commit has no store access, so a
commit takes as many cycles as in the base revision and the block cycle counts
of section 6.4 hold for both.

When ``rx_rd_req`` is high in cycle a + 1, the receive read takes both stores
in that cycle and returns the old words of both with the old valid bit. The
store port holds the pair back and sends it whole to the macro pins in cycle
a + 2, which no receive read can meet because reads are at least 8 cycles
apart. The engine keeps ``eng_commit_req`` high and sees ``eng_commit_done``
one cycle later, at a + 4. This is the engine's stall. The read is not delayed,
and neither word is dropped or written apart from the other.

A receive read whose ``rx_rd_req`` is high in cycle r therefore sees the words
and the valid bit of every commit whose pair went to the macro pins in cycle
r - 1 or earlier, and of none whose pair went in cycle r + 1 or later. No
vector sees a mixed set. CONFIG[4] reads 1 in the late change. The change must
stay within about 40 gates and two flops on the macro enable paths, and the
commit sequencing is kept in one small block of the store port so that it
touches nothing else.

The late change is made as an ECO on the frozen database. The macros, power
grid and clock tree stay as they are, any new flop joins an existing clock
leaf and scan chain, and at most 300 standard cells may be added or moved.
Space is kept for it beside the store ports. Both revisions ship, and CONFIG[4]
tells them apart.

8 Clocks, resets and modes
==========================

8.1 Clocks and modes
--------------------

The clocks and modes are fixed as follows. The constraints use the clock names
``clk`` and ``apb_pclk`` in both modes.

============  =====  ==============================  =======================================
Name          Kind   Value                           Notes
============  =====  ==============================  =======================================
``clk``       clock  943 ps in func, 10 ns in shift  Core domain and every store
``apb_pclk``  clock  10 ns                           APB slave only, asynchronous to ``clk``
``func``      mode   ``scan_en`` = 0                 Normal operation
``shift``     mode   ``scan_en`` = 1                 Both clocks at 10 ns
============  =====  ==============================  =======================================

8.2 Resets
----------

Each clock domain has its own ``msp_reset_sync``, which samples the
asynchronous reset through two flops and asserts and releases an active-high
synchronous reset on its own clock. Every flop has a synchronous reset or none,
because no ASAP7 scan flop has an asynchronous reset, and datapath registers
carry none. The synchronizer stretches its output to at least four cycles after
the input is sampled high again. ``rst_n`` must be low for at least two ``clk``
cycles to be sampled at all.

The stretch matters because a unit clock gate opens only on the edge after its
enable flop sees the reset. Without it, a one-cycle reset could pass while a
unit's clock was stopped, and that unit would keep a block in a context or a
stale bit in a bitmap. While the core reset is asserted, ``rx_ready``,
``ce_ready``, ``pf_valid`` and ``det_valid`` are masked by it directly, so no
port takes or gives a transfer while the logic behind it is in reset.

A core reset alone clears the core flops that have a reset, the bitmaps,
counters and contexts, and cuts the feedback block in flight. The stores keep
their contents, but nothing is valid. The APB side goes on. An APB reset alone
clears the APB slave and its half of the handshake, and the core goes on with
its registers unchanged. The exact outcomes at the ports are in the interface
specification, section 9.

8.3 APB crossing
----------------

The APB slave crosses into the core by a four-phase handshake. The APB side
holds address, data and direction stable and raises ``req``, which the core
synchronizes with ``msp_sync``. The core answers every request it sees high
with ``ack`` (access done) or ``nack`` (refused, because the request was
already high when the core left reset). ``ack`` and ``nack`` are separate
signals, each synchronized into the APB domain, so a refusal cannot be read as
half of an acknowledge. The APB side ends the transfer on either, drops
``req``, and raises a new request only when both are low again. It also watches
the synchronized core reset, ends any transfer with PSLVERR when it sees it,
and refuses every transfer while it is high.

Read data waits in a core-side hold register that has no reset and is loaded
only for accepted reads. It is stable from the ``ack`` until the next accepted
read, so the APB side reads it as a quasi-static bus, and a core reset after
the access cannot clear it before the APB side has taken it.

The signals that cross between the domains are listed below. Each crossing is
bounded by a maximum delay of one core period, with a written reason in the
constraints.

==============================  ==============  =================================
Signal                          Direction       Crossing
==============================  ==============  =================================
``req``                         APB to core     Two-flop synchronizer
Address, write data, direction  APB to core     Held stable while ``req`` is high
``ack``, ``nack``               core to APB     Two-flop synchronizer each
Synchronized core reset         core to APB     Two-flop synchronizer
Read data hold register         core to APB     Held stable from ``ack`` on
``rst_n``, ``apb_presetn``      port to domain  Reset synchronizers
==============================  ==============  =================================

8.4 Clock gating
----------------

Every unit except the register file and the store ports has a unit clock gate
(``msp_clock_gate``, a wrapper of ``ICGx1_ASAP7_75t_R`` with its test enable on
``scan_en``). The gates are ``u_intake_gate``, ``u_engine_gate``,
``u_receive_gate`` (equalizer and detector) and ``u_feedback_gate``. Each
gate's enable is a flop in ``msp_top`` on the always-on clock, loaded with the
unit's ``wake`` or the core reset, so the gates are held open during reset. A
unit's first gated edge is therefore two edges after the event that raised its
wake, and whatever reaches a unit before then is held in registers on the
always-on clock.

The port input registers, the ready and valid flops, the dirty bitmap and every
synchronizer are on the always-on leaf, so that no transfer is lost while a
unit wakes. The store ports and their macro wrappers take the always-on clock.
Register-level gates come from synthesis. With no vectors and no estimates only
the clock root, the unit gates and the always-on control toggle, so that idle
power can stay under 15% of the sustained-load figure. The idle run of the
testbench gives the activity for that figure.

9 Floorplan
===========

9.1 Sizes
---------

The outline is derived from the cell estimate as follows. A quarter of the
cells are scan flops (``SDFHx1``, 1.35 x 0.27 um) and the rest average about
0.12 um2.

=================  =====================================  ==========
Item               Derivation                             Area (um2)
=================  =====================================  ==========
Scan flops         12,900 x 0.36                          4,640
Other cells        38,600 x 0.12                          4,630
Tap and end cells  25 um spacing over about 740 rows      300
Standard cells                                            9,600
Macros             10 x 16.72 x 84.0 + 2 x 16.72 x 42.0   15,450
Core at 53%        (9,600 + 15,450) / 0.53                47,300
Outline at 1.2:1   238 x 198 um, rounded to 240 x 200 um  48,000
=================  =====================================  ==========

The rounded outline starts at 52% utilization. It was re-derived from the area
of each synthesis and is now fixed, as given below.

The counts of section 3 are larger than the estimate, and the same derivation
gives the outlines below. The cell areas include about 300 um2 of tap and end
cells.

========  ==============  =======  ===============  =================  =====================
Rotators  Source          Cells    Cell area (um2)  Core at 53% (um2)  Outline at 1.2:1 (um)
========  ==============  =======  ===============  =================  =====================
1         Full synthesis  128,465  16,540           60,400             269.2 x 224.4
2         Full synthesis  157,844  19,700           66,300             282 x 235
========  ==============  =======  ===============  =================  =====================

The outline is fixed at RTL freeze, from the frozen netlist of run r09 at one
rotator. Its cell area counts 15,198 um2 from synthesis, 1,100 um2 that the scan
flops add and 310 um2 of taps and end cells, beside 15,449 um2 of macros.

=====================  ===========================================  ==================
Item                   Derivation                                   Value
=====================  ===========================================  ==================
Content                15,198 + 1,100 + 310 + 15,449                32,057 um2
Core at 53%            32,057 / 0.53                                60,485 um2
Core at 1.2:1          sqrt(60,485 / 1.2) = 224.5 um high           269.46 x 224.64 um
Die                    core plus 2.16 um on every side              273.78 x 228.96 um
=====================  ===========================================  ==================

The core width is a whole number of sites (4,990 x 0.054 um) and the height a
whole number of rows (832 x 0.27 um). The core starts at 53.0% utilization, and
``flow/floorplan.py`` holds these figures and prints the derivation beside
them at every run.

The macro rows keep their form at either size. The taller outline widens the
middle band to about 42 um or 67 um, and the wider one widens the two logic
corners.

9.2 Macro rows and channels
---------------------------

The macros are placed as facing pairs with a 20 um pin channel between them. A
channel serves the 276 signal pins of its pair and holds their capture or
address registers and the clock and hold buffers. A pair is 16.72 + 20 + 16.72
= 53.4 um wide. All twelve macros in one row would take about 304 um, more than
the 240 um outline, so they form two rows of 84 um height. The two rows take
168 um of the 200 um height and leave a middle band of about 32 um. They are
staggered, so that each leaves a corner free for logic and pins.

==========  =============================================================  ==========
Row         Contents, west to east                                         Width (um)
==========  =============================================================  ==========
South-west  EQ0 and EQ1, EQ2 and FB0 as facing pairs, then EQ3 stacked on  about 145
            FB1 (one M4 pitch, 48 nm, apart) with its own channel, flush
            with the south and west edges
North-east  CS0 and CS1, CS2 and PS0, PS1 and PS2 as facing pairs, flush   about 165
            with the north and east edges
==========  =============================================================  ==========

Every macro is placed MX or R180, with its pins on the channel side. In the
south row this puts the read data at the channel mouth, where the capture
registers sit, and the clock, address and enable pins at the channel foot,
where a clock buffer and the address registers are placed. In the north row it
puts the clock and address pins at the mouth. An R0 or MY macro in the north
row would put its clock pin at the closed end of the channel, 84 um from the
mouth, which gives about 130 ps of slew against the 60 ps limit. The channels
hold only capture and address registers, clock buffers and hold buffers.

EQ3 stands one M4 pitch (48 nm) above FB1. Abutted, FB1's first read-data pin,
48 nm below its flipped top edge, faced EQ3's M4 obstruction, which covers the
whole macro and so counts as wide metal, at 48 nm against the 72 nm that the
M4 spacing table asks: the router's one marker in runs r14, r21, r23 and r25.
With the gap the pin lies 96 nm from EQ3, and run r28 routed the block with no
marker.

9.3 Regions
-----------

The logic is placed by unit in the regions below, which follow the data flow
from the ports to the stores.

=================  ==============  ================================================================
Region             Size (um)       Contents
=================  ==============  ================================================================
North-west corner  about 75 x 116  Intake beside CS0, under the north pins
Middle band        240 x 32        West input registers, equalizer lanes over the equalizer
                                   channels, detector over the feedback-term channels, engine links
South-east corner  about 95 x 116  Engine, feedback port, APB slave, decision registers by the east
                                   pins, space for the late change beside the store ports
=================  ==============  ================================================================

About 22,000 um2 remains outside the macros and channels for 9,600 um2 of
cells, so the logic regions start near 44% utilization.

9.4 Pins
--------

Each interface is placed on the edge its data comes from, on the span that its
macro row leaves free.

=====  ===============================  ====  ===================  ==========
Edge   Ports                            Pins  Free span (um)       Pitch (um)
=====  ===============================  ====  ===================  ==========
West   ``rx_*``                         122   116, above the row   0.95
North  ``ce_*``, ``clk``, ``rst_n``     110   75, west of the row  0.68
East   ``det_*``                        153   116, below the row   0.76
South  ``pf_*``, ``apb_*``, ``scan_*``  136   95, east of the row  0.70
=====  ===============================  ====  ===================  ==========

10 Clock tree
=============

The root of ``clk`` is at the centre of the core, in the middle band. The four
unit gates and their enable flops sit near the root, so that a stopped unit
stops its whole subtree. A gate's clock pin is near the root and sees the clock
earlier than the leaves, so its enable path loses the leaf insertion delay, and
the enable flop is placed beside the gate to keep the rest of that path short.
Register-level gates sit with their registers.

The macro clock pins are clocked about 60 ps ahead of the registers around
them. The 1,528 macro inputs (138 on each 256x128 and 74 on each 256x64 macro)
each need 50 ps of hold. With the macros early, the input registers launch
60 ps after the macro samples, which covers the hold without about 7,600 hold
buffers in the channel mouths. The read data also leaves 60 ps earlier, which
adds to the margin of the read path into the capture registers. The input paths
lose the same 60 ps of setup, which they can afford, because their registers
sit beside the macro pins.

Skew and insertion delay are measured by the project's own script after clock
tree synthesis, and the clock-pin slew of every macro must be at most 60 ps.

11 Power grid
=============

The standard-cell rails are on M1 and M2. Straps on M5 and M6 join them to
straps on M7, which land on a mesh of M8 and M9 that carries power only. Each
layer is joined only to the layers next to it, so no via stack lands on M6 or
M7 outside a strap of its own net. Each macro gets M5 straps over its M4
supply pins, tied to the M6 straps that cross it. The block is fed at bump
sites on a 50 um pitch for each rail, landing on the M9 straps, which gives
27 sites a rail over the 273.78 x 228.96 um die.

The static IR drop must be at most 3% on each rail, counting 2.0 mW for each
SRAM macro (24 mW for the twelve). The block is flat, so the whole 3% is its
own.

11.1 Current density
--------------------

The grid is sized for the workload's power at TT, 95.44 mW from 0.7 V. The
drop check adds the 2.0 mW to each macro's typical-view power of 2.98 mW, so
each macro draws 4.98 mW. The current density of each region, taken from the
cells of the first routed layout (run r14) where they are placed, is given
below.

==================  ==========  ==========  ===============================
Region              Area (um2)  Power (mW)  Current density (A/mm2)
==================  ==========  ==========  ===============================
Logic regions       35,000      33.8        1.4 mean, 3.8 in the densest
                                            10 x 10 um
Channels            10,080      1.8         0.26
256x128 macro       1,404       4.98        5.1
256x64 macro        702         4.98        10.1
Die                 62,685      95.4        2.2
==================  ==========  ==========  ===============================

The logic regions are the two corners and the middle band of section 9.3,
which hold the engine and every other unit.

11.2 Drop budget
----------------

The 21 mV that 3% of 0.7 V allows on each rail is shared among the layers as
given below. Each estimate is the drop at the densest load that the layer
serves, 3.8 A/mm2 of logic or 10.1 A/mm2 over a 256x64 macro, with the sheet
resistances and via resistances of the drop check (M5 0.463, M6 0.38, M7 to
M9 0.401 ohm/sq, V5 11.8, V6 and V7 8.2, V8 6.3 ohm a cut).

==================  =========================================  ========  =======  ======
Part                Design                                     Estimate  Budget   Budget
                                                               (mV)      (mV)     (%)
==================  =========================================  ========  =======  ======
M1 and M2 rails     18 nm, fed at every M5 strap, 10.8 um      0.8       1.4      0.2
M2 to M5 stacks     one a rail at each M5 strap, about 20 ohm  0.5       0.7      0.1
M5 and M6 straps    0.12 and 0.288 um, 10.8 um pitch, two V5   6.6       7.0      1.0
                    cuts at each crossing
M7 straps           0.544 um, 10.8 um pitch, V6 and V7 arrays  1.6       2.1      0.3
                    at a 78 nm cut pitch
M8 and M9 mesh      1.6 um, M8 at 12.5 um and M9 at 25 um      8.0       8.4      1.2
Source sites        three points under each 16 um pad          1.3       1.4      0.2
Total                                                          18.8      21.0     3.0
==================  =========================================  ========  =======  ======

The mesh is estimated on a 1 um grid as a sheet of 2.6 ohm/sq across (M8 and
M6) and 3.2 ohm/sq upright (M9, M7 and M5), fed at the bump points, with the
current map of the first routed layout. Its worst point lies over the 256x64
macro at the south edge. A sheet of the first layout's mesh (6.3 ohm/sq each
way) with its sites reads 4.6%, where the drop check measured 6.18%, so the
sheet alone reads low and the lower layers are budgeted on top of it.

The M5 and M6 straps keep the pitch of the first layout. Doubling the M5
pitch would raise the rails, the M5 straps and the V5 cuts from 6 to about
13 mV, so the lower grid is not thinned. The M7 straps take about 10% of the
M7 tracks, which the first layout's router left almost unused (0.3% of the M7
capacity), and the denser M8 takes no signal track.

11.3 Bump sites
---------------

Each rail has a bump column on every second M9 strap of its net, 50 um apart,
with bumps 50 um apart along a column. Alternate columns start half a pitch
higher, so every 44 um strip along an edge of the die holds bumps of both
rails, and a VDD bump is never closer than 28 um to a VSS bump. The sites of
each rail are given below, in die coordinates.

======  ====================  ====================  =========================
Rail    Columns, x (um)       Rows, y (um)          Sites
======  ====================  ====================  =========================
VDD     20.91 to 270.91       39.66 to 189.66 in    27 (81 feed points)
                              the first column,
                              14.66 to 214.66 in
                              the next
VSS     8.41 to 258.41        14.66 to 214.66 in    27 (81 feed points)
                              the first column,
                              39.66 to 189.66 in
                              the next
======  ====================  ====================  =========================

The sites are written into the sign-off configuration by
``scripts/bump_sites.py`` from the M9 straps of the grid.

12 Scan
=======

Scan is full. The scan flops (``SDFH*``) have an inverted output only, so the
chains invert. Nine chains are stitched by location after global placement,
using the RTL's ``scan_in`` and ``scan_out`` ports, whose RTL driver the
stitching replaces.

======  ============  =================================  ===============================================
Chains  Clock         Ports                              Contents
======  ============  =================================  ===============================================
0 to 7  ``clk``       ``scan_in[k]`` to ``scan_out[k]``  Core flops, about 2,400 a chain at two rotators
8       ``apb_pclk``  ``scan_in[8]`` to ``scan_out[8]``  APB-domain flops
======  ============  =================================  ===============================================

No chain ends on the first stage of a synchronizer, to keep an asynchronous
sample off the scan outputs. Every clock gate's test enable is ``scan_en``, so
every gate is open during shift.

13 Verification and sign-off
============================

13.1 Testbench
--------------

The self-checking testbench (``tb/msp_tb.sv``) is written from this document
and the interface specification, with the transaction model
``model/msp_model.py``, by someone other than the RTL's author. Its runs are
listed below.

===========================  =================================================================
Run                          Purpose
===========================  =================================================================
``+test=workload``           Sustained load, every decision and feedback beat checked, figures
``+test=idle``               No traffic after setup, quiet outputs, activity for idle power
``+test=reset_core``         Core reset alone in mid-traffic, access on every port after it
``+test=reset_apb``          APB reset alone during an access, core traffic goes on
``+test=r1_selection``       Estimates faster than the engine, one block rewritten constantly
``+test=r2_apb_reset``       Core reset pulses during APB reads and writes
``+test=r3_degenerate``      All-zero and rank-deficient estimates on valid blocks
``+test=r4_first_cycle``     Transfers in the first cycle after idle and after reset
``+test=r5_feedback_reset``  Core reset in the middle of a feedback block
``+test=r7_alternating``     Full rate on alternating blocks with different coefficients
``+test=r11_backpressure``   ``pf_ready`` held low while every block in a set is updated
``+test=r12_mixed_set``      Vectors during commits, mixed sets counted
===========================  =================================================================

Every run above starts the simulation with all registers and memory bits at
zero. Sign-off runs the workload once more from an all-ones start (Verilator's
``+verilator+rand+reset+1``), as an extra bench of its coverage and mutant
checks, because a data register without reset that never loads keeps its
power-up value and can be wrong only when that value is not zero. The
reciprocal's saturation stages in the scalar pipeline are an example. Held at
zero, they change only reciprocals of diagonal elements of 1,024 (2^-6) or
less, which belong to degenerate blocks (section 6.6) whose words are never
written. Held at one, they saturate every W and b word.

13.2 Figures
------------

The testbench prints each figure on a ``FIGURE`` line, which sign-off names
with the prefix ``bench_``. The sign-off limits hold the figures below, and the
results are those of the workload run on the RTL at one rotator, the count set
for the block.

===========================  ==================================================================  =======================  ================
Figure                       Definition                                                          Limit                    Result
===========================  ==================================================================  =======================  ================
``bench_cycles_per_vector``  Cycles between the first and last accepted vector over N - 1, with  8 or fewer               8.000
                             ``rx_valid`` held high for at least 1,000 vectors on valid blocks
``bench_latency_cycles``     Largest count of edges from acceptance to registered ``det_valid``  29 or fewer              22
``bench_decomp_cycles``      (LAST_COMMIT - FIRST_READ) / COMMITTED_BLOCKS over at least         Times rotators, 8,000    3,101.2
                             4 x ``NUM_ROTATORS`` dirty blocks                                   or fewer
``bench_rotators``           ``NUM_ROTATORS``, read from CONFIG over APB                                                  1
``bench_block_cycles``       BLOCK_CYCLES_MAX, the longest single block                          4,000 or fewer, held by  3,099
                                                                                                 the testbench
===========================  ==================================================================  =======================  ================

The mixed-set run saw one mixed vector in 8 updates. The testbench does not cover counter wrap at 2^32, and scan and
gate-level runs are left to their own scripts and to sign-off.

13.3 Sign-off
-------------

The sign-off configurations are ``signoff/msp.toml`` for the base revision and
``signoff/msp_eco.toml`` for the late change, both including the locked
``signoff/msp.limits.toml``. ``make signoff`` rebuilds both from a clean
checkout to GDS and runs the ``signoff`` command on each. CI runs the design
and testbench checks, the flow through global placement, the early sign-off
check on the placed database and ``scripts/check_floorplan.py``, which holds
the placed design to the floorplan and scan targets (utilization, keep-outs,
pin sides, macro orientation, chains and routing layers).

The project's own scripts cover what the ``signoff`` command does not measure:
a scan shift simulation through every chain, a four-state simulation in which
no control output is unknown after reset, utilization, SLVT share and idle
power. Idle power is standard-cell power at TT over the testbench's idle stretch
against its full-rate stretch, with activity from the testbench on the layout's
netlist, clock tree included. Skew and insertion delay at the port registers
are the ``signoff`` command's own figures, because its clock check measures
them.

The cell counts and floorplan sizes in this document are estimates until the
flow's own synthesis and layout replace them. The cycle counts, the latency and
the word lengths come from the models and unit benches named beside them.
Timing figures that rest on the macros stay estimates, because the macros have
a typical view only.

14 Integration notes
====================

After a refresh the receiver switches to the new equalizer and feedback terms
at the commit, while the transmitter keeps the old precoder until the feedback
reaches it. Vectors in between are equalized against the wrong precoder. The
block holds one set of words a block and has no switch-over signal, so the
modem must allow for this limitation. Inside the block the precoder follows the
commit closely, because the feedback port sends a block in about 20 cycles
while each context takes about 3,100 cycles a block. The window is therefore
set mainly by the feedback channel and the transmitter.

The east port has no ready. The logic that takes the decisions must accept a
set in any cycle, at most one every 8 cycles.

The feedback-channel framer must share ``rst_n`` with this block and drop a
partial block, because a core reset cuts the block in flight and the first beat
after reset is a header. A block cut short is sent again only after it is
decomposed again.

After a core reset no block is valid until its estimate has been sent again and
decomposed, and vectors meanwhile give the drop marker. The estimator should
therefore send the whole table after a core reset.

A degenerate block gives the drop marker for its vectors and sends no precoder,
so the transmitter keeps its last precoder for that block until a usable
estimate arrives.

The base revision lets at most one vector an update see a mixed set. The late
change removes it. The operator's acceptance test allows none, and until that
rule is confirmed both revisions are delivered. Software tells them apart by
CONFIG[4].
