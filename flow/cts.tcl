# ============================================================================
# cts.tcl              Timing repair once the clock tree is built
# ============================================================================

# Port budgets count from the mean arrival at the port registers, which
# only the built tree gives, so the SDC is read again before repair.
set ::clock_tree_built 1
read_sdc $::env(MSP_FUNC_SDC)

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
