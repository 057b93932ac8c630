# ============================================================================
# clock_reach.tcl      Far clock loads and late gated port registers
# ============================================================================

# Sourced by route_eco.tcl after flow/clock_split.tcl, whose procedures it
# uses, on the router's result, before the repair of eco.tcl.
#
# The port pass (flow/cts_ports.tcl) hangs a late clock gate on an earlier
# net of its domain, and it reads that net's arrival at the net's pin
# nearest the gate. On r35's route stage it moved u_feedback/_6620_, the
# gate of the 32 pf_data port registers, onto clknet_0_clk_regs, next to a
# stray buffer that an earlier round had put there, and expected the
# registers 22 ps after the mean. The gate stands at (229.0, 57.5) um and
# the net's driver, clkbuf_0_clk_regs, at (132.8, 104.2), 143 um away: on
# the global routes the gate's clock pin read 92 ps of wire delay and
# 274 ps of slew at SS, the ICGx1 63 ps after it, and the registers 72 to
# 75 ps after the mean, where sign-off allows 47.2 ps (5% of the period).
# No repair sees clock nets, and the routed port pass moves no register
# behind a gate.
#
# So each load of a clock net that is more than clock_reach_distance (um,
# Manhattan) from the net's driver and reads more than clock_reach_slew (ps,
# at any corner) gets a buffer of the driver's master, half way between
# the driver and the load. Far loads within clock_reach_cluster um of each
# other share one buffer, at the middle of the way to their centre. Each
# half of the wire then carries a quarter of its RC product, and the rest
# of the net loses the long branch's capacitance. A net whose far loads are
# all its loads is left to clock_split, which puts its buffer at the loads.
#
# The bars: on r35's global routes 24 loads of 7 clock nets read over 150
# ps at SS more than 60 um from their drivers, most of them leaf buffers
# that the tree builder hung at the end of its branch nets at 160 to 212
# ps; a buffer for each would move their branches' latencies one by one.
# Only the gate's branch read over 250 ps, within 50 ps of the signal limit
# of 0.32 ns, so that is the slew bar; the distance is clock_split's.
global clock_reach_slew clock_reach_distance clock_reach_cluster
set clock_reach_slew     [expr { [info exists ::env(MSP_CLOCK_REACH_SLEW)] ? $::env(MSP_CLOCK_REACH_SLEW) : 250.0 }]
set clock_reach_distance [expr { [info exists ::env(MSP_CLOCK_REACH_DISTANCE)] ? $::env(MSP_CLOCK_REACH_DISTANCE) : 60.0 }]
set clock_reach_cluster  [expr { [info exists ::env(MSP_CLOCK_REACH_CLUSTER)] ? $::env(MSP_CLOCK_REACH_CLUSTER) : 20.0 }]

# The far loads to buffer: for each group, the net's name, the driver's
# master, the loads' database pins and the buffer's place in um.
proc cr_far_loads { block } {
  global clock_reach_slew clock_reach_distance clock_reach_cluster
  set dbu [$block getDbUnitsPerMicron]
  set splits {}
  foreach net [cs_clock_nets $block] {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" || [$net isSpecial] } {
      continue
    }
    set dinst [$driver getInst]
    if { ![regexp {^(BUF|CKINV|INV)} [[$dinst getMaster] getName]] } {
      continue
    }
    lassign [cs_center $driver] dx dy
    set dx [expr { $dx / $dbu }]
    set dy [expr { $dy / $dbu }]
    set loads 0
    set far {}
    foreach iterm [$net getITerms] {
      if { [$iterm getIoType] ne "INPUT" || [string match clkload* [[$iterm getInst] getName]] } {
        continue
      }
      incr loads
      set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      set slew [get_property [get_pins $name] slew_max]
      lassign [cs_center $iterm] x y
      set x [expr { $x / $dbu }]
      set y [expr { $y / $dbu }]
      set distance [expr { abs($x - $dx) + abs($y - $dy) }]
      if { $slew > $clock_reach_slew && $distance > $clock_reach_distance } {
        utl::info FLW 541 [format "Clock net %s: load %s at (%.1f, %.1f) um, %.1f um from its driver %s, slew %.1f ps." \
          [$net getName] $name $x $y $distance [$dinst getName] $slew]
        lappend far [list $iterm $x $y]
      }
    }
    if { [llength $far] == 0 } {
      continue
    }
    if { [llength $far] == $loads } {
      utl::info FLW 542 "Clock net [$net getName]: every load is far; left to the clock split."
      continue
    }
    # Clusters, each grown from its first load
    while { [llength $far] > 0 } {
      lassign [lindex $far 0] - fx fy
      set members {}
      set rest {}
      foreach load $far {
        lassign $load pin x y
        if { abs($x - $fx) + abs($y - $fy) <= $clock_reach_cluster } {
          lappend members $load
        } else {
          lappend rest $load
        }
      }
      set far $rest
      set sx 0.0
      set sy 0.0
      set pins {}
      foreach load $members {
        lassign $load pin x y
        set sx [expr { $sx + $x }]
        set sy [expr { $sy + $y }]
        lappend pins $pin
      }
      set cx [expr { ($dx + $sx / [llength $members]) / 2.0 }]
      set cy [expr { ($dy + $sy / [llength $members]) / 2.0 }]
      lappend splits [list [$net getName] [[$dinst getMaster] getName] $pins $cx $cy]
    }
  }
  return $splits
}

