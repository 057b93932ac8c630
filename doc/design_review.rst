=============================
Sprayhead-MSP design review
=============================

The architecture was reviewed before design work against the requirements
alone, by working concrete cases through it and recomputing its budgets. A
second review then checked the reset, handshake, feedback and drop decisions.
Every fault found is listed below (R1 to R13 from the first review, S1 to S4
from the second), with its failing case, its severity, the fix now in the
specification or the reason for none, and the test or run that covers it.

====  ==========================================================  ========  ====================================================  ========================================
ID    Failing case                                                Severity  Fix or reason for none                                Covered by
====  ==========================================================  ========  ====================================================  ========================================
R1    The engine always took the lowest dirty block. With the     High      A free context takes the first dirty block after the  ``+test=r1_selection``
      whole table re-estimated every 0.5 ms and 2,210 cycles a              block last taken, wrapping, and skips a block held
      block, blocks 240 to 255 were never decomposed. With block            by another context. The feedback port picks pending
      0 rewritten every 2,000 cycles, no other block ever was.              blocks in the same order.

R2    A core reset shorter than two APB clock periods was never   High      Four-phase handshake with a refusal. A request        ``+test=r2_apb_reset``,
      seen by the APB side. A core that left reset with the                 already high when the core leaves reset is refused    ``+test=reset_core``
      request still high waited for it to fall, so PREADY never             and ends with PSLVERR, and a new request waits until
      rose and the bus hung.                                                the answer has fallen.

R3    A channel with a zero singular value made r underflow.      High      A block with r below 2^-4 writes none of its words.   ``+test=r3_degenerate``
      Saturated W and b were written, the block stayed valid,               Its valid bit is cleared, it is not marked pending,
      its vectors were detected with them, and the bad precoder             and it is counted.
      was sent.

R4    Unit clock gates closed while idle stopped the clock        Medium    Gates are held open in reset. Port input registers,   ``+test=r4_first_cycle``,
      during reset, so synchronous resets never acted. The first            ready and valid flops and synchronizers are on the    ``+test=idle``, four-state reset
      vector or row after idle was taken before the gate opened             always-on clock. Gate enables are registered from     simulation
      and was lost.                                                         the unit's wake and the reset, and the ready outputs
                                                                            are masked by the synchronized reset.

R5    A core reset after the header and five data beats of a      Medium    The 32-bit interface is kept. The framer must share   ``+test=r5_feedback_reset``
      block left the framer, which this block does not reset,               rst_n and drop a partial block, and the first beat
      six beats out of step for good. The data beats use all 384            after reset is always a header.
      bits and no bit marks a header.

R6    With both rotators on one block, each Jacobi round has      Medium    One context per rotator, each decomposing a block of  Figures ``bench_decomp_cycles``,
      only two disjoint column pairs and is bound by CORDIC                 its own, so refresh time scales inversely with the    ``bench_block_cycles`` and
      latency. One rotator took about 2,380 cycles a block and              count. The model schedules a round cycle by cycle     ``bench_rotators`` of
      three about 2,150, so refresh time did not scale with the             before the RTL is written.                            ``+test=workload``, engine cycle counts
      count, and choosing the count by cells could add 10,000                                                                     at one to three rotators (specification,
      idle cells.                                                                                                                 section 6.4)

R7    At one vector every 8 cycles the capture registers are      Medium    The samples and the six terms are copied into         ``+test=r7_alternating``
      reloaded by the next vector, but the detector used the                registers that travel with the vector, at the latest
      feedback terms up to 15 edges after capture and the lanes             on the edge at which the next vector can reload
      read the samples after the next acceptance. Vectors were              their sources, which still takes the old contents.
      cancelled with the next vector's terms.

R8    After a refresh the receiver switches to the new W and b    Medium    None in this block, which holds one set of words a    ``+test=workload``,
      at the commit, while the transmitter keeps the old                    block and has no switch-over signal. The limitation   ``+test=r12_mixed_set`` (W and b change
      precoder until the feedback reaches it. Vectors in between            is stated in the integration notes of the             at the commit, the precoder is sent
      are equalized against the wrong precoder.                             specification.                                        after it)

