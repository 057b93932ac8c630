# ============================================================================
# route_fix.tcl        Last slew, setup and hold repair on the routed database
# ============================================================================

# Run after flow/route_eco.tcl, whose new route of the whole block moves
# long nets, and before the fill step, in a session of its own, with the
# extraction of flow/route_rcx_fix.tcl (5_2_route_fix.spef). Only the nets
# that the repair changed are routed again; every other wire stays as it is.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc

set block [ord::get_db_block]
set spef  $::env(RESULTS_DIR)/5_2_route_fix.spef
if { ![file exists $spef] } {
  error "no extraction of the routed database ($spef): flow/route_rcx_fix.tcl writes it in a session of its own"
}

# The session reads no stage script, so the flow's list is applied here.
set_dont_use $::env(DONT_USE_CELLS)

# Router arguments, as route_eco.tcl builds them
set additional_args ""
append_env_var additional_args dbProcessNode -db_process_node 1
append_env_var additional_args OR_SEED -or_seed 1
append_env_var additional_args OR_K -or_k 1
append_env_var additional_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var additional_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var additional_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var additional_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var additional_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
append additional_args " -verbose 1"
set ::all_args [concat [list -output_drc $::env(REPORTS_DIR)/5_route_fix_drc.rpt] \
  $additional_args {-drc_report_iter_step 5}]

# The repair times the nets that it changes on Steiner trees, and their
# routes come out longer, so it asks for 10% under the slew limit. A net
# over its capacitance limit on the extraction can read under it on its
# Steiner tree (r36: 23.5 fF extracted on a 99 um net with one load), so
# such a net is buffered to 30% under the limit. Pins within 2% of their
# capacitance limit are taken as over it.
set slew_margin [expr { [info exists ::env(MSP_FIX_SLEW_MARGIN)] ? $::env(MSP_FIX_SLEW_MARGIN) : 10 }]
set cap_margin  [expr { [info exists ::env(MSP_FIX_CAP_MARGIN)] ? $::env(MSP_FIX_CAP_MARGIN) : 30 }]
set cap_near    [expr { [info exists ::env(MSP_FIX_CAP_NEAR)] ? $::env(MSP_FIX_CAP_NEAR) : 2 }]

# Setup and hold margins (ps) of the repair after it. The repair times the
# nets of each cell that it changes on Steiner estimates, not on their
# extracted wires: in r35, 6 SLVT swaps read +13.4 ps on them, and with
# those nets routed again the extraction read +1.0 ps at the same endpoint.
# A swap's nets now keep their wires (fix_footprint), and the setup margin
# covers the estimates.
set setup_margin [expr { [info exists ::env(MSP_FIX_SETUP_MARGIN)] ? $::env(MSP_FIX_SETUP_MARGIN) : 20 }]
set hold_margin  [expr { [info exists ::env(MSP_FIX_HOLD_MARGIN)] ? $::env(MSP_FIX_HOLD_MARGIN) : 4 }]
# The setup slack that the hold repair keeps on the paths it delays (ps)
set hold_guard   [expr { [info exists ::env(MSP_FIX_HOLD_GUARD)] ? $::env(MSP_FIX_HOLD_GUARD) : 10 }]

proc fix_read_spef { spef } {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# The pins over their slew limit at any corner, each with its corner, slew
# and limit, from the checker's own report.
proc fix_slew_violators { } {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -verbose
  set text [sta::redirect_string_end]
  return [regexp -all -inline \
    {Pin (\S+) [\^v] \(corner (\S+)\)\s+max slew\s+(\S+)\s+slew\s+(\S+)} $text]
}

# The pins whose load is within margin% of their capacitance limit at any
# corner, each with its corner, limit and load. The checker's list of
# violators (-violators) gave no pin on r36's final database while its list
# of the worst pins read u_engine/block_context[0].unit/_19737_/Y at 23.52 fF
# against 23.04, as sign-off did; so the worst pins are read and filtered.
proc fix_cap_violators { margin } {
  sta::redirect_string_begin
  report_check_types -max_capacitance -max_count 200 -verbose
  set text [sta::redirect_string_end]
  set pins {}
  foreach {- name corner limit cap} [regexp -all -inline \
      {Pin (\S+) [\^v] \(corner (\S+)\)\s+max capacitance\s+(\S+)\s+capacitance\s+(\S+)} $text] {
    if { $cap >= $limit * (1.0 - $margin / 100.0) } {
      lappend pins $name $corner $limit $cap
    }
  }
  return $pins
}

# Each net's wire data, entry by entry, to tell later which wires changed.
proc fix_wire_data { block } {
  set data [dict create]
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set wire [$net getWire]
    set entries {}
    if { $wire ne "NULL" } {
      set count [$wire length]
      for {set i 0} {$i < $count} {incr i} {
        lappend entries [$wire getOpcode $i] [$wire getData $i]
      }
    }
    dict set data [$net getName] [join $entries]
  }
  return $data
}