# A buffer for each group of far loads, legalized with every other cell
# fixed. Each gives the old net's name, the new net's name and the buffer.
# The new net is found from a load's database pin: a name with an escaped
# divider (clkbuf_leaf_19_u_store\/_05565_) does not come back from
# findInst as the timer writes it.
proc cr_insert { block splits } {
  set made {}
  foreach split $splits {
    lassign $split name master iterms cx cy
    set index 0
    while { [$block findNet clknet_reach_${index}_$name] ne "NULL" || [$block findInst clkbuf_reach_${index}_$name] ne "NULL" } {
      incr index
    }
    set pins [lmap iterm $iterms { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
    insert_buffer -buffer_cell $master -load_pins $pins -location [list $cx $cy] \
      -buffer_name clkbuf_reach_${index}_$name -net_name clknet_reach_${index}_$name
    set net [[lindex $iterms 0] getNet]
    if { $net eq "NULL" || [$net getName] eq $name } {
      error "insert_buffer left [[[lindex $iterms 0] getInst] getName] on $name"
    }
    lappend made [list $name [$net getName] [[$net getFirstOutput] getInst]]
  }

  set buffers [lmap entry $made { lindex $entry 2 }]
  set locked {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" && $inst ni $buffers } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set dbu [$block getDbUnitsPerMicron]
  foreach buffer $buffers {
    set location [$buffer getLocation]
    utl::info FLW 547 [format "Far clock load buffer %s (%s) at (%.2f, %.2f) um." [$buffer getName] \
      [[$buffer getMaster] getName] [expr { [lindex $location 0] / double($dbu) }] [expr { [lindex $location 1] / double($dbu) }]]
  }
  return $made
}

# On the routed database, with the SPEF that clock_split wrote (spef), which
# this rewrites with the changed nets' estimates in it, each scaled by the
# ratio of extracted to estimated capacitance and resistance of the net that
# it came from, as clock_split scales its own. The far loads are buffered
# first, then the late gates are changed on the timing that results.
proc clock_reach { spef } {
  set block [ord::get_db_block]
  cs_read_spef $spef
  set splits [cr_far_loads $block]

  set pre  $::env(RESULTS_DIR)/5_2_route_reach_pre.spef
  set post $::env(RESULTS_DIR)/5_2_route_reach_post.spef
  set corner [lindex $::env(CORNERS) 0]
  est::set_parasitics_src placement
  estimate_parasitics -placement -spef_file $pre
  set pre_text [cs_read_file [string map [list .spef _$corner.spef] $pre]]
  set text     [cs_read_file $spef]
  set to       [cs_spef_units $text]

  # Each entry: the net whose extraction gives the scales, the nets whose
  # entries are replaced, the nets whose entries are added, and the nets
  # whose entries are dropped.
  set edits {}
  if { [llength $splits] == 0 } {
    utl::info FLW 543 "No far clock load buffered."
  } else {
    foreach entry [cr_insert $block $splits] {
      lassign $entry name split_name buffer
      lappend edits [list $name [list $name] [list $split_name] {}]
    }
    set text [cr_spef_edit $text $pre_text $post $edits]
    cr_write $spef $text
    cs_read_spef $spef
    foreach entry $edits {
      foreach iterm [[$block findNet [lindex $entry 2 0]] getITerms] {
        if { [$iterm getIoType] eq "INPUT" } {
          set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
          utl::info FLW 545 [format "Far clock load %s on %s: slew %.1f ps, arrival %.1f ps." [get_full_name $pin] \
            [lindex $entry 2 0] [get_property $pin slew_max] [get_property $pin arrival_max_rise]]
        }
      }
    }
    utl::info FLW 546 "[llength $edits] far clock load groups buffered."
  }

  set gates [clock_gate_reach]
  if { [llength $gates] > 0 } {
    set edits {}
    foreach entry $gates {
      lassign $entry gate buffer out gclk
      lappend edits [list $out [list $gclk] {} [list $out]]
    }
    set text [cr_spef_edit $text $pre_text $post $edits]
    cr_write $spef $text
    cs_read_spef $spef
  }
  utl::info FLW 554 "[llength $gates] clock gates changed."

  lassign [clock_gated_ports] replaced added
  # The taps' nets first, while their feed nets' entries are still the
  # extraction's
  set edits {}
  foreach entry $added {
    lassign $entry feed chain
    lappend edits [list $feed {} $chain {}]
  }
  foreach net [dict keys $replaced] {
    lappend edits [list $net [list $net] {} {}]
  }
  if { [llength $edits] > 0 } {
    set text [cr_spef_edit $text $pre_text $post $edits]
    cr_write $spef $text
    cs_read_spef $spef
  }
  file delete {*}[glob -nocomplain [string map {.spef _*.spef} $pre]]
  utl::info FLW 557 "[dict size $replaced] clock nets changed and [llength $added] taps added for gated port registers; the repair reads $spef."
}

proc cr_write { path text } {
  set stream [open $path w]
  puts $stream [string trimright $text]
  close $stream
}

# The SPEF text with the estimates of the nets as they now stand (written to
# post), scaled by the ratios of each edit's source net in the text and in
# the estimate from before (pre_text).
proc cr_spef_edit { text pre_text post edits } {
  set corner [lindex $::env(CORNERS) 0]
  estimate_parasitics -placement -spef_file $post
  set post_file [string map [list .spef _$corner.spef] $post]
  set post_text [cs_read_file $post_file]
  file delete {*}[glob -nocomplain [string map {.spef _*.spef} $post]]
  set to   [cs_spef_units $text]
  set from [cs_spef_units $post_text]
  set extra {}
  foreach edit $edits {
    lassign $edit source replaced added dropped
    lassign [cs_spef_entry $text $source] - - c_rcx r_rcx
    lassign [cs_spef_entry $pre_text $source] - - c_est r_est
    set kc [expr { ($c_rcx * [dict get $to c]) / ($c_est * [dict get $from c]) }]
    set kr [expr { ($r_rcx * [dict get $to r]) / ($r_est * [dict get $from r]) }]
    utl::info FLW 544 [format "Clock net %s: extracted %.2f fF, %.0f Ohm; estimated %.2f fF, %.0f Ohm; scales %.3f, %.3f." \
      $source [expr { $c_rcx * [dict get $to c] * 1e15 }] [expr { $r_rcx * [dict get $to r] }] \
      [expr { $c_est * [dict get $from c] * 1e15 }] [expr { $r_est * [dict get $from r] }] $kc $kr]
    foreach name $replaced {
      lassign [cs_spef_entry $text $name] start end
      set text [string replace $text $start $end \
        [cs_spef_scaled [lindex [cs_spef_entry $post_text $name] 4] $from $to $kc $kr]]
    }
    foreach name $added {
      lappend extra [cs_spef_scaled [lindex [cs_spef_entry $post_text $name] 4] $from $to $kc $kr]
    }
    foreach name $dropped {
      lassign [cs_spef_entry $text $name] start end
      set text [string replace $text $start [expr { $end + 1 }] ""]
    }
  }
  if { [llength $extra] > 0 } {
    set text "[string trimright $text]\n\n[join $extra "\n\n"]\n"
  }
  return $text
}

# ----------------------------------------------------------------------------
# Late gated port registers
# ----------------------------------------------------------------------------

# The routed port pass (flow/route_ports.tcl) moves no register behind a
# clock gate. On r35's global routes the 32 pf_data registers behind
# u_feedback/_6620_ read 72 to 75 ps after the mean, and with the gate's
# far clock load buffered (above) still 65 ps: the gate, an ICGx1, drives a
# BUFx24 beside it (38 ps at SS), which drives the four leaf buffers of its
# 32 registers within 16 um. So where a gate's port registers are later than
# the port pass's window after the mean, and the gate drives only such a
# buffer, whose loads are all buffers, that buffer is taken out, the gate
# drives the leaf buffers itself, and it is sized up to the master of the
# unit gates (flow/cts_pre.tcl). The gate is legalized with every other cell
# fixed.
global clock_gate_master clock_gate_reach
set clock_gate_master ICGx5_ASAP7_75t_L
set clock_gate_reach  5.0

# Registers that a data port reaches through logic, as route_ports finds them
proc cg_port_registers { block } {
  set port_registers [dict create]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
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
  return $port_registers
}

# With the routed port pass's procedures (flow/route_ports.tcl) and timing
# read. Returns the gates changed, each with the buffer taken out.
proc clock_gate_reach { } {
  global clock_gate_master clock_gate_reach route_ports_window
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  set mean [cr_mean $block]

  set late [dict create]
  dict for {name inst} [cg_port_registers $block] {
    set iterm [$inst findITerm CLK]
    if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
      continue
    }
    set time [rp_arrival $iterm]
    if { $time eq "" || $time - $mean <= $route_ports_window } {
      continue
    }
    set gate [lindex [rp_branch [$iterm getNet]] 0]
    if { $gate ne "" } {
      dict lappend late $gate [expr { $time - $mean }]
    }
  }

  set master [[ord::get_db] findMaster $clock_gate_master]
  if { $master eq "NULL" } {
    error "clock_gate_reach: no master $clock_gate_master"
  }
  set changed {}
  dict for {gate_name errors} $late {
    set gate [$block findInst $gate_name]
    set worst [tcl::mathfunc::max {*}$errors]
    set gclk [[$gate findITerm GCLK] getNet]
    set loads [lsearch -all -inline -not -exact [lmap iterm [$gclk getITerms] \
      { expr { [$iterm isInputSignal] ? $iterm : "" } }] {}]
    set buffer [expr { [llength $loads] == 1 ? [[lindex $loads 0] getInst] : "NULL" }]
    if { $buffer eq "NULL" || ![string match BUF* [[$buffer getMaster] getName]] } {
      utl::warn FLW 551 [format "Clock gate %s: %d port registers up to %+.1f ps from the mean, and its output drives no single buffer: left as it is." \
        $gate_name [llength $errors] $worst]
      continue
    }
    lassign [rp_location [$gate findITerm GCLK]] gx gy
    lassign [rp_location [lindex $loads 0]] bx by
    set distance [expr { (abs($gx - $bx) + abs($gy - $by)) / double($dbu) }]
    set out [[$buffer findITerm Y] getNet]
    set leaves {}
    set inner 1
    foreach iterm [$out getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      lappend leaves $iterm
      if { ![string match BUF* [[[$iterm getInst] getMaster] getName]] } {
        set inner 0
      }
    }
    if { $distance > $clock_gate_reach || !$inner || [llength [$out getBTerms]] > 0 } {
      utl::warn FLW 552 [format "Clock gate %s: %d port registers up to %+.1f ps from the mean; its buffer %s is %.1f um away or drives more than buffers: left as it is." \
        $gate_name [llength $errors] $worst [$buffer getName] $distance]
      continue
    }
    utl::info FLW 553 [format "Clock gate %s: %d port registers up to %+.1f ps from the mean; buffer %s taken out, %d leaf buffers on %s, gate sized %s to %s." \
      $gate_name [llength $errors] $worst [$buffer getName] [llength $leaves] [$gclk getName] \
      [[$gate getMaster] getName] $clock_gate_master]
    foreach iterm $leaves {
      $iterm disconnect
      $iterm connect $gclk
    }
    set out_name [$out getName]
    set buffer_name [$buffer getName]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $out
    $gate swapMaster $master
    lappend changed [list $gate_name $buffer_name $out_name [$gclk getName]]
  }
  if { [llength $changed] == 0 } {
    return {}
  }

  set gates [lmap entry $changed { $block findInst [lindex $entry 0] }]
  set locked {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" && $inst ni $gates } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  return $changed
}

# The mean arrival of the registers that clk reaches, as route_ports reads it
proc cr_mean { block } {
  set sum 0.0
  set count 0
  foreach net [$block getNets] {
    if { [$net getSigType] ne "CLOCK" } {
      continue
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
      continue
    }
    if { [lindex [rp_branch $net] 1] ne "clk" } {
      continue
    }
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] && [rp_is_register [$iterm getInst]] } {
        set time [rp_arrival $iterm]
        if { $time ne "" } {
          set sum [expr { $sum + $time }]
          incr count
        }
      }
    }
  }
  if { $count == 0 } {
    error "clock_reach: no register on the clock clk has an arrival"
  }
  return [expr { $sum / $count }]
}

