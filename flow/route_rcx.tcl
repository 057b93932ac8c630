# ============================================================================
# route_rcx.tcl        Extraction of the router's result, in its own session
# ============================================================================

# Run by make repair before flow/route_eco.tcl. The extraction reorders and
# rewrites each net's wires in the database (eco.tcl has the finding from run
# r23), so it runs in a session that writes no database: only the SPEF
# (5_2_route_rcx.spef, with the kit's one set of extraction rules), which
# flow/clock_split.tcl turns into the one that the repair reads.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_drt.odb 5_1_grt.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_route_rcx.spef
