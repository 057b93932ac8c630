# ============================================================================
# detail_place.tcl     Supply check on the legal placement
# ============================================================================

# Cells join the grid only at legal sites, so every supply net is traced
# once the detailed placer is done.
foreach net [[ord::get_db_block] getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    check_power_grid -net [$net getName]
  }
}
