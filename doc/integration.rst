=======================================
Sprayhead-MSP chip integration notes
=======================================

1 Design
========

Sprayhead-MSP (``msp_top``) is the 4x4 MIMO spatial processor of a microwave
backhaul modem. It is delivered as one flat hard block on ASAP7, with a core
clock of 943 ps, an APB3 register file on a 10 ns clock, 12 SRAM macros and
nine scan chains. Its behaviour at the ports and registers is defined in the
interface specification, and its construction in the specification. These
notes give what the chip needs to place, clock, reset, constrain, power and
test the block.

The main physical figures are given below.

==============  =================================================  ========================================
Item            Value                                              Source
==============  =================================================  ========================================
Die             273.78 x 228.96 um                                 The specification, section 9.1
Core            269.46 x 224.64 um, 57.2% utilization when routed  The specification, section 9.1, run r38
Signal routing  M2 to M7                                           Run r38
Supply layers   M8 and M9 carry power only                         The specification, section 11
Supply          0.7 V (TT), sign-off also at SS (0.63 V, 100 C)    The specification, sections 2 and 11.1
                and FF
Pins            By interface on the four edges (section 5)         The specification, section 9.4
==============  =================================================  ========================================

The netlist and the views of ``make handoff`` use standard cells of three
threshold flavours, LVT, RVT and SLVT, the last placed only by the setup
repair. The chip must link and time them with the kit's NLDM libraries of all
three (``asap7sc7p5t_*_{L,R,SL}VT_{SS,TT,FF}_nldm``) and with the libraries of
the two fakeram macros.