# ----------------------------------------------------------------------------
# Gated port registers on another leaf of their own gate
# ----------------------------------------------------------------------------

# On r35's routed wires the port pass read u_feedback/pending_q[128], [130]
# and [214], behind the feedback unit's gate, at -55 to -58 ps from the mean
# (sign-off allows 47.2 ps), and left them, since it moves no register
# behind a gate. A register may move to another leaf net below the same
# gate, whose clock is the same signal: so each gated port register outside
# the port pass's window is hung on the leaf net below its own first gate
# whose input pin nearest it arrives closest to the mean, with the port
# pass's span, wire charge, gain and slew bar (flow/route_ports.tcl).
# Returns the nets whose pins changed (a dict by name) and the taps added,
# each with its feed net and its chain's nets.
proc clock_gated_ports { } {
  global route_ports_window route_ports_span route_ports_wire route_ports_gain route_ports_slew \
    route_ports_cluster
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set mean [cr_mean $block]

  # Leaf nets by their first gate, with each register pin's arrival and place
  set taps [dict create]
  foreach net [$block getNets] {
    if { [$net getSigType] ne "CLOCK" } {
      continue
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
      continue
    }
    set gate [lindex [rp_branch $net] 0]
    if { $gate eq "" } {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] || ![rp_is_register [$iterm getInst]] } {
        continue
      }
      set time [rp_arrival $iterm]
      set slew [rp_slew $iterm]
      if { $time ne "" && $slew ne "" && $slew <= $route_ports_slew } {
        lappend pins [list $time {*}[rp_location $iterm]]
      }
    }
    if { [llength $pins] > 0 } {
      dict lappend taps $gate [list $net $pins]
    }
  }

  set moves {}
  set unplaced [dict create]
  dict for {name inst} [cg_port_registers $block] {
    set iterm [$inst findITerm CLK]
    if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
      continue
    }
    set time [rp_arrival $iterm]
    if { $time eq "" || abs($time - $mean) <= $route_ports_window } {
      continue
    }
    set error [expr { $time - $mean }]
    set gate [lindex [rp_branch [$iterm getNet]] 0]
    if { $gate eq "" || ![dict exists $taps $gate] } {
      continue
    }
    lassign [rp_location $iterm] x y
    set best ""
    set best_cost [expr { abs($error) - $route_ports_gain }]
    foreach tap [dict get $taps $gate] {
      lassign $tap net pins
      if { $net eq [$iterm getNet] } {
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
      dict lappend unplaced [list $gate [expr { $x / $cell }] [expr { $y / $cell }]] [list $iterm $error]
      continue
    }
    lassign $best net predicted distance
    lappend moves [list $iterm $net]
    utl::info FLW 555 [format "Gated port register %s %+.1f ps from the mean, moved from %s to %s below gate %s, %+.1f ps expected, %.1f um away." \
      $name $error [[$iterm getNet] getName] [$net getName] $gate [expr { $predicted - $mean }] $distance]
  }
  set replaced [dict create]
  set added {}
  foreach move $moves {
    lassign $move iterm net
    dict set replaced [[$iterm getNet] getName] [[$iterm getNet] getName]
    dict set replaced [$net getName] [$net getName]
    $iterm disconnect
    $iterm connect $net
  }

  # Where no leaf of the gate arrives near the mean within reach, a group
  # gets a tap of its own below the gate, as the port pass gives free
  # registers one (rp_chain): a short chain of buffers from a leaf of the
  # same gate. The chain's new nets take their scales from its feed net.
  dict for {key members} $unplaced {
    set gate [lindex $key 0]
    set gate_taps [lmap tap [dict get $taps $gate] { list [lindex $tap 0] "" $gate [lindex $tap 1] }]
    set old_nets [lmap member $members { [[lindex $member 0] getNet] getName }]
    if { [rp_chain $block $mean $gate $members $gate_taps] == 0 } {
      continue
    }
    foreach old $old_nets {
      dict set replaced $old $old
    }
    set net [[lindex $members 0 0] getNet]
    set chain {}
    while { [string match port_tap_net_* [$net getName]] } {
      lappend chain [$net getName]
      set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]
    }
    dict set replaced [$net getName] [$net getName]
    lappend added [list [$net getName] $chain]
  }
  return [list $replaced $added]
}