# A cell's footprint: its master without the threshold flavour. The kit's
# LVT, RVT and SLVT views of a cell have the same size, pins and obstructions
# (only the implant layers differ), so a swap between them moves no pin: its
# nets keep their wires and the cell keeps its place.
proc fix_footprint { inst } {
  return [regsub {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] {_ASAP7_75t}]
}

# Each net's pins with their cells' footprints and places
proc fix_net_signatures { block } {
  set signatures [dict create]
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]:[fix_footprint $inst]:[$inst getLocation]:[$inst getOrient]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# A wire's paths carry their type. The router takes a net whose wire is
# FIXED as an obstacle and never rips it up, while a ROUTED net without
# guides is ripped up and routed again wherever it meets a violation. The
# wire is encoded again, entry by entry, with the new type; a wire with
# entries this does not copy is left as it is.
proc fix_wire_type { net type } {
  set wire [$net getWire]
  # The decoder gives no patch rectangle to Tcl, so each is read from the
  # raw entries: a RECT entry (opcode 14 in the low five bits) and three
  # operands after it.
  set rects {}
  set count [$wire length]
  for {set i 0} {$i < $count} {incr i} {
    if { ([$wire getOpcode $i] & 31) == 14 } {
      lappend rects [list [$wire getData $i] [$wire getData [expr {$i + 1}]] \
        [$wire getData [expr {$i + 2}]] [$wire getData [expr {$i + 3}]]]
    }
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set entries {}
  while { 1 } {
    set op [$decoder next]
    switch -- $op {
      0 { lappend entries [list newPath [$decoder getLayer] $type] }
      1 { lappend entries [list newPath [$decoder getJunctionValue] $type] }
      2 { lappend entries [list newPathShort [$decoder getJunctionValue] [$decoder getLayer] $type] }
      3 { lappend entries [list newPathVirtualWire [$decoder getJunctionValue] [$decoder getLayer] $type] }
      4 { lappend entries [concat addPoint [$decoder getPoint]] }
      5 { lappend entries [concat addPoint [$decoder getPoint_ext]] }
      6 { lappend entries [list addVia [$decoder getVia]] }
      7 { lappend entries [list addTechVia [$decoder getTechVia]] }
      8 {
        lappend entries [concat addRect [lindex $rects 0]]
        set rects [lrange $rects 1 end]
      }
      9 { lappend entries [list addITerm [$decoder getITerm]] }
      10 { lappend entries [list addBTerm [$decoder getBTerm]] }
      11 { lset entries end [concat [lindex $entries end] [list [$decoder getRule]]] }
      12 { break }
      default { return 0 }
    }
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach entry $entries {
    $encoder {*}$entry
  }
  $encoder end
  return 1
}

# Whether a wire has a shape on one of the given layers, or a via to one,
# over one of the boxes ({xMin yMin xMax yMax} in database units). Each path
# is followed point by point; a path that starts at a junction starts from
# that junction's point.
proc fix_wire_crosses { wire boxes layers halfwidth } {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set points [dict create]
  set prev {}
  while { 1 } {
    set op [$decoder next]
    if { $op == 12 } {
      break
    }
    switch -- $op {
      0 - 3 { set prev {} }
      1 - 2 {
        set junction [$decoder getJunctionValue]
        set prev [expr { [dict exists $points $junction] ? [dict get $points $junction] : {} }]
      }
      4 - 5 - 6 - 7 {
        set layer [[$decoder getLayer] getName]
        if { $op == 4 || $op == 5 } {
          lassign [$decoder getPoint] x y
          set check [expr { $layer in $layers }]
        } elseif { $prev ne "" } {
          lassign $prev x y prev_layer
          set check [expr { $layer in $layers || $prev_layer in $layers }]
        } else {
          continue
        }
        if { $prev ne "" } {
          lassign $prev px py
        } else {
          set px $x
          set py $y
        }
        if { $check } {
          set x0 [expr { min($x, $px) - $halfwidth }]
          set x1 [expr { max($x, $px) + $halfwidth }]
          set y0 [expr { min($y, $py) - $halfwidth }]
          set y1 [expr { max($y, $py) + $halfwidth }]
          foreach box $boxes {
            lassign $box bx0 by0 bx1 by1
            if { $x1 > $bx0 && $x0 < $bx1 && $y1 > $by0 && $y0 < $by1 } {
              return 1
            }
          }
        }
        set prev [list $x $y $layer]
        dict set points [$decoder getJunctionId] $prev
      }
    }
  }
  return 0
}

proc fix_report { title } {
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
  puts "  [sta::max_slew_violation_count] pins over their slew limit,\
    [expr {[llength [fix_cap_violators 0]] / 4}] over their capacitance limit"
}

proc fix_worst { side } {
  set path [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  return [expr { $path eq "" ? 1e9 : [get_property $path slack] }]
}

# The SLVT cells that the setup repair may take, as eco.tcl frees them:
# the twins of cells that the flow bars for other reasons stay barred.
proc fix_slvt_cells { } {
  set barred [concat {*x1p*_ASAP7* *xp*_ASAP7*} \
                [lsearch -all -inline -not -exact $::env(DONT_USE_CELLS) *_ASAP7_75t_SL]]
  set slvt {}
  foreach cell [get_lib_cells */*_ASAP7_75t_SL] {
    set keep 1
    foreach pattern $barred {
      if { [string match $pattern [get_name $cell]] } {
        set keep 0
        break
      }
    }
    if { $keep } {
      lappend slvt $cell
    }
  }
  if { [llength $slvt] == 0 } {
    utl::error FLW 531 "No SLVT cells are loaded for the setup repair."
  }
  return $slvt
}

# ----------------------------------------------------------------------------
# Timing on the extraction
# ----------------------------------------------------------------------------

# Read as eco_constrain in eco.tcl reads it: the SDC picks its port budgets'
# reference registers from the arrivals that it sees, so it is read with the
# wires annotated, and the SPEF again after it.
fix_read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(MSP_FUNC_SDC)
set_propagated_clock [all_clocks]
fix_read_spef $spef
fix_report "Routed, before slew fix"

set violators [fix_slew_violators]
set nets [dict create]
foreach {- name corner limit slew} $violators {
  puts [format "  %-60s %-5s slew %7.1f limit %7.1f" $name $corner $slew $limit]
  set pin [get_pins -quiet $name]
  if { $pin eq "" } {
    set pin [get_ports -quiet $name]
  }
  if { $pin eq "" } {
    utl::warn FLW 521 "Pin $name of the slew report is not found."
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if { $net eq "" } {
    continue
  }
  set db_net [sta::sta_to_db_net $net]
  if { [$db_net getSigType] in {CLOCK POWER GROUND} || [$db_net isDoNotTouch] } {
    utl::warn FLW 522 "Net [get_full_name $net] of $name is a clock or don't-touch net and is left alone."
    continue
  }
  dict set nets [get_full_name $net] $net
}
utl::info FLW 523 "Slew fix: [expr {[llength $violators] / 5}] pins over their limit, on [dict size $nets] nets."

# Nets over, or within cap_near% of, a capacitance limit
set cap_nets [dict create]
set cap_pins [fix_cap_violators $cap_near]
foreach {name corner limit cap} $cap_pins {
  puts [format "  %-60s %-5s load %7.2f limit %7.2f" $name $corner $cap $limit]
  set pin [get_pins -quiet $name]
  if { $pin eq "" } {
    set pin [get_ports -quiet $name]
  }
  if { $pin eq "" } {
    utl::warn FLW 538 "Pin $name of the capacitance report is not found."
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if { $net eq "" } {
    continue
  }
  set db_net [sta::sta_to_db_net $net]
  if { [$db_net getSigType] in {CLOCK POWER GROUND} || [$db_net isDoNotTouch] } {
    utl::warn FLW 522 "Net [get_full_name $net] of $name is a clock or don't-touch net and is left alone."
    continue
  }
  dict set cap_nets [get_full_name $net] $net
}
utl::info FLW 539 "Capacitance fix: [expr {[llength $cap_pins] / 4}] pins within $cap_near% of their limit or over it, on [dict size $cap_nets] nets."

set setup_worst [fix_worst max]
set hold_worst  [fix_worst min]
utl::info FLW 532 [format "Setup and hold repair: worst setup %.1f ps (margin %s), worst hold %.1f ps (margin %s)." \
  $setup_worst $setup_margin $hold_worst $hold_margin]
if { [dict size $nets] == 0 && [dict size $cap_nets] == 0 && $setup_worst >= $setup_margin
     && $hold_worst >= $hold_margin } {
  orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
  exit
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set wires_before [fix_wire_data $block]
set nets_before  [fix_net_signatures $block]
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] "[fix_footprint $inst]:[$inst getLocation]"
}

# With only the SPEF read, a net that the repair changes has no parasitics
# and is timed by wire load (EST-0027). With the source set to placement
# each changed net is estimated on its Steiner tree, and the nets left alone
# keep the extraction.
est::set_parasitics_src placement
global_route -start_incremental
foreach name [dict keys $nets] {
  rsz::repair_net_cmd [dict get $nets $name] 0 $slew_margin [expr { [dict exists $cap_nets $name] ? $cap_margin : 0 }]
}
foreach name [dict keys $cap_nets] {
  if { ![dict exists $nets $name] } {
    rsz::repair_net_cmd [dict get $cap_nets $name] 0 $slew_margin $cap_margin
  }
}
fix_report "After slew and capacitance repair, changed nets estimated"

# Setup, then hold guarding part of the setup margin. Inside the router's
# incremental round the setup repair of route_eco.tcl once stopped on
# GRT-0703 (run r26), so it is held to moves that keep each net's pins on
# their nets: sizing and the swap to SLVT, with no buffer added or removed,
# no pin swapped and no gate cloned. The hold repair adds buffers, as the
# slew repair above does.
if { $setup_worst < $setup_margin } {
  set slvt [fix_slvt_cells]
  unset_dont_use $slvt
  repair_timing -setup -setup_margin $setup_margin -hold_margin 0 -repair_tns 100 \
    -skip_buffering -skip_buffer_removal -skip_pin_swap -skip_gate_cloning -verbose
  set_dont_use $slvt
  report_tns -max -digits 1
  fix_report "After setup repair, changed nets estimated"
}
source $::env(MSP_FLOW_DIR)/hold_cells.tcl
if { [fix_worst min] < $hold_margin } {
  if { [catch {repair_timing -hold -setup_margin $hold_guard -hold_margin $hold_margin \
                 -max_buffer_percent 0.1 -verbose} message] } {
    if { ![string match *RSZ-0060* $message] } {
      error $message
    }
    utl::warn FLW 533 "Hold repair stopped at its limit of 0.1% buffers."
  }
  report_tns -min -digits 1
  fix_report "After hold repair, changed nets estimated"
}

# Cells that the repair left alone keep their places; new and resized cells
# are legalized around them. Where no gap near a new cell is wide enough,
# the cells within 5 um of it, then 20 um, may move as well: their nets
# are then routed again with the changed ones.
set micron [$block getDbUnitsPerMicron]
set added {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $cells_before $name]
       || [dict get $cells_before $name] ne "[fix_footprint $inst]:[$inst getLocation]" } {
    set box [$inst getBBox]
    lappend added [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach window {0 5 20} {
  set reach [expr {round($window * $micron)}]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]
         || [dict get $cells_before $name] ne "[fix_footprint $inst]:[$inst getLocation]" } {
      continue
    }
    set near 0
    if { $reach > 0 } {
      set box [$inst getBBox]
      foreach area $added {
        lassign $area x0 y0 x1 y1
        if { [$box xMax] >= $x0 - $reach && [$box xMin] <= $x1 + $reach
             && [$box yMax] >= $y0 - $reach && [$box yMin] <= $y1 + $reach } {
          set near 1
          break
        }
      }
    }
    if { !$near } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set failed [catch {detailed_placement} message]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if { !$failed } {
    break
  }
  utl::warn FLW 530 "Slew fix: no legal place for every new cell with the cells beyond $window um of them fixed."
}
if { $failed } {
  error $message
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------

# A net whose pins changed or moved loses its wires before the global router
# ends its round, so that it gets guides of its own.
set changed [dict create]
dict for {name pins} [fix_net_signatures $block] {
  if { [dict exists $nets_before $name] && [dict get $nets_before $name] eq $pins } {
    continue
  }
  set net [$block findNet $name]
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  dict set changed $name 1
}
global_route -end_incremental
utl::info FLW 524 "Slew fix: [dict size $changed] nets to route again."

# A kept net whose wires on M1 or M2, or a via from them, run over a new or
# moved cell would hold the tracks to that cell's pins as a FIXED obstacle
# (r35: two M2 shorts inside two new buffers, between the buffer's input
# net and a kept neighbour, left through 20 passes and a second route).
# Such a net loses its wires and keeps its guides, so that the router lays
# it again around the new pins; a clock net among them is named. Every
# kept wire is read this way (30 s on r35's 148,600 nets).
set placed_boxes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $cells_before $name]
       || [dict get $cells_before $name] ne "[fix_footprint $inst]:[$inst getLocation]" } {
    set box [$inst getBBox]
    lappend placed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set halfwidth [expr { round(0.02 * $micron) }]
set crossing 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if { [$net isSpecial] || $wire eq "NULL" || [dict exists $changed [$net getName]] } {
    continue
  }
  if { ![fix_wire_crosses $wire $placed_boxes {M1 M2} $halfwidth] } {
    continue
  }
  if { [$net getSigType] eq "CLOCK" } {
    utl::info FLW 535 "Clock net [$net getName] runs over a new or moved cell."
  }
  if { [llength [$net getGuides]] == 0 } {
    utl::warn FLW 536 "Net [$net getName] runs over a new or moved cell and has no guides: it keeps its wires."
    continue
  }
  odb::dbWire_destroy $wire
  dict set changed [$net getName] 1
  incr crossing
}
utl::info FLW 537 "Slew fix: $crossing kept nets run over [llength $placed_boxes] new or moved cells and are routed again from their guides."

# The router routes every net that has guides, wired or not, so a net that
# keeps its wires loses its guides, and its wire is made FIXED, so that the
# router takes it as a neighbour and never routes it. The guides are kept
# aside, for a net that the router needs to route again and for the
# database written below.
set saved_guides [dict create]
set fixed {}
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getWire] eq "NULL" } {
    continue
  }
  if { [fix_wire_type $net FIXED] } {
    lappend fixed $net
  }
  set saved {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend saved [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] \
      [$box xMax] [$box yMax] [$guide isCongested]]
  }
  dict set saved_guides [$net getName] $saved
  $net clearGuides
}
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if { [llength [$net getGuides]] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
    utl::warn FLW 525 "Net $name, changed by the slew fix, has no guides."
  }
}

proc fix_restore_guides { net saved_guides } {
  if { [llength [$net getGuides]] > 0 || ![dict exists $saved_guides [$net getName]] } {
    return
  }
  foreach guide [dict get $saved_guides [$net getName]] {
    lassign $guide layer via_layer x0 y0 x1 y1 congested
    odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested
  }
}

# The router can stop on a pin without an access point on a net that the
# repair did not touch (DRT-1231, eco.tcl). That net loses its wires, gets
# its guides back and the route is run again. The Tcl error carries only the
# message's number, so the pin is read from the router's log.
set retried {}
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$::all_args} message]
  set route_log [utl::teeStringEnd]
  if { !$failed } {
    break
  }
  if { $attempt > 3 || (![regexp {\[ERROR DRT-\d+\] No access point for (\S+)/([^/ ]+) \(} $route_log -> cell pin]
        && ![regexp {\[ERROR DRT-\d+\] Pin (\S+)/([^/ ]+) does not have access point} $route_log -> cell pin]) } {
    error $message
  }
  set inst [$block findInst $cell]
  if { $inst eq "NULL" } {
    set inst [$block findInst [string map {[ \\[ ] \\]} $cell]]
  }
  set iterm [expr { $inst eq "NULL" ? "NULL" : [$inst findITerm $pin] }]
  if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
    error "no net on $cell/$pin, named by the router"
  }
  set net [$iterm getNet]
  if { [$net getWire] eq "NULL" && [llength [$net getGuides]] > 0 } {
    error "no access point on $cell/$pin, whose net [$net getName] was already being routed"
  }
  utl::warn FLW 526 "No access point on $cell/$pin, routing [$net getName] again."
  fix_restore_guides $net $saved_guides
  set fixed [lsearch -all -inline -not -exact $fixed $net]
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  lappend retried [$net getName]
}

# A violation between a routed net and a FIXED neighbour can't be mended by
# the router, which never rips the neighbour up (r35: one M2 short between
# a hold buffer's new net and an engine net, left through every pass). The
# nets that its last report names lose their wires, get their guides back and
# are routed once more, every other wire still FIXED.
if { [drt::detailed_route_num_drvs] > 0 } {
  set drc_file $::env(REPORTS_DIR)/5_route_fix_drc.rpt
  if { ![file exists $drc_file] } {
    error "the router left [drt::detailed_route_num_drvs] violations and wrote no report ($drc_file)"
  }
  set stream [open $drc_file]
  set drc_text [read $stream]
  close $stream
  set again {}
  foreach {- name} [regexp -all -inline {net:(\S+)} $drc_text] {
    set net [$block findNet $name]
    if { $net eq "NULL" } {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if { $net eq "NULL" } {
      error "net $name of the router's report is not found"
    }
    if { [$net isSpecial] || $net in $again } {
      continue
    }
    lappend again $net
  }
  if { [llength $again] == 0 } {
    error "the router left [drt::detailed_route_num_drvs] violations on no signal net"
  }
  foreach net $again {
    utl::warn FLW 534 "Router violation on [$net getName]: routing it again."
    fix_restore_guides $net $saved_guides
    set fixed [lsearch -all -inline -not -exact $fixed $net]
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    lappend retried [$net getName]
  }
  # The other routed nets keep their new wires: they are FIXED for this run.
  foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if { $net ni $again && [$net getWire] ne "NULL" && [fix_wire_type $net FIXED] } {
      lappend fixed $net
      set saved {}
      foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend saved [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] \
          [$box xMax] [$box yMax] [$guide isCongested]]
      }
      dict set saved_guides $name $saved
      $net clearGuides
    }
  }
  foreach net $again {
    fix_restore_guides $net $saved_guides
  }
  detailed_route {*}$::all_args
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

foreach net $fixed {
  fix_wire_type $net ROUTED
}
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    fix_restore_guides $net $saved_guides
  }
}

set violations [drt::detailed_route_num_drvs]
if { $violations > 0 } {
  utl::warn FLW 527 "Slew fix: the router left $violations violations."
}

# Every wire outside the changed set must be as the session read it.
set unchanged 0
set moved {}
dict for {name entries} [fix_wire_data $block] {
  if { ![dict exists $wires_before $name] } {
    continue
  }
  if { [dict get $wires_before $name] eq $entries } {
    incr unchanged
  } elseif { ![dict exists $changed $name] && $name ni $retried } {
    lappend moved $name
  }
}
utl::info FLW 528 "Slew fix: [dict size $changed] nets routed again, [llength $retried] more for\
  access points, $unchanged nets with their wires as read."
if { [llength $moved] > 0 } {
  utl::warn FLW 529 "Slew fix: [llength $moved] nets outside the changed set have new wires, first [lindex $moved 0]."
}

check_antennas -report_file $::env(REPORTS_DIR)/drt_fix_antennas.log
if { ![design_is_routed] } {
  design_is_routed -verbose
  error "Design has unrouted nets."
}
report_design_area
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb

# The extraction rewrites the wires in memory, so it comes after the write.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_route_fixed.spef
fix_read_spef $::env(RESULTS_DIR)/5_2_route_fixed.spef
fix_report "Routed, after slew fix"
foreach {- name corner limit slew} [fix_slew_violators] {
  puts [format "  %-60s %-5s slew %7.1f limit %7.1f" $name $corner $slew $limit]
}
foreach {name corner limit cap} [fix_cap_violators 0] {
  puts [format "  %-60s %-5s load %7.2f limit %7.2f" $name $corner $cap $limit]
}
