# ============================================================================
# clock_split.tcl      Long clock nets split after the tree and when routed
# ============================================================================

# Sourced by cts.tcl once the tree is built (clock_split_placed, on placement
# parasitics), and by route_eco.tcl on the router's result, before the
# repair of eco.tcl, with the extraction of flow/route_rcx.tcl at hand
# (5_2_route_rcx.spef; clock_split writes the SPEF that the repair reads,
# 5_2_route_eco.spef).
#
# The tree builder leaves a branch buffer where its branch starts, not at its
# loads. On r28 and r31 the buffer clkbuf_2_2_0_clk_regs (BUFx24) stood at
# (192.7, 86.7) um, and its 14 leaf buffers at y = 4 to 18 um, 79 to 136 um
# away: the routed wire's resistance (6.3 kOhm in all, 32 fF) took the slew at
# the leaf inputs to 0.36 to 0.38 ns against 0.32 at every corner, and the
# 217 registers below them arrived 80 ps after the mean (640 against 559 ps
# at SS). No repair sees clock nets.
#
# Each clock net whose worst load slew at the slow corner is over
# clock_split_slew (ps), and whose loads' centre is more than
# clock_split_distance (um, Manhattan) from its driver, gets a buffer of its
# driver's own master at the centre of its loads. The tree builder's dummy
# loads (clkload*) stay on the driver's side, where it put them. The new
# buffer is legalized with every other cell fixed.
#
# The two nets that the split makes have no extraction. Each is estimated on
# its Steiner tree and scaled by the ratio of extracted to estimated
# capacitance and resistance that the net it came from had before the split
# (the estimate reads the clock wire at 0.136 fF and 28.7 Ohm a micron, and
# the extraction about 1.4 times the capacitance). Their estimates replace
# the old net's entry in the extraction, and the repair reads the result.
# The whole block is routed again after the repair (eco.tcl, mode all), so
# the split nets get wires of their own.

# The slew bar is the specification's limit of 0.32 ns less 40 ps, 12.5%:
# with the whole block routed again after the repair, a net that passes by
# less may not pass afterwards, while a clock net that passes by more is
# left as the tree builder made it, since a split adds a buffer to its
# branch's latency. The distance is three times the leaf clusters' own
# spread (about 20 um at the leaves of clk_regs). On r28's layout only
# clknet_2_2_0_clk_regs qualifies (0.376 ns, 118 um); the next clock net,
# clknet_1_1__leaf_u_store/_05563_, reads 0.256 ns with its loads 44 um away.
global clock_split_slew clock_split_distance
set clock_split_slew     [expr { [info exists ::env(MSP_CLOCK_SPLIT_SLEW)] ? $::env(MSP_CLOCK_SPLIT_SLEW) : 280.0 }]
set clock_split_distance [expr { [info exists ::env(MSP_CLOCK_SPLIT_DISTANCE)] ? $::env(MSP_CLOCK_SPLIT_DISTANCE) : 60.0 }]

