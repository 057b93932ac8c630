# ============================================================================
# cts.tcl              SRAM clocks and timing repair after the tree
# ============================================================================

estimate_parasitics -placement
report_worst_slack -max -digits 1

# Long branch nets
# On r35's first tree, clknet_2_3_0_clk_regs reached its 21 leaf buffers 73
# um from its driver with 470 ps of slew on placement parasitics, and its
# registers arrived about 200 ps late: hold on scan inputs into them read
# -197 ps at FF, and the repair on global routes added buffers for over an
# hour without moving the worst (-114.6 ps). The split that the routed
# repair makes is therefore made here first.
source $::env(MSP_FLOW_DIR)/clock_split.tcl
clock_split_placed

source $::env(MSP_FLOW_DIR)/cts_ports.tcl

# ----------------------------------------------------------------------------
# SRAM clock pins on the register tree
# ----------------------------------------------------------------------------

# Each SRAM clock pin joins a net of the tree that its own clock net grew
# into, through buffers only, so that it stays behind the same clock gates.
# Of those nets it takes the one whose driver lies near the pin and whose
# arrival is closest to 60 ps ahead of the registers within 40 um of the
# pin. Arrivals are the slow corner's, from placement parasitics, in ps.
set sram_lead     60.0
set register_span 40.0
set buffer_span   60.0

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc pin_location { iterm } {
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc arrival { pin_name } {
  set value [get_property [get_pins $pin_name] arrival_max_rise]
  if { ![string is double -strict $value] || abs($value) > 1e6 } {
    return ""
  }
  return $value
}

# Nets reached from a net through buffers and inverters
proc tree_nets { net } {
  set nets [list $net]
  for { set index 0 } { $index < [llength $nets] } { incr index } {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if { ![$iterm isInputSignal] || [$master isSequential] || [$master isBlock] } {
        continue
      }
      set outputs {}
      set inputs 0
      foreach pin [$inst getITerms] {
        if { [$pin isOutputSignal] && [$pin getNet] ne "NULL" } {
          lappend outputs [$pin getNet]
        } elseif { [$pin isInputSignal] } {
          incr inputs
        }
      }
      if { $inputs == 1 && [llength $outputs] == 1 } {
        lappend nets [lindex $outputs 0]
      }
    }
  }
  return $nets
}

# tree buffers and register clock pins
set tree_outputs [dict create]
set register_clocks {}
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  set driver [$net getFirstOutput]
  if { $driver ne "NULL" && [[[$driver getInst] getMaster] getType] eq "CORE" } {
    set name "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
    set time [arrival $name]
    if { $time ne "" } {
      dict set tree_outputs [$net getName] [list {*}[pin_location $driver] $time]
    }
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential] } {
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set time [arrival $name]
      if { $time ne "" } {
        lappend register_clocks [list {*}[pin_location $iterm] $time]
      }
    }
  }
}

foreach entry $::sram_clock_pins {
  lassign $entry inst_name net_name
  set iterm [[$block findInst $inst_name] findITerm clk]
  lassign [pin_location $iterm] x y

  set times {}
  foreach register $register_clocks {
    lassign $register rx ry time
    if { abs($rx - $x) + abs($ry - $y) <= $register_span * $dbu } {
      lappend times $time
    }
  }
  if { [llength $times] == 0 } {
    utl::error FLW 403 "No register within $register_span um of $inst_name/clk."
  }
  set times  [lsort -real $times]
  set target [expr { [lindex $times [expr { [llength $times] / 2 }]] - $sram_lead }]
  if { $target < 0.0 || $target > 5000.0 } {
    utl::error FLW 406 "Register arrival [expr { $target + $sram_lead }] near $inst_name is not a time in ps."
  }

  set best ""
  set best_cost 1e9
  foreach net [tree_nets [$block findNet $net_name]] {
    if { ![dict exists $tree_outputs [$net getName]] } {
      continue
    }
    lassign [dict get $tree_outputs [$net getName]] bx by time
    set distance [expr { (abs($bx - $x) + abs($by - $y)) / double($dbu) }]
    if { $distance > $buffer_span || $time > $target + 5.0 } {
      continue
    }
    # An SRAM clock pin is a heavy load at the end of a long wire. On r22's
    # tree three of them joined the stray buffer of u_core_reset_sync/rst,
    # whose clock pin then read 101.5 ps of slew at TT against 60 (run r25).
    # A net that clocks registers, or already an SRAM, costs more, so that
    # the SRAMs take the tree's inner nets where those are near.
    set registers 0
    set macros 0
    foreach load [$net getITerms] {
      if { ![$load isInputSignal] } {
        continue
      }
      set master [[$load getInst] getMaster]
      if { [$master isBlock] } {
        incr macros
      } elseif { [$master isSequential] } {
        incr registers
      }
    }
    set cost [expr { abs($target - $time) + 0.2 * $distance + ($registers > 0 ? 100.0 : 0.0) + 20.0 * $macros }]
    if { $cost < $best_cost } {
      set best_cost $cost
      set best [list $net $time $distance]
    }
  }
  if { $best eq "" } {
    utl::error FLW 404 "No tree buffer within $buffer_span um of $inst_name/clk arrives by $target ps."
  }
  lassign $best net time distance
  $iterm connect $net
  utl::info FLW 405 [format "%s/clk from %s on %s: %.0f ps, registers %.0f ps, %.1f um away" \
    $inst_name $net_name [$net getName] $time [expr { $target + $sram_lead }] $distance]
}

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Port budgets count from the mean arrival at the port registers, which
# only the built tree gives, so the SDC is read again before repair. The
# parasitics come first: without them the SDC takes as its reference a
# register that lies 26 ps from the mean once wired (run r17).
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(MSP_FUNC_SDC)

# The tree before repair is kept for triage.
orfs_write_db $::env(RESULTS_DIR)/4_1_tree.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_1_tree.sdc

# The tree builder moves each register clock gate to the middle of its
# registers, up to 180 um (r14), and nothing repaired the enable nets that it
# stretched, so slew is repaired before timing, with the platform's buffers.
estimate_parasitics -placement
repair_design_helper

source $::env(MSP_FLOW_DIR)/hold_cells.tcl

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
repair_timing_helper
detailed_placement
check_placement -verbose
