r10: first clock tree, with the SRAM clocks hung ahead of their registers
=========================================================================

The placed design of r09 went through the tree builder for the first time.
``flow/cts_pre.tcl`` holds the twelve SRAM clock pins off the clock net, and
``flow/cts.tcl`` hangs each on a net of its own branch once the tree is built,
at the arrival closest to 60 ps ahead of the registers within 40 um. The
setup repair then runs with ``constraints/msp_func.sdc`` read again, so that
the port budgets count from the built tree.

The tree builder gives each gated net a tree of its own and balances them
afterwards with delay buffers:

.. code-block:: text

   [INFO CTS-0011]  Clock net "clk" for macros has 56 sinks.
   [INFO CTS-0011]  Clock net "engine_gclk_regs" for registers has 6123 sinks.
   [INFO CTS-0036]  inserted 146 delay buffers
   [INFO FLW-0405] u_store/u_ps0/u_macro/clk from clk on clknet_leaf_5_clk: 714 ps, registers 780 ps, 13.0 um away
   [INFO FLW-0405] u_store/u_cs0/u_macro/clk from clk on clknet_0_clk_regs: 595 ps, registers 766 ps, 33.3 um away

The register clock pins arrive between 686 and 926 ps at the slow corner
(engine 761 to 815 ps, store 713 to 848 ps, register file 171 to 842 ps). The
unit clock gates sit at 305 to 446 ps. The SRAM clocks lead their registers by
56 to 171 ps, most by 60 to 100 ps. The spread between branches, and the scan
chains that hop between them, left 9,307 hold misses at the fast corner.

=======================================  ===================  ===================
Figure (slow corner setup, fast hold)    Before repair        After repair
=======================================  ===================  ===================
Worst setup slack                        -244.4 ps            +0.2 ps
Setup endpoints failing                  775                  0
Worst hold slack                         -181.3 ps            -103.3 ps
Total hold slack                         -149.8 ns            -16.8 ns
Standard cells                           130,299              153,113
Hold buffers                                                  20,248
Cell area                                16,504 um2           18,918 um2
=======================================  ===================  ===================

The hold repair stopped with ``[WARNING RSZ-0064] Unable to repair all hold
checks within margin`` after 27 minutes. Its worst endpoint, the scan input of
the core reset synchronizer's first stage, did not move for most of it. The
repair had only the smallest buffers, because the platform bars every
fractional-drive cell and with them the HB hold buffers. Run r11 frees them.

Two other attempts did not help. The option ``-balance_levels`` is obsolete in
this tree builder (CTS-0132) and gave the same tree. Clocking each unit gate's
enable register from the gate's own clock net moved the wake paths 465 ps
earlier against leaves at 770 ps (receive_enable_q, -320 ps before repair)
and made the scan hop after it miss hold by 346 ps, so it was taken out.

Idle power on this database, from ``scripts/idle_power.py``, is 5.23 mW
against 41.83 mW at full rate (12.5%, limit 15%), 4.05 mW of it in the tree.
