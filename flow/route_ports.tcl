# ============================================================================
# route_ports.tcl      Port registers hung at the mean arrival on routed wires
# ============================================================================

# Sourced by eco.tcl on the routed database, with the routed parasitics read
# and the global router in its incremental round. Port budgets count from the
# mean clock arrival of the core registers, and each port register must lie
# within 5% of the period of it at every corner (specification, section 8).
#
# The tree's own pass (cts_ports.tcl) predicts a net's arrival from its
# driver's output. On a net that a repeater carries 130 um across the die the
# far end arrives some 70 ps later, so a move there misses (r20, r21: the
# free port registers u_intake/port_valid_q and u_intake/ce_ready and the
# reset synchronizer's first stage, in the die's north-west corner, hang on
# their own buffer at the far end of a net that the tree fed from its
# south-east quarter, and read +64 ps). Here each port register that still
# misses is hung on the clock net of its gating domain whose input pin
# nearest it arrives closest to the mean, by the routed arrivals, counting
# 0.25 ps a micron for the added wire. Pins whose slew at the slow corner is
# over route_ports_slew are not taken, to keep the clock-pin slew limit. Only
# free registers move: a register behind a clock gate keeps its gate.
# Arrivals and slews are the slow corner's, in ps.
#
# The nets whose pins change are routed again by eco.tcl, which finds them by
# their pins.

global route_ports_window route_ports_span route_ports_wire route_ports_gain route_ports_slew \
  route_ports_cluster route_ports_stage route_ports_master
set route_ports_window [expr { [info exists ::env(MSP_PORT_WINDOW)] ? $::env(MSP_PORT_WINDOW) : 25.0 }]
set route_ports_span   80.0
set route_ports_slew   50.0
set route_ports_wire   0.25
set route_ports_gain   10.0
set route_ports_cluster 25.0
set route_ports_stage  28.0
set route_ports_master BUFx8_ASAP7_75t_L

