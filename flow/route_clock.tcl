# ============================================================================
# route_clock.tcl      Clock edits on the routed database, a session of its own
# ============================================================================

# Run by make repair between flow/route_rcx.tcl and flow/route_eco.tcl, from
# the router's result (5_2_route_drt.odb) and its extraction. The long clock
# nets are split (flow/clock_split.tcl), far clock loads buffered and late
# gated port registers mended (flow/clock_reach.tcl), and the result is
# written as 5_2_route_clock.odb with 5_2_route_eco.spef, which the repair
# reads. Every net is routed again after the repair (eco.tcl, mode all).
#
# These edits ran at the start of the repair's own session in r35 until the
# repair stopped on them: the estimates that they make leave the estimator
# tracking every later edit, and the repair's first command stopped on the
# port pass's new taps (EST-0104, inconsistent parasitics state). In a
# session of their own they leave the repair's session as it was before.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_drt.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

source $::env(MSP_FLOW_DIR)/clock_split.tcl
clock_split $::env(RESULTS_DIR)/5_2_route_rcx.spef $::env(RESULTS_DIR)/5_2_route_eco.spef

# clock_reach uses the port pass's procedures.
source $::env(MSP_FLOW_DIR)/route_ports.tcl
source $::env(MSP_FLOW_DIR)/clock_reach.tcl
clock_reach $::env(RESULTS_DIR)/5_2_route_eco.spef

# The port pass's taps (rp_chain) stand where the chain puts them, off the
# site grid, and the repair legalizes only the cells that it changes itself:
# on r35 it stopped on five such buffers (DPL-0033, site aligned check). So
# every cell off the grid is legalized here with every other cell fixed.
set block [ord::get_db_block]
set row  [lindex [$block getRows] 0]
lassign [$row getOrigin] row_x row_y
set site_width  [[$row getSite] getWidth]
set site_height [[$row getSite] getHeight]
set locked {}
set loose 0
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] ne "PLACED" } {
    continue
  }
  lassign [$inst getLocation] x y
  if { ($x - $row_x) % $site_width != 0 || ($y - $row_y) % $site_height != 0 } {
    incr loose
    continue
  }
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
utl::info FLW 558 "$loose cells off the site grid legalized."
if { $loose > 0 } {
  detailed_placement
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/5_2_route_clock.odb
