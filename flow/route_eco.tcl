# ============================================================================
# route_eco.tcl        Repair on the routed database, a stage of its own
# ============================================================================

# Run by make repair after the detailed router, in a session of its own, from
# the router's result with the clock edits of flow/route_clock.tcl
# (5_2_route_clock.odb). Run r21 ran the repair as the
# router's POST hook, in the router's session; the second detailed_route
# there, for the changed nets, stopped with signal 11 in the router's pin
# access (FlexGCWorker::initDesign), so the repair now starts from a fresh
# session, as an ECO round on a routed block does. It writes 5_2_route.odb
# for the fill step. The routed database is extracted first, by
# flow/route_rcx.tcl in a session of its own (see eco.tcl).

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_clock.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

# load_design applies no don't-use list, so the flow's is applied here, as
# every stage script of the flow applies it.
set_dont_use $::env(DONT_USE_CELLS)

# The router's arguments, as the flow's detailed route step builds them
set additional_args ""
append_env_var additional_args dbProcessNode -db_process_node 1
append_env_var additional_args OR_SEED -or_seed 1
append_env_var additional_args OR_K -or_k 1
append_env_var additional_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var additional_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var additional_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var additional_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var additional_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
append additional_args " -verbose 1"
set ::all_args [concat [list -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt] \
  $additional_args {-drc_report_iter_step 5}]

# The repair on the routed database repairs slew with a margin. The whole
# block is routed again after it (eco.tcl), and on r31 the new routes took
# pins that r28's extraction had read at 0.28 to 0.30 ns over the limit of
# 0.32 ns (u_engine/block_context[0].unit/rotator/_62405_/A from 0.301 to
# 0.356 ns, _34900_/B from 0.288 to 0.338, _31326_/A1 from 0.281 to 0.359);
# 15% asks the repair for 0.272 ns.
set ::env(SLEW_MARGIN) [expr { [info exists ::env(MSP_ROUTED_SLEW_MARGIN)] ? $::env(MSP_ROUTED_SLEW_MARGIN) : 15 }]

# The clock edits (flow/route_clock.tcl) come first, in a session of their
# own; the repair reads their SPEF, 5_2_route_eco.spef.
source $::env(MSP_FLOW_DIR)/eco.tcl

check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if { ![design_is_routed] } {
  error "Design has unrouted nets."
}
report_design_area
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb

# The extraction changes the wires in memory, so it comes after the write.
if { ![info exists ::env(MSP_ECO)] || $::env(MSP_ECO) } {
  eco_final_report $::env(RESULTS_DIR)/5_2_route_repaired.spef
}
