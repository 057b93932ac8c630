# ============================================================================
# eco.tcl              Timing repair on the routed database
# ============================================================================

# Meant to be sourced after detailed routing (POST_DETAIL_ROUTE_TCL). The
# routed wires are extracted, hold and setup are repaired against them at
# both corners, and only the nets whose pins changed or moved are routed
# again.
#
# NOT YET PART OF THE FLOW: flow/config.mk does not source it. Its one trial
# (run r14) ran on the routed database up to the hold repair, which stalled;
# the scan-enable repair, the setup repair and the routing of changed nets
# have not run.
#
# Set MSP_ECO = 0 to leave the routed database as the router wrote it.

if { [info exists ::env(MSP_ECO)] && !$::env(MSP_ECO) } {
  utl::info FLW 501 "Routed-database repair skipped (MSP_ECO = 0)."
  return
}

set ::clock_tree_built 1
read_sdc $::env(MSP_FUNC_SDC)
set_propagated_clock [all_clocks]
source $::env(MSP_FLOW_DIR)/hold_cells.tcl

# ----------------------------------------------------------------------------
# Parasitics of the routed wires
# ----------------------------------------------------------------------------

# The kit has one set of extraction rules, so both corners take the same
# parasitics, as the sign-off extraction does.
proc eco_extract { spef } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# Worst slack over both corners: setup at the slow one and hold at the
# fast one bind.
proc eco_report { title } {
  puts "$title:"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
}

# Each net's pins with their cells' masters and places, so that a net whose
# pins were changed, resized or moved by the repair can be found afterwards.
proc eco_net_signatures { block } {
  set signatures [dict create]
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]:[[$inst getMaster] getName]:[$inst getLocation]:[$inst getOrient]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

proc eco_cell_signatures { block } {
  set signatures [dict create]
  foreach inst [$block getInsts] {
    dict set signatures [$inst getName] "[[$inst getMaster] getName]:[$inst getLocation]"
  }
  return $signatures
}

set block [ord::get_db_block]
set spef  $::env(RESULTS_DIR)/5_2_route_eco.spef

eco_extract $spef
eco_report "Routed, before repair"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set nets_before  [eco_net_signatures $block]
set cells_before [eco_cell_signatures $block]

global_route -start_incremental

# The SDC holds scan_en by case analysis, so no repair has seen the slew of
# its buffer tree (flow/scan/stitch.tcl). It is repaired here with the case
# lifted.
unset_case_analysis [get_ports scan_en]
repair_design_helper
set_case_analysis 0 [get_ports scan_en]

repair_timing_helper -hold
repair_timing_helper -setup

# Cells that the repair left alone keep their places; new and resized cells
# are legalized around them.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
       && [dict get $cells_before $name] eq "[[$inst getMaster] getName]:[$inst getLocation]" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_route -end_incremental

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------

set rerouted 0
dict for {name pins} [eco_net_signatures $block] {
  if { [dict exists $nets_before $name] && [dict get $nets_before $name] eq $pins } {
    continue
  }
  set net [$block findNet $name]
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
utl::info FLW 503 "Routed-database repair: $rerouted nets to route again."

detailed_route {*}$::all_args

eco_extract $spef
eco_report "Routed, after repair"