Both revisions pass the sign-off run. The RTL was changed after runs r33
and r34 (the detector's layer-4 slicer and the APB reset of the port flops).
Run r38 is the base revision's layout of the changed RTL and run r39 the late
change's, made on r38's layout; their status is given in section 10. Each
measured figure in these notes names the run it comes from.
The SRAM macros have a typical view only, so every figure that rests on them
(their power, the static drop and timing on paths to and from the macros) is
an estimate.

2 Revisions
===========

Two revisions are delivered, the base revision ``msp`` and the late change
``msp_eco``, because the operator's rule on mixed sets is not yet confirmed
(the specification, section 14). They differ only in how the store port
commits a decomposed block, as given below. Cycles count from cycle a, in
which the engine raises its commit request.

=======================  ====================================  ==============================================
Item                     Base revision (``msp``)               Late change (``msp_eco``)
=======================  ====================================  ==============================================
CONFIG[4]                Reads 0                               Reads 1
Commit of W and b        Equalizer word at a + 1, then the     Both words and the valid bit together at a + 1
                         feedback-term word with the valid     (same-cycle commit)
                         bit in the next cycle without a
                         receive read
Receive read at a + 1    The equalizer word waits one cycle    The read sees the old pair, the pair is
                                                               written at a + 2, and the engine waits one
                                                               cycle for the end of its commit (a + 4)
Mixed sets               At most one vector an update (one in  None
                         the 8 updates of the mixed-set run,
                         run r28)
Block cycle counts       The specification, section 6.4        The same
Layout                   Routed to GDS (run r38)               Routed to GDS from the base layout (run r39)
=======================  ====================================  ==============================================

The two revisions are identical at the ports, in the pins and their order, in
the outline, in the clocks and the clock tree, in the resets and in the supply
layers V7 to M9. The late change is an ECO on the routed base database that
may add or move at most 300 standard cells, and its sign-off configuration
holds the ports, pins, outline, clock tree and supply layers to the base
layout. The commit tables of both revisions are in the specification,
sections 7.3 and 7.4, and what a vector sees in each is in the interface
specification, section 6.5.

The late change exists as a patch of the store port's commit logic, with its
own testbench run. On the layout of run r38 its patch is 5 cells added and
12 removed, with no register added, beside the store port (run r39). Only
the changed nets are routed; every other wire stays as in the base layout.
Its sign-off holds ports, pins, pin order, outline, clock tree and the
supply layers to the base layout, and these all pass. Unless a figure names
run r39, the layout, timing and power figures in these notes are the base
revision's.

3 Clocks
========

The block has two clocks and two modes. The clocks are asynchronous to each
other, and every signal that crosses between them passes a synchronizer or is
held stable behind one inside the block, so the chip needs no phase or
frequency relation between them.

============  =======  ============================  ===========================================
Clock         Mode     Period                        Use
============  =======  ============================  ===========================================
``clk``       func     943 ps (1.06 GHz)             Core domain and every store
``clk``       shift    10 ns                         Scan shift of chains 0 to 7
``apb_pclk``  both     10 ns, asynchronous to clk    APB3 slave and scan chain 8
============  =======  ============================  ===========================================

The constraints apply an uncertainty of 30 ps for setup and 8 ps for hold to
both clocks, and derates of 5% on cells and wires and 10% on the macros. The
port budgets of section 5 count from the mean arrival of ``clk`` at the port
registers, so the insertion delay and the spread around it set the chip's
clock balance. The figures are given below.

====================================  ==========================  ========================================  =======
Figure                                Limit                       Measured                                  Source
====================================  ==========================  ========================================  =======
Mean insertion delay, port registers  None                        0.533 ns at SS (0.523 ns in run r33)      Run r38
Port-register arrival from the mean   47.2 ps (5% of the period)  25.0 / 22.0 / 21.2 ps, SS / TT / FF       Run r38
Clock-pin slew at TT                  60 ps                       43.7 ps                                   Run r38
====================================  ==========================  ========================================  =======

The insertion delay counts from the ``clk`` pin driven by the constraints'
``BUFx2`` driving cell, and the clock input itself takes 80 to 114 ps of it
(run r15). The tree's port passes hang each group of port registers on the
tree net that brings it to the mean, at the tree, on the global routes and on
the routed wires; in run r38 all 436 port registers of ``clk`` read within
the window at every corner, the worst ``u_feedback/pf_data[17]`` at SS.
The figures change with each layout, so the chip must balance to the
insertion delay of the final layout's views (``make handoff``).

4 Resets
========

4.1 Reset inputs
----------------

Each clock domain has its own asynchronous, active-low reset, sampled by a
two-flop synchronizer on its own clock. The synchronized reset is stretched,
so a pulse that is seen always gives the whole reset. The inputs are given
below, with edges counted from the first edge that samples the change.

===============  ============  ===============================  ======================  ======================
Input            Domain        Minimum low                      Reset asserted          Reset released
===============  ============  ===============================  ======================  ======================
``rst_n``        ``clk``       2 ``clk`` cycles                 Edge 3 after the fall   Edge 6 after the rise
``apb_presetn``  ``apb_pclk``  2 ``apb_pclk`` cycles (20 ns)    Edge 3 after the fall   Edge 6 after the rise
===============  ============  ===============================  ======================  ======================

The core reset therefore lasts at least four ``clk`` cycles. In silicon either
edge can come one cycle later, and a shorter pulse may be missed. The minimum
for ``apb_presetn`` follows from the same synchronizer as for ``rst_n`` (the
specification, section 8.2). The constraints bound each reset input to one
core period (943 ps) into the first stage of its synchronizer, with no hold
check, so the chip needs no timing on them beyond the minimum width.

4.2 Core reset alone
--------------------

While the core reset is asserted, ``rx_ready``, ``ce_ready``, ``pf_valid`` and
``det_valid`` are low, so no port takes or gives a transfer. Its effect is
summarized below. The full outcomes are in the interface specification,
section 9.1.

================================  ================================================
Part                              After a core reset
================================  ================================================
Bitmaps, contexts                 Cleared, no block is valid
Vectors and estimates in flight   Dropped, without output or count
Feedback block in flight          Cut short, the next beat is a header
Core registers                    Reset values (CONTROL 0x3, counters 0)
Stores                            Contents kept, but not used until recommitted
APB domain                        Keeps running
================================  ================================================

An APB transfer that overlaps a core reset, or starts within three
``apb_pclk`` cycles after it, ends either normally or with ``apb_pslverr``,
and a write in it may take effect in either case. No transfer hangs. A core
reset of four ``clk`` cycles is shorter than one ``apb_pclk`` period, so the
APB side can miss it entirely (the interface specification, section 9.3).

4.3 APB reset alone
-------------------

An APB reset alone clears the APB slave and its half of the handshake. While
it lasts, ``apb_pready`` and ``apb_pslverr`` are low and no transfer is taken.
A transfer in flight is abandoned, and a write whose request had already
reached the core may or may not have taken effect. The core goes on working
with its registers unchanged (the interface specification, section 9.2).

4.4 After a reset
-----------------

After the core reset ends, ``rx_ready`` and ``ce_ready`` are high in the first
cycle. Every block stays not valid until its estimate has been sent again and
decomposed, and its vectors give the drop marker meanwhile, so the estimator
should send the whole table after a core reset. The feedback-channel framer
must share ``rst_n`` with the block and drop a partial block, because the
first beat after a core reset is always a header (the specification,
section 14).

5 Port budgets
==============

Input and output delays are measured from the mean arrival of ``clk`` (or
``apb_pclk``) at the port registers, not from the clock pin. An input delay of
400 ps means the input is stable 400 ps after that arrival. An output delay of
450 ps means the outside needs the output 450 ps before the next edge. Every
minimum delay is 0. The data, ready and valid outputs on ``clk`` are driven
from registers (the interface specification, section 2.2). The budgets by
interface and mode are given below, with the edge that holds the pins.

=================  ======================================  =====  ============  =======  =======  ===========
Interface          Ports                                   Edge   Clock         Input    Output   Shift mode
=================  ======================================  =====  ============  =======  =======  ===========
West               ``rx_valid``, ``rx_data``,              West   ``clk``       400 ps   400 ps   4.0 ns
                   ``rx_block``, ``rx_ready``
North              ``ce_valid``, ``ce_data``,              North  ``clk``       330 ps   330 ps   4.0 ns
                   ``ce_block``, ``ce_row``, ``ce_ready``
East               ``det_valid``, ``det_label``,           East   ``clk``                450 ps   4.0 ns
                   ``det_value``
Feedback           ``pf_ready``, ``pf_valid``,             South  ``clk``       500 ps   500 ps   4.0 ns
                   ``pf_data``
APB                ``apb_psel``, ``apb_penable``,          South  ``apb_pclk``  4.0 ns   4.0 ns   4.0 ns
                   ``apb_pwrite``, ``apb_paddr``,
                   ``apb_pwdata``, ``apb_prdata``,
                   ``apb_pready``, ``apb_pslverr``
Scan chains 0-7    ``scan_in[7:0]``, ``scan_out[7:0]``     South  ``clk``       400 ps   450 ps   4.0 ns
Scan chain 8       ``scan_in[8]``, ``scan_out[8]``         South  ``apb_pclk``  400 ps   450 ps   4.0 ns
=================  ======================================  =====  ============  =======  =======  ===========

``clk`` and ``rst_n`` are on the north edge, and ``apb_pclk``,
``apb_presetn`` and ``scan_en`` on the south edge. The resets have no budget
beyond the bound of section 4.1, and ``scan_en`` is held constant in each mode
(section 6).

Every input, the clocks included, is driven in the constraints by a
``BUFx2_ASAP7_75t_L`` (``set_driving_cell``, pin Y), and every output carries
5 fF (``set_load``). The block's timing does not hold for a weaker driver or
a larger load than these.

In run r38 every port path meets setup and hold at SS, TT and FF in both
modes, with the port registers within 25.0 ps of their mean arrival at SS
(section 3).

6 Scan
======

Scan is full. The chains are stitched by location on the placed design and
use the ports given below.

======  ============  ==========================================
Chains  Clock         Ports
======  ============  ==========================================
0 to 7  ``clk``       ``scan_in[k]`` to ``scan_out[k]``
8       ``apb_pclk``  ``scan_in[8]`` to ``scan_out[8]``
======  ============  ==========================================

No chain crosses between the clocks, and no chain ends on the first stage of
a synchronizer. The ASAP7 scan flops (``SDFH*``) have an inverted output (QN)
only, so a chain may invert its data. The pattern tools must take each
chain's polarity from the stitched netlist. The project's scan shift
simulation passed through all nine chains on the layouts of runs r33, r34,
r35, r38 and r39.

``scan_en`` is driven by the tester and held constant in each mode, at 0 in
the ``func`` mode and at 1 in the ``shift`` mode, where both clocks run at
10 ns. Every clock gate takes ``scan_en`` as its test enable, so every gate is
open during shift. The constraints of each mode hold ``scan_en`` at its value
by case analysis, so sign-off does not time a transition of ``scan_en``. Its
buffer tree is built by hand in the scan stitching step, and no timing repair
sees it. The figures known for it are given below.

==========================================  ========================================  ===============================
Figure                                      Value                                     Source
==========================================  ========================================  ===============================
Pin slew at SS, tree of the r14 layout      0.497 ns worst, 25 tree pins over 0.32    Run r14, sign-off
                                            ns
Pin slew at SS, rebuilt tree                255 ps worst, no pin over 0.32 ns         Run r19, flow timing on the
                                                                                      placed database of run r14
Setup of a ``scan_en`` change, SS, shift    +5.28 ns against a 4.0 ns input delay at  Run r19, flow timing with the
                                            10 ns                                     rebuilt tree
==========================================  ========================================  ===============================

The last two figures are flow measurements, not sign-off results. The setup
figure assumes that ``scan_en`` settles within the 4.0 ns input budget that
the other ports have in the ``shift`` mode.

7 Power
=======

The power figures are given below. The workload is the testbench's sustained
load, at TT and at the period of the constraints.

===========================================  ==============================  ==========================
Figure                                       Value                           Source
===========================================  ==============================  ==========================
Workload power at TT                         94.85 mW (estimate)             Run r38, sign-off
Standard cells, clock tree included          35.02 mW                        Run r38, sign-off
SRAM macros, as counted                      59.83 mW (estimate)             Run r38, sign-off
Idle power, cells at TT with the clock tree  11.4% of full load (4.71 of     Run r38, own measurement
                                             41.16 mW), limit 15%
===========================================  ==============================  ==========================

The twelve macros' typical views give 2.98 to 2.99 mW each on the workload,
35.83 mW in all (run r33, ``sram_power.txt`` of ``make handoff``; 35.83 mW in
runs r28 and r14 too). The specification allows a further 2.0 mW for each
macro (section 11), which sign-off adds to each macro's typical-view power, so
each macro is counted at about 4.98 mW and the twelve at 59.83 mW. The power
figure of 94.85 mW (run r38) includes that allowance (24.0 mW), and the static drop of
section 8 is computed from the same per-macro figures. Both figures therefore
rest on the typical views and are estimates. The idle figure counts standard
cells only.

8 Power grid and static drop
============================

The standard-cell rails on M1 and M2 are joined by straps on M5, M6 and M7 to
a mesh of M8 and M9 that carries power only. The block is fed at bump sites on
the M9 straps, 50 um apart for each rail, which are listed in the
specification, section 11.3. The drop figures below hold for a feed at those
sites. The grid and sites were redesigned after run r14, which had 24 sites a
rail, and now have 27 sites a rail.

The static drop must be at most 3% on each rail (21 mV of 0.7 V), and the
whole 3% is the block's own. The measured drops are given below, at the
workload power of the run named, with the macros counted as in section 7.

=======  ======  ==========================  ============================  ==================================
Rail     Limit   Grid of run r14             Redesigned grid (run r16)     Redesigned grid, routed
=======  ======  ==========================  ============================  ==================================
VSS      3%      6.18%, 43.2 mV (estimate)   2.07%, 14.5 mV (estimate)     2.58%, 18.1 mV (run r38, sign-off)
VDD      3%      4.72%, 33.0 mV (estimate)   2.44%, 17.1 mV (estimate)     2.66%, 18.6 mV (run r38, sign-off)
=======  ======  ==========================  ============================  ==================================

The figures of run r16 were measured on the routed layout of run r14 with its
grid replaced by the redesigned one. Run r21 routed a layout on the
redesigned grid (VDD 2.62%, VSS 1.99%), and the sign-off's drop check passed
on it at 81 source points a rail. In run r28 the drop rose to 2.88% and
2.86%, in runs r31 and r33 to 2.92% (VDD) and 2.89% (VSS), with the worst
points at the clock buffers near (148.7, 57.5) um, and in runs r35 and r38
it was 2.66% (VDD, at (148.7, 68.9) um) and 2.58% (VSS). The margin to the 3% limit
is 0.34% of the supply (2.4 mV), so any change of the grid, the sites or the
power near that point must be checked again.

9 Precoder switch-over
======================

After a refresh, the receiver switches to the new equalizer and feedback
terms at the commit, while the transmitter keeps the old precoder until the
feedback reaches it. Vectors received in between are equalized against the
wrong precoder. The block holds one set of words a block and has no
switch-over signal, so the modem must allow for this window. Inside the block
the precoder is sent soon after the commit, because a block leaves the
feedback port in about 20 cycles while a context takes about 3,100 cycles a
block. The window is therefore set mainly by the feedback channel and the
transmitter. This limitation is row R8 of the design review. It has no fix in
this block and applies to both revisions.

The other rules that the modem must keep are given in the specification,
section 14. The east port has no ready, so the logic that takes the decisions
must accept a set in any cycle, at most one every 8 cycles. A degenerate block
gives the drop marker for its vectors and sends no precoder, so the
transmitter keeps its last precoder for that block.

10 Sign-off status
==================

Both revisions of the changed RTL pass the whole sign-off run (SIGNOFF
PASS), in the ``func`` and ``shift`` modes at SS, TT and FF.

The base revision's layout is run r38: the repair on the routed database
and every net routed again, as in run r35, then the fix stage (slew and
capacitance buffers, setup and hold repair on the extraction of the routed
wires, only the changed nets and the nets over new cells routed again) and
threshold swaps timed on that route's extraction. Setup at every corner
(+11.1 ps at SS), hold at every corner (+3.7 ps at FF), pin slew (worst
0.317 ns at SS) and output capacitance (worst 20.4 fF against 23.04), the
static drop (VDD 2.66%, VSS 2.58%), DRC in the 129 of 644 windows drawn,
routing (no marker), port-register arrival, clock-pin slew, function, the
logic check against the RTL, equivalence with the synthesized netlist, LVS,
power, the constraints and the comparison with the recorded figures passed.

The late change's layout is run r39: its patch (5 cells added and 12
removed beside the store port, no register added) on r38's layout, with
only the changed nets routed and every other wire kept. Its sign-off run
passed the same checks with the same figures but hold at FF (+3.2 ps, on
the same endpoint as the base's), and the frozen items against r38 (ports,
pins, pin order, outline, clock tree, layers V7 to M9, no cell moved) and
its goals (5 cells added, no mixed vector).

The hold margin at FF (3.2 to 3.7 ps, on ``u_feedback/pf_data[1]``, whose
input is ``pf_ready``) and the slew margin at SS (3 ps) are small. The hold
figure rests on the minimum input delay of 0 in section 5: the top must not
change ``pf_ready`` before the mean arrival of ``clk`` at the port
registers.

The DRC check also reported 60,995 (r38) and 61,007 (r39) markers in rules
that it does not judge; these were not investigated.

Besides these items, the wrap of the 32-bit status counters at 2^32 is not
tested (the specification, section 13.2).
