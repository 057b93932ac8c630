# ============================================================================
# hold_cells.tcl       Hold buffers freed for timing repair
# ============================================================================

# The platform bars every fractional-drive cell, and with them the HB hold
# buffers. They are freed for each repair that fixes hold, because the SRAM
# inputs and the scan hops between gated branches need long delays. With
# them the first tree's hold repair ended at -37 ps, without them at -103 ps.
# Only the LVT and RVT ones: SLVT stays on the don't-use list (flow/synth.mk).
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L */HB*xp67_ASAP7_75t_R}]
set ::env(DONT_USE_CELLS) [lsearch -all -inline -not -exact $::env(DONT_USE_CELLS) {*xp*_ASAP7*}]
