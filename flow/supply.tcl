# ============================================================================
# supply.tcl           Supply connectivity after the grid and placement
# ============================================================================

# Until the cells are placed only the grid, the macros and the taps are
# judged, which takes seconds. Once they are placed every cell is traced.
set options {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![$inst isPlaced] } {
    set options -floorplanning
    break
  }
}

foreach net [[ord::get_db_block] getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    check_power_grid -net [$net getName] {*}$options
  }
}