R9    North-row channel-store macros at R0 put their clock pins   Medium    Every macro is MX or R180 with its pins on the        ``scripts/check_floorplan.py`` (macro
      at the closed end of a 20 um channel, 84 um from its                  channel side. South-row read data then faces the      orientation), clock-pin slew in the
      mouth, which gives about 130 ps of clock-pin slew against             mouth, and a clock buffer and the address registers   first clock-tree run record in ``runs/``
      the 60 ps limit. The reason given for R0 or MY was also               are placed at the channel foot.
      wrong, since MX and R180 keep the pins on a vertical edge
      too.

R10   The standard-cell area was taken as 16,000 um2, but 50,000  Low       Area estimate corrected, two staggered macro rows,    ``scripts/check_floorplan.py``
      cells with a quarter scan flops give about 9,500 um2. The             outline re-derived at the first synthesis and fixed   (utilization), global-route overflow in
      53% outline is then about 240 x 200 um, and a south row of            at RTL freeze.                                        the first placement run record in
      eight macros with channels (214 um) left no room for the                                                                    ``runs/``
      south pins and logic.

R11   With pf_ready low for longer than one block, up to 256      Low       Pending bitmap added and the feedback port estimate   ``+test=r11_backpressure``
      blocks wait to be sent. That needs a 256-bit pending                  raised to 2,000 cells.
      bitmap and a round-robin pick, about 1,900 cells against
      800 planned.

R12   With the feedback-term word written 19 to 51 cycles after   Low       Both words are staged in full and written in          ``+test=r12_mixed_set`` (at most one
      the equalizer word, several vectors of one update could               adjacent free cycles. The late change writes them in  mixed vector an update, none after the
      see a mixed set instead of one.                                       one cycle.                                            late change)

R13   The 1,528 macro inputs need 50 ps of hold at every corner.  Medium    The macro clock pins are clocked about 60 ps ahead    Runs r10 and r11: SRAM clocks 56 to
      At about five buffers an input that is about 7,600 hold               of the registers around them.                         171 ps ahead, 10,488 hold buffers, fast-
      buffers in the channel mouths.                                                                                              corner hold -29.9 ps after the tree
                                                                                                                                  and -37.6 ps on the routed layout
                                                                                                                                  (r14 sign-off; worst path a scan hop)

S1    Pending was cleared when the last beat of a block was       Medium    Pending is cleared when the precoder store grants     ``+test=r11_backpressure``
      taken. A precoder written after the read but before the               the feedback port's read, so a newer precoder
      last beat was then never sent, and the transmitter kept               written during the transfer sets it again and is
      the older one.                                                        sent.

S2    A vector of a block that was not valid gave no det_valid.   Medium    Every accepted vector gives exactly one det_valid at  ``+test=r7_alternating``,
      The east port has no ready and no index, so the modem                 the normal latency. A dropped vector has det_label 0  ``+test=r3_degenerate``
      could not tell which vectors had been dropped and lost its            and every value field -8192, which saturation never
      alignment with the received stream.                                   produces, and it is counted.

S3    A one-cycle core reset while the unit clocks were stopped   High      The synchronized core reset is stretched to at least  ``+test=r2_apb_reset``
      ended before the registered gate enables opened the gates.            four cycles, and rst_n must be low for at least two
      The stopped units never saw it and kept their state, for              clk cycles, so every stopped unit sees the reset.
      example a context holding a block.

S4    A read acknowledged just before a core reset had its data   High      Read data is held in a core register without reset,   ``+test=r2_apb_reset``
      register cleared by the reset before the APB side took it,            loaded only for accepted reads. The refusal is a
      so it returned zero with PSLVERR low. The refusal, a flag             separate nack with its own synchronizer, and a new
      beside the acknowledge, could also be sampled in another              request waits until both ack and nack are low.
      APB cycle than the acknowledge and taken as a completed
      access.
====  ==========================================================  ========  ====================================================  ========================================
