# ============================================================================
# grt_ports.tcl        Port registers balanced again on global routes, and
#                      the repair on global routes
# ============================================================================

# Placement parasitics misjudge the routed tree by up to 25 ps between
# branches (r14), which is half the port registers' window. The groups are
# checked again on the global routes and moved where they still miss.
set ::port_parasitics global_routing
source $::env(MSP_FLOW_DIR)/cts_ports.tcl

# The incremental rounds of the pass may end with overflow: on r35's layout
# the round after 16 new stray buffers stopped the stage (GRT-0116), while a
# full global route of the same placement had none. So the rounds allow
# congestion, and the block is routed globally again here, where overflow
# still stops the stage.
global_route {*}$::env(GLOBAL_ROUTE_ARGS)
estimate_parasitics -global_routing

# The repair of flow/eco.tcl then runs on the global routes, with timing set
# up as sign-off sets it and margins for what detailed routing adds, so that
# the router starts from a layout that meets timing on its global routes.
# MSP_GRT_ECO = 0 leaves it out.
if { ![info exists ::env(MSP_GRT_ECO)] || $::env(MSP_GRT_ECO) } {
  set ::eco_stage global_route
  source $::env(MSP_FLOW_DIR)/eco.tcl
}
