# ============================================================================
# place_repair.tcl     Setup repair and supply check after placement
# ============================================================================

# Setup is repaired here against ideal clocks, so that the tree starts from
# a placement that meets the period. Hold waits for the tree.
estimate_parasitics -placement
repair_timing_helper -setup
source $::env(MSP_FLOW_DIR)/channel_clear.tcl
detailed_placement
optimize_mirroring
utl::info FLW 301 "Placement violations after repair [check_placement -verbose]."
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

source $::env(MSP_FLOW_DIR)/supply.tcl