proc cs_read_spef { spef } {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# The clock nets, from the clock ports down through buffers, inverters and
# clock gates, to the registers and macros.
proc cs_clock_nets { block } {
  set nets {}
  set seen [dict create]
  set todo {}
  foreach port {clk apb_pclk} {
    set bterm [$block findBTerm $port]
    if { $bterm eq "NULL" || [$bterm getNet] eq "NULL" } {
      error "clock port $port has no net"
    }
    lappend todo [$bterm getNet]
  }
  while { [llength $todo] > 0 } {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    if { [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    lappend nets $net
    foreach iterm [$net getITerms] {
      if { [$iterm getIoType] ne "INPUT" } {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if { [$master isBlock] || ![regexp {^(BUF|CKINV|INV|ICG)} [$master getName]] } {
        continue
      }
      foreach out [[$iterm getInst] getITerms] {
        if { [$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL" } {
          lappend todo [$out getNet]
        }
      }
    }
  }
  return $nets
}

proc cs_center { iterm } {
  set box [[$iterm getInst] getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 }] [expr { ([$box yMin] + [$box yMax]) / 2.0 }]]
}

# The D_NET entry of a net in a SPEF held as a string: its start and end
# (the index of the last character of *END), its total capacitance, its
# summed resistance, and the units' scales to farads and ohms.
proc cs_spef_units { text } {
  set scale [dict create]
  foreach {key unit} {C_UNIT c R_UNIT r} {
    if { ![regexp "\\*$key\\s+(\\S+)\\s+(\\S+)" $text -> value name] } {
      error "SPEF has no *$key"
    }
    set factor [dict get {F 1.0 PF 1e-12 FF 1e-15 OHM 1.0 KOHM 1e3} [string toupper $name]]
    dict set scale $unit [expr { $value * $factor }]
  }
  return $scale
}

proc cs_spef_key { text name } {
  # A name-mapped SPEF names the net by its index, in a line of the
  # *NAME_MAP: "*INDEX NAME", with the name's brackets escaped.
  set escaped [string map {[ \\[ ] \\]} $name]
  foreach candidate [list $name $escaped] {
    set at [string first " $candidate\n" $text]
    while { $at >= 0 } {
      set line_start [expr { [string last "\n" $text $at] + 1 }]
      set key [string range $text $line_start [expr { $at - 1 }]]
      if { [regexp {^\*[0-9]+$} $key] } {
        return $key
      }
      set at [string first " $candidate\n" $text [expr { $at + 1 }]]
    }
  }
  return $name
}

# A SPEF line as its words, each as written (no list parsing of escapes).
proc cs_words { line } {
  return [lsearch -all -inline -not -exact [split [string trim $line] " \t"] {}]
}

proc cs_spef_entry { text name } {
  set key [cs_spef_key $text $name]
  set start [string first "\n*D_NET $key " $text]
  if { $start < 0 } {
    error "SPEF has no entry for net $name"
  }
  incr start
  set end [string first "\n*END" $text $start]
  if { $end < 0 } {
    error "SPEF entry of net $name has no *END"
  }
  set end [expr { $end + 4 }]
  set entry [string range $text $start $end]
  set lines [split $entry "\n"]
  set total [lindex [cs_words [lindex $lines 0]] 2]
  set resistance 0.0
  set section ""
  foreach line $lines {
    if { [string match {\*CAP*} $line] } { set section cap; continue }
    if { [string match {\*RES*} $line] } { set section res; continue }
    if { [string match {\*END*} $line] } { break }
    set words [cs_words $line]
    if { $section eq "res" && [llength $words] == 4 } {
      set resistance [expr { $resistance + [lindex $words 3] }]
    }
  }
  return [list $start $end $total $resistance $entry]
}

# An entry of the estimator's SPEF, written again in the extraction's units
# with its capacitances scaled by kc and its resistances by kr.
proc cs_spef_scaled { entry from to kc kr } {
  set cf [expr { [dict get $from c] / [dict get $to c] * $kc }]
  set rf [expr { [dict get $from r] / [dict get $to r] * $kr }]
  set out {}
  set section ""
  foreach line [split $entry "\n"] {
    set words [cs_words $line]
    if { [string match {\*D_NET *} $line] } {
      lappend out [format "*D_NET %s %.6g" [lindex $words 1] [expr { [lindex $words 2] * $cf }]]
      continue
    }
    if { [string match {\*CONN*} $line] } { set section conn }
    if { [string match {\*CAP*} $line] } { set section cap; lappend out $line; continue }
    if { [string match {\*RES*} $line] } { set section res; lappend out $line; continue }
    if { [string match {\*END*} $line] } { lappend out $line; break }
    set count [llength $words]
    if { ($section eq "cap" && $count in {3 4}) || ($section eq "res" && $count == 4) } {
      set factor [expr { $section eq "cap" ? $cf : $rf }]
      lappend out "[join [lrange $words 0 end-1] " "] [format %.6g [expr { [lindex $words end] * $factor }]]"
    } else {
      lappend out $line
    }
  }
  return [join $out "\n"]
}

proc cs_read_file { path } {
  set stream [open $path]
  set text [read $stream]
  close $stream
  return $text
}

# The clock nets to split: each with its driver's master, its loads and
# their centre in um.
proc cs_long_nets { block } {
  global clock_split_slew clock_split_distance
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
    set loads {}
    set worst 0.0
    set sx 0.0
    set sy 0.0
    foreach iterm [$net getITerms] {
      if { [$iterm getIoType] ne "INPUT" } {
        continue
      }
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set slew [expr { [get_property $pin slew_max] }]
      set worst [expr { max($worst, $slew) }]
      if { [string match clkload* [[$iterm getInst] getName]] } {
        continue
      }
      lappend loads $pin
      lassign [cs_center $iterm] x y
      set sx [expr { $sx + $x }]
      set sy [expr { $sy + $y }]
    }
    if { [llength $loads] < 2 || $worst <= $clock_split_slew } {
      continue
    }
    set cx [expr { $sx / [llength $loads] / $dbu }]
    set cy [expr { $sy / [llength $loads] / $dbu }]
    lassign [cs_center $driver] dx dy
    set distance [expr { abs($cx - $dx / $dbu) + abs($cy - $dy / $dbu) }]
    utl::info FLW 531 [format "Clock net %s: %d loads, worst load slew %.1f ps, loads' centre (%.1f, %.1f) um, %.1f um from its driver %s." \
      [$net getName] [llength $loads] $worst $cx $cy $distance [$dinst getName]]
    if { $distance <= $clock_split_distance } {
      continue
    }
    lappend splits [list [$net getName] [[$dinst getMaster] getName] $loads $cx $cy]
  }
  return $splits
}

# A buffer at each net's loads' centre, legalized with every other cell
# fixed. Each split gives the old net's name, the new net's name and the
# buffer.
proc cs_insert { block splits } {
  set dbu [$block getDbUnitsPerMicron]
  set made {}
  foreach split $splits {
    lassign $split name master loads cx cy
    set index 0
    while { [$block findNet clknet_split_${index}_$name] ne "NULL" || [$block findInst clkbuf_split_${index}_$name] ne "NULL" } {
      incr index
    }
    insert_buffer -buffer_cell $master -load_pins $loads -location [list $cx $cy] \
      -buffer_name clkbuf_split_${index}_$name -net_name clknet_split_${index}_$name
    # insert_buffer appends a number to the names it is given: the new
    # buffer is found from a load.
    set load [get_full_name [lindex $loads 0]]
    set slash [string last / $load]
    set iterm [[$block findInst [string range $load 0 [expr { $slash - 1 }]]] findITerm [string range $load [expr { $slash + 1 }] end]]
    set buffer [[[$iterm getNet] getFirstOutput] getInst]
    lappend made [list $name [[$iterm getNet] getName] $buffer]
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
  foreach buffer $buffers {
    set location [$buffer getLocation]
    utl::info FLW 533 [format "Clock split buffer %s (%s) at (%.2f, %.2f) um." [$buffer getName] \
      [[$buffer getMaster] getName] [expr { [lindex $location 0] / double($dbu) }] [expr { [lindex $location 1] / double($dbu) }]]
  }
  return $made
}

# After the tree is built (cts.tcl), on placement parasitics, so that the
# port pass and every repair see the split tree.
proc clock_split_placed { } {
  set block [ord::get_db_block]
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set splits [cs_long_nets $block]
  if { [llength $splits] == 0 } {
    utl::info FLW 532 "No clock net split."
    return
  }
  cs_insert $block $splits
  estimate_parasitics -placement
  utl::info FLW 536 "[llength $splits] clock nets split after the tree."
}

proc clock_split { rcx_spef out_spef } {
  set block [ord::get_db_block]

  # Timing as the repair sets it up (eco.tcl, eco_constrain)
  cs_read_spef $rcx_spef
  set ::clock_tree_built 1
  read_sdc $::env(MSP_FUNC_SDC)
  set_propagated_clock [all_clocks]
  cs_read_spef $rcx_spef

  set splits [cs_long_nets $block]
  if { [llength $splits] == 0 } {
    utl::info FLW 532 "No clock net split."
    file copy -force $rcx_spef $out_spef
    return
  }

  # The estimates of the nets before the split
  set pre  $::env(RESULTS_DIR)/5_2_route_split_pre.spef
  set post $::env(RESULTS_DIR)/5_2_route_split_post.spef
  est::set_parasitics_src placement
  estimate_parasitics -placement -spef_file $pre

  set made [cs_insert $block $splits]

  estimate_parasitics -placement -spef_file $post

  # The estimator writes a file for each corner, with the corner's name
  # before the extension; the kit's clock wire values are the same at both.
  set corner [lindex $::env(CORNERS) 0]
  set pre_text  [cs_read_file [string map [list .spef _$corner.spef] $pre]]
  set post_text [cs_read_file [string map [list .spef _$corner.spef] $post]]
  set text      [cs_read_file $rcx_spef]
  set to        [cs_spef_units $text]
  set from      [cs_spef_units $post_text]
  set extra {}
  foreach entry $made {
    lassign $entry name split_name buffer
    lassign [cs_spef_entry $text $name] start end c_rcx r_rcx
    lassign [cs_spef_entry $pre_text $name] - - c_est r_est
    set kc [expr { ($c_rcx * [dict get $to c]) / ($c_est * [dict get $from c]) }]
    set kr [expr { ($r_rcx * [dict get $to r]) / ($r_est * [dict get $from r]) }]
    utl::info FLW 534 [format "Clock net %s: extracted %.2f fF, %.0f Ohm; estimated %.2f fF, %.0f Ohm; scales %.3f, %.3f." \
      $name [expr { $c_rcx * [dict get $to c] * 1e15 }] [expr { $r_rcx * [dict get $to r] }] \
      [expr { $c_est * [dict get $from c] * 1e15 }] [expr { $r_est * [dict get $from r] }] $kc $kr]
    set new_entry [cs_spef_scaled [lindex [cs_spef_entry $post_text $name] 4] $from $to $kc $kr]
    set text [string replace $text $start $end $new_entry]
    lappend extra [cs_spef_scaled [lindex [cs_spef_entry $post_text $split_name] 4] $from $to $kc $kr]
  }
  set stream [open $out_spef w]
  puts -nonewline $stream [string trimright $text]
  puts $stream "\n\n[join $extra "\n\n"]"
  close $stream
  file delete {*}[glob -nocomplain [string map {.spef _*.spef} $pre] [string map {.spef _*.spef} $post]]
  utl::info FLW 535 "[llength $made] clock nets split; the repair reads $out_spef."
}
