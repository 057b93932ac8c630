# ============================================================================
# floorplan.tcl        Scan flops and macro checks after the floorplan
# ============================================================================

source $::env(SCAN_SWAP_TCL)

# ----------------------------------------------------------------------------
# Macro legality
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set placed {}

foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]

  if { ![$inst isFixed] } {
    utl::error FLW 101 "Macro $name is [$inst getPlacementStatus], not fixed."
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
       || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    utl::error FLW 102 "Macro $name lies outside the core."
  }
  lassign [$inst getOrigin] x y
  if { $x % $grid != 0 || $y % $grid != 0 } {
    utl::error FLW 103 "Macro $name is off the manufacturing grid."
  }
  foreach other $placed {
    set other_box [$other getBBox]
    if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
         && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      utl::error FLW 104 "Macro $name overlaps [$other getName]."
    }
  }
  lappend placed $inst
}

utl::info FLW 105 "[llength $placed] macros are fixed, inside the core and apart."
