# ============================================================================
# cts_ports.tcl        Port registers hung on the tree at the mean arrival
# ============================================================================

# Port budgets count from the mean clock arrival of the core registers, and
# each port register must lie within 5% of the period of that mean. The tree
# builder balances gated and free branches only coarsely (r14: port registers
# 152 ps from the mean at SS), so each group of port registers is hung again
# on the tree net whose arrival brings it to the mean. A group behind a
# register clock gate moves with its gate, free registers move to another
# leaf. Unit gates stay where the tree put them, and no group leaves the
# gating of its unit. Arrivals are the slow corner's, in ps, and a move is
# charged 0.25 ps a micron for the wire that it adds.
set port_window   10.0
set port_gain      5.0
set port_wire      0.25
set port_span     80.0
set port_cluster  25.0
set port_passes   3

# At the tree the arrivals come from placement parasitics; after global
# routing (grt_ports.tcl) from the routes.
if { ![info exists ::port_parasitics] } {
  set ::port_parasitics placement
}
set port_parasitics $::port_parasitics

set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc port_arrival { iterm } {
  set value [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
  if { ![string is double -strict $value] || abs($value) > 1e6 } {
    return ""
  }
  return $value
}

proc port_location { iterm } {
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc is_clock_gate { inst } {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc is_unit_gate { inst } {
  return [string match *_gate/u_icg [$inst getName]]
}

# The first clock gate above a clock pin, and the net at the top of its gating
# domain (the output of the nearest unit gate, or the clock port's net)
proc clock_branch { iterm } {
  set gate ""
  set net [$iterm getNet]
  while { $net ne "NULL" } {
    if { [llength [$net getBTerms]] > 0 } {
      return [list $gate $net]
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      break
    }
    set inst [$driver getInst]
    if { [is_clock_gate $inst] } {
      if { [is_unit_gate $inst] } {
        return [list $gate $net]
      }
      if { $gate eq "" } {
        set gate $inst
      }
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set input [$inst findITerm A]
    if { $input eq "NULL" } {
      break
    }
    set net [$input getNet]
  }
  return [list $gate NULL]
}

# Nets reached from a net through buffers only, with the arrival at each
# driver, the places where the net can be tapped, and the mean arrival of the
# registers that it clocks, if any
proc domain_nets { root } {
  set nets [list $root]
  set seen [dict create [$root getName] 1]
  set found {}
  for { set index 0 } { $index < [llength $nets] } { incr index } {
    set net [lindex $nets $index]
    set driver [$net getFirstOutput]
    if { $driver ne "NULL" } {
      set time [port_arrival $driver]
      if { $time ne "" } {
        set points {}
        set sinks {}
        foreach iterm [$net getITerms] {
          set point_time [expr { [$iterm isInputSignal] ? [port_arrival $iterm] : $time }]
          if { $point_time eq "" } {
            set point_time $time
          }
          lappend points [list {*}[port_location $iterm] $point_time]
          set master [[$iterm getInst] getMaster]
          if { [$iterm isInputSignal] && [$master isSequential] && ![is_clock_gate [$iterm getInst]] } {
            lappend sinks [port_arrival $iterm]
          }
        }
        set sink_time ""
        if { [llength $sinks] > 0 } {
          set sink_time [expr { [tcl::mathop::+ {*}$sinks] / [llength $sinks] }]
        }
        lappend found [list $net $time $points $sink_time]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if { ![$iterm isInputSignal] || [$master isSequential] || [$master isBlock] } {
        continue
      }
      set output [$inst findITerm Y]
      if { [$master getType] eq "CORE" && $output ne "NULL" && [$output getNet] ne "NULL"
           && [llength [$inst getITerms]] <= 4 && ![dict exists $seen [[$output getNet] getName]] } {
        dict set seen [[$output getNet] getName] 1
        lappend nets [$output getNet]
      }
    }
  }
  return $found
}

# ----------------------------------------------------------------------------
# Stray clock sinks
# ----------------------------------------------------------------------------

# The tree builder's clustering leaves some sinks far from their leaf, such as
# u_detector/drop_copy_q 63 um from the other twelve loads of its leaf, which
# gave 86.5 ps of clock slew at TT against 60 ps (r14). Sinks more than
# stray_distance from their leaf driver get a buffer of their own beside them,
# fed from the net that feeds that leaf, so that they keep its arrival. Sinks
# of one leaf within a square of stray_cluster um share one buffer.
set stray_distance 30.0
set stray_cluster  20.0
set stray_master   [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]

set strays [dict create]
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
    continue
  }
  lassign [port_location $driver] dx dy
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { ![$iterm isInputSignal] || [[$inst getMaster] isBlock] || ![[$inst getMaster] isSequential] } {
      continue
    }
    lassign [port_location $iterm] x y
    if { (abs($x - $dx) + abs($y - $dy)) / double($dbu) <= $stray_distance } {
      continue
    }
    set cell [expr { int($stray_cluster * $dbu) }]
    dict lappend strays [list [$net getName] [expr { $x / $cell }] [expr { $y / $cell }]] $iterm
  }
}

if { [dict size $strays] > 0 } {
  if { $port_parasitics eq "global_routing" } {
    global_route -start_incremental
  }
  set stray_count 0
  dict for {key iterms} $strays {
    set leaf [[[$block findNet [lindex $key 0]] getFirstOutput] getInst]
    set feed [[$leaf findITerm A] getNet]
    while { [$block findInst "clock_stray_buffer_$stray_count"] ne "NULL" } {
      incr stray_count
    }
    set x 0
    set y 0
    foreach iterm $iterms {
      lassign [port_location $iterm] px py
      incr x $px
      incr y $py
    }
    set branch [odb::dbNet_create $block "clock_stray_net_$stray_count"]
    $branch setSigType CLOCK
    set buffer [odb::dbInst_create $block $stray_master "clock_stray_buffer_$stray_count"]
    $buffer setLocation [expr { $x / [llength $iterms] }] [expr { $y / [llength $iterms] }]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $branch
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $branch
    }
  }
  detailed_placement
  if { $port_parasitics eq "global_routing" } {
    global_route -end_incremental -allow_congestion
  }
}
utl::info FLW 414 "[dict size $strays] groups of clock sinks more than $stray_distance um from their leaf given a buffer of their own."

# ----------------------------------------------------------------------------
# Core registers and the port registers among them
# ----------------------------------------------------------------------------

# The functional SDC times scan_in[0..7] and scan_out[0..7] against clk
# (Interface specification, scan), so the heads and tails of the eight core
# chains are port registers too: sign-off counted 436 port registers where
# this pass counted 421, and the tail of chain 5, u_store/valid_q[238],
# arrived 148.7 ps after the mean at SS (run r25). Only the scan enable,
# which reaches every flop, and the ninth chain, timed against apb_pclk,
# are left out, with the APB ports and the clock.
set excluded_ports {clk apb_* scan_en {scan_in\[8\]} {scan_out\[8\]}}

set port_registers [dict create]
foreach bterm [$block getBTerms] {
  set skip 0
  foreach pattern $excluded_ports {
    if { [string match $pattern [$bterm getName]] } {
      set skip 1
    }
  }
  if { $skip || [$bterm getNet] eq "NULL" || [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set nets [list [$bterm getNet]]
  set seen [dict create]
  for { set index 0 } { $index < [llength $nets] } { incr index } {
    set net [lindex $nets $index]
    if { [$bterm getIoType] eq "OUTPUT" } {
      set driver [$net getFirstOutput]
      if { $driver eq "NULL" } {
        continue
      }
      set candidates [list $driver]
    } else {
      set candidates [$net getITerms]
    }
    foreach iterm $candidates {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if { [$master isBlock] || [is_clock_gate $inst] } {
        continue
      }
      if { [$master isSequential] } {
        dict set port_registers [$inst getName] $inst
        continue
      }
      if { [dict exists $seen [$inst getName]] } {
        continue
      }
      dict set seen [$inst getName] 1
      foreach pin [$inst getITerms] {
        if { [$pin getNet] eq "NULL" } {
          continue
        }
        if { ([$bterm getIoType] eq "OUTPUT" && [$pin isInputSignal])
             || ([$bterm getIoType] ne "OUTPUT" && [$pin isOutputSignal]) } {
          lappend nets [$pin getNet]
        }
      }
    }
  }
}

# The port whose clock reaches a net, through buffers and clock gates
proc clock_port { net } {
  while { $net ne "NULL" } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm [expr { [is_clock_gate $inst] ? "CLK" : "A" }]]
    if { $input eq "NULL" } {
      break
    }
    set net [$input getNet]
  }
  return ""
}

proc core_mean {} {
  set sum 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { ![$master isSequential] || [is_clock_gate $inst] } {
      continue
    }
    set iterm [$inst findITerm CLK]
    if { $iterm eq "NULL" || [clock_port [$iterm getNet]] ne "clk" } {
      continue
    }
    set time [port_arrival $iterm]
    if { $time ne "" } {
      set sum [expr { $sum + $time }]
      incr count
    }
  }
  return [expr { $sum / $count }]
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

# A group is a register clock gate with its port registers, or free port
# registers of one domain within a square of port_cluster um.
proc port_groups { port_registers cell } {
  set groups [dict create]
  dict for {name inst} $port_registers {
    set iterm [$inst findITerm CLK]
    if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
      continue
    }
    lassign [clock_branch $iterm] gate root
    if { $root eq "NULL" } {
      continue
    }
    if { $gate ne "" } {
      dict lappend groups [list gate [$gate getName] [$root getName]] $iterm
    } else {
      lassign [port_location $iterm] x y
      dict lappend groups [list free "[expr { $x / $cell }],[expr { $y / $cell }]" [$root getName]] $iterm
    }
  }
  return $groups
}

