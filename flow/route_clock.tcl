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

orfs_write_db $::env(RESULTS_DIR)/5_2_route_clock.odb
