# ============================================================================
# route_swap.tcl       Threshold swaps on the fixed database, timed on its wires
# ============================================================================

# Run after flow/route_fix.tcl, in a session of its own, with the extraction
# that route_fix.tcl writes after its route (5_2_route_fixed.spef). The fix
# stage's setup repair times each cell it swaps on Steiner estimates of the
# cell's nets, and its margin went on the difference (runs r36 and r37:
# +20.6 ps estimated, +0.3 and -2.8 ps extracted). Here each cell on a path
# under the margin is swapped to its SLVT twin, which has the same size, pins
# and obstructions, so no wire changes and the extraction stays exact; timing
# is read again on it after each round. A round that takes hold under zero,
# or under where it was, at any corner, is undone.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc

set block [ord::get_db_block]
set db    [ord::get_db]
set spef  $::env(RESULTS_DIR)/5_2_route_fixed.spef
if { ![file exists $spef] } {
  error "no extraction of the fixed database ($spef): flow/route_fix.tcl writes it"
}
set_dont_use $::env(DONT_USE_CELLS)

# Setup margin (ps) that each endpoint is swapped up to, and the most rounds
set margin [expr { [info exists ::env(MSP_SWAP_SETUP_MARGIN)] ? $::env(MSP_SWAP_SETUP_MARGIN) : 5 }]
set rounds [expr { [info exists ::env(MSP_SWAP_ROUNDS)] ? $::env(MSP_SWAP_ROUNDS) : 6 }]

proc swap_read_spef { spef } {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc swap_worst { side } {
  set path [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  return [expr { $path eq "" ? 1e9 : [get_property $path slack] }]
}

proc swap_report { title } {
  puts "$title:"
  foreach corner $::env(CORNERS) {
    foreach side {max min} {
      set path [lindex [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack] 0]
      if { $path ne "" } {
        puts [format "  %-5s %-3s worst %7.1f at %s" $corner $side [get_property $path slack] \
          [get_full_name [get_property $path endpoint]]]
      }
    }
  }
  puts "  [sta::max_slew_violation_count] pins over their slew limit"
}

# The SLVT masters that a swap may take: the twins of cells that the flow
# bars for other reasons stay barred, as in route_fix.tcl.
set barred [concat {*x1p*_ASAP7* *xp*_ASAP7*} \
              [lsearch -all -inline -not -exact $::env(DONT_USE_CELLS) *_ASAP7_75t_SL]]
proc swap_twin { master barred } {
  global db
  if { ![regexp {^(.*)_ASAP7_75t_(L|R)$} [$master getName] -> base] } {
    return NULL
  }
  set name ${base}_ASAP7_75t_SL
  foreach pattern $barred {
    if { [string match $pattern $name] } {
      return NULL
    }
  }
  set twin [$db findMaster $name]
  if { $twin eq "NULL" } {
    return NULL
  }
  if { [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight] } {
    utl::error FLW 562 "[$master getName] and $name differ in size."
  }
  return $twin
}

swap_read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(MSP_FUNC_SDC)
set_propagated_clock [all_clocks]
swap_read_spef $spef
swap_report "Fixed database, before swaps"

set swapped 0
for {set round 1} {$round <= $rounds} {incr round} {
  # Each search frees the paths of the one before, so hold is read first.
  set hold_before [swap_worst min]
  set paths [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 \
               -sort_by_slack -slack_max $margin]
  if { [llength $paths] == 0 } {
    break
  }
  set endpoints [llength $paths]
  # The cells are gathered first: a swap changes the timing graph, and the
  # paths found before it can't be read after it.
  set cells [dict create]
  foreach path $paths {
    foreach point [get_property $path points] {
      lassign [sta::sta_to_db_pin [get_property $point pin]] iterm
      if { [catch {$iterm getInst} inst] || $inst eq "NULL" } {
        continue
      }
      dict set cells [$inst getName] $inst
    }
  }
  unset paths
  set done {}
  foreach inst [dict values $cells] {
    set master [$inst getMaster]
    set twin [swap_twin $master $barred]
    if { $twin eq "NULL" } {
      continue
    }
    $inst swapMaster $twin
    lappend done [list $inst $master]
  }
  set hold_after [swap_worst min]
  utl::info FLW 560 [format "Swap round %d: %d endpoints under %.1f ps, %d cells to SLVT; worst setup %.1f ps, worst hold %.1f ps (was %.1f)." \
    $round $endpoints $margin [llength $done] [swap_worst max] $hold_after $hold_before]
  if { [llength $done] == 0 } {
    break
  }
  if { $hold_after < 0 && $hold_after < $hold_before } {
    foreach entry $done {
      lassign $entry inst master
      $inst swapMaster $master
    }
    utl::warn FLW 561 "Swap round $round undone: it took hold to [format %.1f $hold_after] ps."
    break
  }
  foreach entry $done {
    puts "  [[lindex $entry 0] getName] [[lindex $entry 1] getName] -> SLVT"
  }
  incr swapped [llength $done]
}
swap_report "After $swapped swaps"
report_tns -max -digits 1
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