# ----------------------------------------------------------------------------
# Rehang
# ----------------------------------------------------------------------------

# A group moves once. If the move left it further from the mean than before,
# it goes back where it was, since the estimate misjudged that net.
set moved_groups [dict create]
for { set pass 1 } { $pass <= $port_passes } { incr pass } {
  estimate_parasitics -$port_parasitics
  set mean [core_mean]
  set moves {}
  set worst 0.0
  dict for {key iterms} [port_groups $port_registers [expr { int($port_cluster * $dbu) }]] {
    lassign $key kind label root_name
    set times {}
    foreach iterm $iterms {
      lappend times [port_arrival $iterm]
    }
    set group_time [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
    set error [expr { $group_time - $mean }]
    if { [dict exists $moved_groups $key] } {
      lassign [dict get $moved_groups $key] pins nets before
      if { abs($error) > abs($before) + 1.0 } {
        lappend moves [list revert $pins $nets]
        dict set moved_groups $key [list $pins $nets 1e9]
        utl::info FLW 415 [format "pass %d: %s %s back to its net, %+.0f ps from the mean after its move, %+.0f ps before" \
          $pass $kind $label $error $before]
        set error $before
      }
      set worst [expr { max($worst, abs($error)) }]
      continue
    }
    set worst [expr { max($worst, abs($error)) }]
    if { abs($error) <= $port_window } {
      continue
    }

    # A gate moves its clock input to an earlier or later net of its domain,
    # and keeps the delay from that input down to its registers. Free
    # registers move to a net of their domain whose registers, or else whose
    # driver, arrive at the mean. Both are charged for the wire that a move adds.
    if { $kind eq "gate" } {
      set tap [[$block findInst $label] findITerm CLK]
      set below [expr { $group_time - [port_arrival $tap] }]
      lassign [port_location $tap] x y
      set points [list [list $x $y]]
    } else {
      set points {}
      foreach iterm $iterms {
        lappend points [port_location $iterm]
      }
    }
    set feeds {}
    foreach iterm [expr { $kind eq "gate" ? [list $tap] : $iterms }] {
      dict set feeds [[$iterm getNet] getName] 1
    }

    set best ""
    set best_error [expr { abs($error) - $port_gain }]
    foreach candidate [domain_nets [$block findNet $root_name]] {
      lassign $candidate net time net_points sink_time
      if { [dict exists $feeds [$net getName]] } {
        continue
      }
      # Free registers join leaf nets only. A net that feeds clock buffers is
      # built for their loads and runs far: on r25 the group of
      # u_feedback/pf_valid and skid_valid_q joined one (net1394, five leaf
      # buffers) and read 87.7 and 82.2 ps of clock-pin slew at TT against
      # 60 ps.
      if { $kind ne "gate" } {
        set inner 0
        foreach load [$net getITerms] {
          set master [[$load getInst] getMaster]
          if { [$load isInputSignal] && ![$master isSequential] && ![$master isBlock] } {
            set inner 1
            break
          }
        }
        if { $inner } {
          continue
        }
      }
      # The arrival is read at the net's pin nearest the group: a net that a
      # repeater carries across the die arrives at its far end some 70 ps
      # after its driver (r21), where the driver's own arrival or the mean of
      # its registers misled the move.
      set distance 1e9
      set near_time $time
      foreach point $points {
        lassign $point px py
        foreach net_point $net_points {
          lassign $net_point nx ny nt
          set d [expr { (abs($px - $nx) + abs($py - $ny)) / double($dbu) }]
          if { $d < $distance } {
            set distance $d
            set near_time $nt
          }
        }
      }
      if { $distance > $port_span } {
        continue
      }
      if { $kind eq "gate" } {
        set predicted [expr { $near_time + $port_wire * $distance + $below }]
      } else {
        set predicted [expr { $near_time + $port_wire * $distance }]
      }
      set predicted_error [expr { abs($predicted - $mean) + $port_wire * $distance }]
      if { $predicted_error < $best_error } {
        set best_error $predicted_error
        set best [list $net $predicted $distance]
      }
    }
    if { $best eq "" } {
      utl::warn FLW 411 [format "Port group %s %s (%d registers) stays %+.0f ps from the mean: no better net within reach." \
        $kind $label [llength $iterms] $error]
      continue
    }
    lassign $best net predicted distance
    set pins [expr { $kind eq "gate" ? [list $tap] : $iterms }]
    set nets {}
    foreach pin $pins {
      lappend nets [$pin getNet]
    }
    dict set moved_groups $key [list $pins $nets $error]
    lappend moves [list move $pins $net]
    utl::info FLW 412 [format "pass %d: %s %s (%d port registers) %+.0f ps from the mean, moved to %s, %+.0f ps expected, %.0f um away" \
      $pass $kind $label [llength $iterms] $error [$net getName] [expr { $predicted - $mean }] $distance]
  }
  utl::info FLW 413 [format "pass %d: mean %.1f ps, worst port group %.1f ps from it, %d groups moved" \
    $pass $mean $worst [llength $moves]]
  if { [llength $moves] == 0 } {
    break
  }

  # After global routing the moved nets are routed again, incrementally.
  if { $port_parasitics eq "global_routing" } {
    global_route -start_incremental
  }
  foreach move $moves {
    lassign $move action pins nets
    foreach pin $pins net [expr { $action eq "move" ? [lrepeat [llength $pins] $nets] : $nets }] {
      $pin disconnect
      $pin connect $net
    }
  }
  detailed_placement
  if { $port_parasitics eq "global_routing" } {
    global_route -end_incremental -allow_congestion
  }
}
