# ============================================================================
# cts_pre.tcl          SRAM clock pins held off the register tree
# ============================================================================

# The tree builder would give the twelve SRAMs a macro tree of their own,
# balanced apart from the registers around them. Their clock pins are taken
# off the clock net here and hung on the register tree once it is built
# (cts.tcl), about 60 ps ahead of the registers, to cover the macros' 50 ps
# input hold without buffer chains.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    utl::error FLW 401 "[$inst getName]/clk is not connected before the tree."
  }
  lappend ::sram_clock_pins [list [$inst getName] [$net getName]]
  $iterm disconnect
}
utl::info FLW 402 "[llength $::sram_clock_pins] SRAM clock pins held off the tree."