proc rp_arrival { iterm } {
  set value [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
  if { ![string is double -strict $value] || abs($value) > 1e6 } {
    return ""
  }
  return $value
}

proc rp_slew { iterm } {
  set value [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
  if { ![string is double -strict $value] || abs($value) > 1e6 } {
    return ""
  }
  return $value
}

proc rp_location { iterm } {
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc rp_is_gate { inst } {
  return [string match ICG* [[$inst getMaster] getName]]
}

# The first clock gate above a net and the clock port at the top, or "" for
# a net that no port clock reaches
proc rp_branch { net } {
  set gate ""
  while { $net ne "NULL" } {
    foreach bterm [$net getBTerms] {
      return [list $gate [$bterm getName]]
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      break
    }
    set inst [$driver getInst]
    if { [rp_is_gate $inst] } {
      if { $gate eq "" } {
        set gate [$inst getName]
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
  return [list $gate ""]
}

proc rp_is_register { inst } {
  set master [$inst getMaster]
  return [expr { [$master isSequential] && ![$master isBlock] && ![rp_is_gate $inst] }]
}

# With apply 0 the registers are only measured and reported.
proc route_ports { { apply 1 } } {
  global route_ports_window route_ports_span route_ports_wire route_ports_gain route_ports_slew \
  route_ports_cluster route_ports_stage route_ports_master
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]

  # Port registers: reached from a data port through logic, as in cts_ports.tcl
  set port_registers [dict create]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    # The heads and tails of the eight core scan chains are port registers
    # too (cts_ports.tcl has the finding, run r25).
    if { [string match clk $name] || [string match apb_* $name] || $name in {scan_en scan_in[8] scan_out[8]}
         || [$bterm getNet] eq "NULL" || [$bterm getSigType] in {POWER GROUND} } {
      continue
    }
    set output [expr { [$bterm getIoType] eq "OUTPUT" }]
    set nets [list [$bterm getNet]]
    set seen [dict create]
    for { set index 0 } { $index < [llength $nets] } { incr index } {
      set net [lindex $nets $index]
      if { $output } {
        set driver [$net getFirstOutput]
        set candidates [expr { $driver eq "NULL" ? {} : [list $driver] }]
      } else {
        set candidates [$net getITerms]
      }
      foreach iterm $candidates {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if { [$master isBlock] || [rp_is_gate $inst] } {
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
          if { ($output && [$pin isInputSignal]) || (!$output && [$pin isOutputSignal]) } {
            lappend nets [$pin getNet]
          }
        }
      }
    }
  }

  # Clock nets driven by a buffer, with their gating domain and the arrival
  # and place of each register pin on them; and the mean arrival of the
  # registers that the clock port clk reaches
  set sum 0.0
  set count 0
  set taps {}
  foreach net [$block getNets] {
    if { [$net getSigType] ne "CLOCK" } {
      continue
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
      continue
    }
    lassign [rp_branch $net] gate port
    set pins {}
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set time [rp_arrival $iterm]
      set slew [rp_slew $iterm]
      if { $time eq "" || $slew eq "" } {
        continue
      }
      if { [rp_is_register [$iterm getInst]] && $port eq "clk" } {
        set sum [expr { $sum + $time }]
        incr count
      }
      if { $slew <= $route_ports_slew } {
        lappend pins [list $time {*}[rp_location $iterm]]
      }
    }
    if { [llength $pins] == 0 } {
      continue
    }
    if { $port ne "" } {
      lappend taps [list $net $gate $port $pins]
    }
  }
  if { $count == 0 } {
    error "route_ports: no register on the clock clk has an arrival"
  }
  set mean [expr { $sum / $count }]

  set moves {}
  set unplaced [dict create]
  set worst 0.0
  set worst_name ""
  dict for {name inst} $port_registers {
    set iterm [$inst findITerm CLK]
    if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
      continue
    }
    set time [rp_arrival $iterm]
    if { $time eq "" } {
      continue
    }
    set error [expr { $time - $mean }]
    if { abs($error) > abs($worst) } {
      set worst $error
      set worst_name $name
    }
    if { abs($error) <= $route_ports_window || !$apply } {
      continue
    }
    lassign [rp_branch [$iterm getNet]] gate port
    if { $gate ne "" } {
      utl::warn FLW 521 [format "Port register %s %+.1f ps from the mean, behind clock gate %s: not moved." \
        $name $error $gate]
      continue
    }
    lassign [rp_location $iterm] x y
    set best ""
    set best_cost [expr { abs($error) - $route_ports_gain }]
    foreach tap $taps {
      lassign $tap net tap_gate tap_port pins
      if { $tap_gate ne "" || $tap_port ne $port || $net eq [$iterm getNet] } {
        continue
      }
      foreach pin $pins {
        lassign $pin pin_time px py
        set distance [expr { (abs($px - $x) + abs($py - $y)) / double($dbu) }]
        if { $distance > $route_ports_span } {
          continue
        }
        set predicted [expr { $pin_time + $route_ports_wire * $distance }]
        set cost [expr { abs($predicted - $mean) + $route_ports_wire * $distance }]
        if { $cost < $best_cost } {
          set best_cost $cost
          set best [list $net $predicted $distance]
        }
      }
    }
    if { $best eq "" } {
      set cell [expr { int($route_ports_cluster * $dbu) }]
      dict lappend unplaced [list $port [expr { $x / $cell }] [expr { $y / $cell }]] [list $iterm $error]
      continue
    }
    lassign $best net predicted distance
    lappend moves [list $iterm $net]
    utl::info FLW 523 [format "Port register %s %+.1f ps from the mean, moved from %s to %s, %+.1f ps expected, %.1f um away." \
      $name $error [[$iterm getNet] getName] [$net getName] [expr { $predicted - $mean }] $distance]
  }
  foreach move $moves {
    lassign $move iterm net
    $iterm disconnect
    $iterm connect $net
  }
  set chained 0
  dict for {key members} $unplaced {
    incr chained [rp_chain $block $mean [lindex $key 0] $members $taps]
  }
  utl::info FLW 524 [format "Port registers on routed wires: mean %.1f ps, %d registers, worst %s %+.1f ps, %d moved, %d on new taps." \
    $mean [dict size $port_registers] $worst_name $worst [llength $moves] $chained]
  return [expr { [llength $moves] + $chained }]
}

# Where no clock net of the domain arrives near the mean within reach, a
# group of port registers gets a tap of its own: a short chain of buffers fed
# from an earlier pin of the domain, as many stages as bring it to the mean
# (route_ports_stage ps each, then corrected once by the measured stage).
# The buffers that the registers leave without a load are removed.
proc rp_chain { block mean port members taps } {
  global route_ports_window route_ports_span route_ports_wire route_ports_gain route_ports_slew \
    route_ports_cluster route_ports_stage route_ports_master
  set dbu [$block getDbUnitsPerMicron]
  set cx 0
  set cy 0
  set error 0.0
  foreach member $members {
    lassign $member iterm member_error
    lassign [rp_location $iterm] x y
    incr cx $x
    incr cy $y
    set error [expr { $error + $member_error / [llength $members] }]
  }
  set cx [expr { $cx / [llength $members] }]
  set cy [expr { $cy / [llength $members] }]
  set names {}
  foreach member $members {
    lappend names [[[lindex $member 0] getInst] getName]
  }

  set best ""
  set best_cost [expr { abs($error) - $route_ports_gain }]
  foreach tap $taps {
    lassign $tap net tap_gate tap_port pins
    if { $tap_gate ne "" || $tap_port ne $port } {
      continue
    }
    foreach pin $pins {
      lassign $pin pin_time px py
      set distance [expr { (abs($px - $cx) + abs($py - $cy)) / double($dbu) }]
      if { $distance > $route_ports_span } {
        continue
      }
      set need [expr { $mean - $pin_time - $route_ports_wire * $distance }]
      set stages [expr { int(round($need / $route_ports_stage)) }]
      if { $stages < 1 || $stages > 4 } {
        continue
      }
      set cost [expr { abs($need - $stages * $route_ports_stage) + $route_ports_wire * $distance }]
      if { $cost < $best_cost } {
        set best_cost $cost
        set best [list $net $pin_time $px $py $stages $distance]
      }
    }
  }
  if { $best eq "" } {
    utl::warn FLW 522 [format "Port registers %s stay %+.1f ps from the mean: no clock net or tap within %.0f um." \
      [join $names] $error $route_ports_span]
    return 0
  }
  lassign $best feed feed_time fx fy stages distance

  set old_nets {}
  foreach member $members {
    lappend old_nets [[lindex $member 0] getNet]
  }
  set master [[ord::get_db] findMaster $route_ports_master]
  for { set attempt 1 } { $attempt <= 2 } { incr attempt } {
    set chain [rp_chain_build $block $master $feed $fx $fy $cx $cy $stages $members]
    set sum 0.0
    foreach member $members {
      set sum [expr { $sum + [rp_arrival [lindex $member 0]] }]
    }
    set measured [expr { $sum / [llength $members] }]
    set stage [expr { ($measured - $feed_time) / $stages }]
    set better [expr { int(round(($mean - $feed_time) / $stage)) }]
    utl::info FLW 525 [format "Port registers %s %+.1f ps from the mean: tap of %d %s from %s (%.1f ps, %.1f um away), %+.1f ps measured." \
      [join $names] $error $stages $route_ports_master [$feed getName] $feed_time $distance [expr { $measured - $mean }]]
    if { $attempt == 2 || abs($measured - $mean) <= $route_ports_window / 2 || $better == $stages
         || $better < 1 || $better > 5 } {
      break
    }
    rp_chain_remove $block $chain
    set stages $better
  }

  # Buffers left without a load by the move are removed.
  foreach net $old_nets {
    rp_prune $block $net
  }
  return [llength $members]
}

proc rp_chain_build { block master feed fx fy cx cy stages members } {
  if { ![info exists ::rp_chain_count] } {
    set ::rp_chain_count 0
  }
  set chain {}
  set input $feed
  for { set stage 1 } { $stage <= $stages } { incr stage } {
    set number [incr ::rp_chain_count]
    while { [$block findInst "port_tap_buffer_$number"] ne "NULL" } {
      set number [incr ::rp_chain_count]
    }
    set net [odb::dbNet_create $block "port_tap_net_$number"]
    $net setSigType CLOCK
    set inst [odb::dbInst_create $block $master "port_tap_buffer_$number"]
    set x [expr { $fx + ($cx - $fx) * $stage / $stages }]
    set y [expr { $fy + ($cy - $fy) * $stage / $stages }]
    $inst setLocation [expr { int($x) }] [expr { int($y) }]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $net
    lappend chain $inst $net
    set input $net
  }
  foreach member $members {
    set iterm [lindex $member 0]
    $iterm disconnect
    $iterm connect $input
  }
  return [list $feed $chain $members]
}

proc rp_chain_remove { block built } {
  lassign $built feed chain members
  set first_net ""
  foreach member $members {
    [lindex $member 0] disconnect
  }
  foreach {inst net} $chain {
    foreach iterm [$inst getITerms] {
      $iterm disconnect
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  # Placeholders until the next build connects the registers again
  foreach member $members {
    [lindex $member 0] connect $feed
  }
}

proc rp_prune { block net } {
  while { $net ne "NULL" && [llength [$net getBTerms]] == 0 } {
    set loads 0
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        incr loads
      }
    }
    if { $loads > 0 } {
      return
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return
    }
    set inst [$driver getInst]
    if { ![string match BUF* [[$inst getMaster] getName]] } {
      return
    }
    set input [[$inst findITerm A] getNet]
    utl::info FLW 526 "Clock buffer [$inst getName] left without a load, removed."
    foreach iterm [$inst getITerms] {
      $iterm disconnect
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}
