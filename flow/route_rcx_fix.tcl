# ============================================================================
# route_rcx_fix.tcl    Extraction of the routed database for the slew fix
# ============================================================================

# Run before flow/route_fix.tcl. The extraction rewrites each net's wires in
# memory (eco.tcl has the finding from run r23), so this session writes only
# the SPEF, never the database.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc

# Extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_route_fix.spef

# Slew at every corner, timed as sign-off times it
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_2_route_fix.spef
}
set ::clock_tree_built 1
read_sdc $::env(MSP_FUNC_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_2_route_fix.spef
}
report_check_types -max_slew -max_capacitance -violators
utl::info FLW 520 "Routed database: [sta::max_slew_violation_count] pins over their slew limit."
