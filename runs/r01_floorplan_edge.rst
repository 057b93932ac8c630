r01: north row past the core edge
=================================

The first floorplan of the synthesized netlist stopped in the macro check
that follows the floorplan step:

.. code-block:: text

   [ERROR FLW-0102] Macro u_store/u_cs0/u_macro lies outside the core.
   Error: floorplan.tcl, 157 FLW-0102

The north row is placed flush with the north core edge. ``place_macro`` then
moves each macro onto the M4 tracks of its pins, and for the north row that
move went up by 36 nm, past the edge of the last row. The south row moved up
by 24 nm, which is harmless.

The floorplan script now checks the top edge after ``place_macro`` and moves
a macro that overshoots down by whole M4 pitches, which keeps its pins on
track. The check in ``flow/floorplan.tcl`` is unchanged.

The table gives the top edge of the north row against the core.

==============  ===========  ==========
Quantity        Before (um)  After (um)
==============  ===========  ==========
Core top        241.380      241.380
North row top   241.416      241.368
South row base  2.184        2.184
==============  ===========  ==========

The floorplan step also ran its timing repair for 12 minutes before the
check. It left the worst path at -252 ps (from -298 ps) on
``u_engine/block_context[0].unit/mac/partial_high[0][28]_reg/D``, with wire
load estimates and no placement. Nothing after the floorplan ran.
