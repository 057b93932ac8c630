# ============================================================================
# eco.tcl              Timing repair on global routes and on the routed database
# ============================================================================

# Sourced in two places, each in a session that holds the database and its
# global routes. flow/grt_ports.tcl sources it after global routing
# (::eco_stage global_route): timing on the global routes' parasitics, set
# up as sign-off sets it, setup and hold repaired with margins for what
# detailed routing adds, and the changes routed globally. flow/route_eco.tcl
# sources it on the routed database, in a session of its own: timing on the
# routed wires' extraction (flow/route_rcx.tcl), the same repairs, and a new
# detailed route (of every net, or of the changed nets only; see
# MSP_ECO_ROUTE_MODE below).
#
# Both callers source it inside a procedure of the flow's, so the settings
# that the procedures below read are declared global.
#
# Set MSP_ECO = 0 to leave out both repairs, and
# MSP_GRT_ECO = 0 (read by grt_ports.tcl) to leave out only the one on global
# routes.

if { [info exists ::env(MSP_ECO)] && !$::env(MSP_ECO) } {
  utl::info FLW 501 "Repair of flow/eco.tcl skipped (MSP_ECO = 0)."
  return
}

source $::env(MSP_FLOW_DIR)/hold_cells.tcl

global eco_hold_margin eco_setup_margin eco_hold_guard eco_delay_cell eco_patch_rounds eco_patch_setup eco_stage \
  eco_hold_buffers

# The same repair runs after global routing (grt_ports.tcl sets ::eco_stage
# to global_route), on the global router's parasitics and with margins for
# what routing adds: r21 read setup 29 ps and hold 14 ps worse on the routed
# wires than on the global routes of the same layout. It then ends with the
# incremental global route, before any routing of wires.
set eco_stage [expr { [info exists ::eco_stage] ? $::eco_stage : "routed" }]

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# The margin is the flow's own, less the allowance it carried for reading
# better than sign-off. With the timing set up below the two agree, and a
# margin of 15 ps asks more than some endpoints can give (u_regs/read_hold_q
# has 7 ps of setup and 8 ps of hold), so the repair refuses them.
set eco_hold_margin  [expr {[info exists ::env(MSP_ECO_HOLD_MARGIN)] ? $::env(MSP_ECO_HOLD_MARGIN) : 5}]
set eco_setup_margin [expr {[info exists ::env(MSP_ECO_SETUP_MARGIN)] ? $::env(MSP_ECO_SETUP_MARGIN) : 0}]
# The hold repair guards its own setup margin, which is the setup repair's
# on the routed database.
set eco_hold_guard   $eco_setup_margin
# On global routes the margins cover what the detailed routes cost: r25
# read setup 49 ps and hold 17.6 ps (at FF) worse at sign-off than its
# repair had read on the global routes (+6.7 and +8.1 ps), against margins
# of 25 and 10 ps. The hold repair keeps guarding 25 ps of setup, so that
# paths tight in both stay repairable for hold.
if { $eco_stage eq "global_route" } {
  set eco_hold_margin  [expr {[info exists ::env(MSP_GRT_HOLD_MARGIN)] ? $::env(MSP_GRT_HOLD_MARGIN) : 20}]
  set eco_setup_margin [expr {[info exists ::env(MSP_GRT_SETUP_MARGIN)] ? $::env(MSP_GRT_SETUP_MARGIN) : 50}]
  set eco_hold_guard   [expr {[info exists ::env(MSP_GRT_HOLD_GUARD)] ? $::env(MSP_GRT_HOLD_GUARD) : 25}]
}
set eco_delay_cell   [expr {[info exists ::env(MSP_ECO_DELAY_CELL)] ? $::env(MSP_ECO_DELAY_CELL) : "HB4xp67_ASAP7_75t_R"}]
# One round: after a round's insert_buffer calls, reading the paths that
# find_timing_paths returns stopped openroad three times in run r27 (points:
# an assertion in Path::prevArc, then signal 11 with a report in between;
# endpoint: signal 11). A later round is run only when asked for.
set eco_patch_rounds [expr {[info exists ::env(MSP_ECO_PATCH_ROUNDS)] ? $::env(MSP_ECO_PATCH_ROUNDS) : 1}]

# A patch cell is put only on a path with this much setup slack (ps), about
# twice the delay cell's own at the slow corner.
set eco_patch_setup  [expr {[info exists ::env(MSP_ECO_PATCH_SETUP)] ? $::env(MSP_ECO_PATCH_SETUP) : 100}]

# The resizer's hold repair can work on one endpoint that it can't mend for
# hours, adding cells all the while (r35: u_store/ps_write_event/SI, then
# u_feedback/pf_data[12]/D, on global routes), and neither -max_iterations
# nor -max_passes stops it. Its buffer limit does (RSZ-0060), so the repair
# is given one, in percent of the design's cells, and what it leaves goes to
# the hold patch. 0.5% is about 750 cells, over twice the 308 hold buffers
# of r35's repair after the tree and over four times the routed repair's 159
# of r33.
set eco_hold_buffers [expr {[info exists ::env(MSP_ECO_HOLD_BUFFERS)] ? $::env(MSP_ECO_HOLD_BUFFERS) : 0.5}]

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------

# The kit has one set of extraction rules, so both corners take the same
# parasitics, as the sign-off extraction does. Its SPEF names the nets under
# kept modules without the escape before the slash, so this database reads
# its own extraction, which carries the same values.
#
# The extraction orders each net's wires in the database and, on r21's
# layout, rewrote them: a sampled net with 34 entries of wire data kept 6
# after extract_parasitics, and the detailed router then read 1.7 million
# violations a third into its first pass (run r23). So the routed database
# is extracted in a session of its own (flow/route_rcx.tcl), which writes
# only the SPEF, and a session that writes the database never extracts
# before it has written it.
proc eco_extract { spef } {
  if { ![info exists ::eco_rcx_corner] } {
    define_process_corner -ext_model_index 0 X
    set ::eco_rcx_corner X
  }
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
}

proc eco_read_spef { spef } {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# The SDC picks the reference register of each port budget by the clock
# arrivals it sees when it is read. Read before the parasitics, it picked
# u_equalizer/u_lane_a/product_im_q[10], 26 ps early at the fast corner,
# and every port path then read up to 26 ps worse in hold than at
# sign-off. So it is read with the wires annotated, and the SPEF is read
# again after it, as sign-off does, because its arrival queries keep each
# net's reduced model.
proc eco_constrain { spef } {
  eco_read_spef $spef
  set ::clock_tree_built 1
  read_sdc $::env(MSP_FUNC_SDC)
  set_propagated_clock [all_clocks]
  eco_read_spef $spef
}

proc eco_report { title } {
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
  report_tns -max -digits 1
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

# Hold patch: a delay cell at the first load of each failing path, placed on
# that load. The resizer places its hold buffer halfway along the driver's
# net and sizes it at the slow corner. Where that net is a long wire (the
# scan inputs run 150 um from their port buffers), the cell splits the wire,
# the wire's own delay and the slow slew at the flop go with it, and at the
# fast corner little is gained. A cell on the first load keeps the wire
# ahead of it.
proc eco_hold_patch { block cell margin rounds } {
  set micron [$block getDbUnitsPerMicron]
  set added 0
  if { ![info exists ::eco_patch_count] } {
    set ::eco_patch_count 0
  }
  for {set round 1} {$round <= $rounds} {incr round} {
    # After a round's insertions a path's points can't be read: openroad
    # stopped in PathExpanded::expand on round 2, on an assertion in
    # Path::prevArc (signal 6) and, with a report searching the design
    # again in between, on signal 11 (run r27). Later rounds take only each
    # path's endpoint, but that reading stopped on signal 11 too, so the
    # flow runs one round (eco_patch_rounds above).
    if { $round > 1 } {
      eco_report "Before hold patch round $round"
    }
    # An insertion frees the path objects, so the loads are collected first.
    set loads {}
    foreach path [find_timing_paths -path_delay min -slack_max [expr {$margin - 0.001}] \
                    -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack] {
      if { $round == 1 } {
        set points [get_property $path points]
        if { [llength $points] < 2 } {
          continue
        }
        set candidates [list [get_property [lindex $points 1] pin] [get_property $path endpoint]]
      } else {
        set candidates [list [get_property $path endpoint]]
      }
      # The cell delays every path through its load, so the load must have
      # the setup slack, not only the failing endpoint: on r22's global
      # routes a cell at pf_ready's port buffer, for the hold of
      # u_feedback/skid_valid_q, took setup at u_feedback/pf_data[28] to
      # -86.0 ps (run r24). Where the first load lacks it, the endpoint's
      # own pin is taken.
      foreach load $candidates {
        if { [sta::is_clock $load] || [$load is_top_level_port] } {
          continue
        }
        if { [get_property $load slack_max] < $::eco_patch_setup } {
          continue
        }
        dict set loads [get_full_name $load] 1
        break
      }
    }
    if { [dict size $loads] == 0 } {
      break
    }
    foreach name [dict keys $loads] {
      set load [get_pins $name]
      set location [[sta::sta_to_db_inst [$load instance]] getLocation]
      set x [expr {double([lindex $location 0]) / $micron}]
      set y [expr {double([lindex $location 1]) / $micron}]
      set number [incr ::eco_patch_count]
      insert_buffer -buffer_cell $cell -load_pins $load -location [list $x $y] \
        -buffer_name eco_hold_$number -net_name eco_hold_net_$number
      incr added
    }
    utl::info FLW 504 "Hold patch round $round: [dict size $loads] delay cells."
  }
  return $added
}

set block [ord::get_db_block]
set spef  $::env(RESULTS_DIR)/5_2_route_eco.spef
set route_mode [expr { [info exists ::env(MSP_ECO_ROUTE_MODE)] ? $::env(MSP_ECO_ROUTE_MODE) : "all" }]
if { $route_mode ni {all changed} } {
  error "MSP_ECO_ROUTE_MODE is '$route_mode': all or changed"
}

if { $eco_stage eq "global_route" } {
  estimate_parasitics -global_routing
  set ::clock_tree_built 1
  read_sdc $::env(MSP_FUNC_SDC)
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
  eco_report "Global route, before repair"
} else {
  if { ![file exists $spef] } {
    error "no extraction of the routed database ($spef): flow/route_rcx.tcl writes it in a session of its own"
  }
  eco_constrain $spef
  # With only the SPEF read, the estimator has no source of parasitics, so
  # every net that a repair changed lost its routed values and was timed by
  # wire load (EST-0027, no wire at all here): r23's repair read +0.4 ps of
  # setup and its layout -82.2 ps at sign-off. In mode all (see
  # MSP_ECO_ROUTE_MODE below) the source is set to the detailed routes after
  # the port pass: unchanged nets keep the extraction, and each net that the
  # resizer changes is routed globally and estimated on that route.
  eco_report "Routed, before repair"
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

remove_fillers
set nets_before  [eco_net_signatures $block]
set cells_before [eco_cell_signatures $block]

# How the routed-database repair times the nets it changes
# (MSP_ECO_CHANGED_RC). With only the SPEF read the estimator has no source
# of parasitics, so each net that a repair changed was timed by wire load,
# with no wire at all (EST-0027): r23's repair read +0.4 ps of setup and its
# layout -82.2 ps at sign-off. With placement (the default) the estimator's
# source is set to placement once the port pass has made its own edits, so
# that each changed net gets a Steiner estimate on the flow's layer values
# and unchanged nets keep the extraction (run r26: the hold repair then
# started from the same -56.5 ps as without it and put 257 buffers in, not
# 303). The resizer then runs outside any incremental round of the global
# router (inside one, the setup repair stopped with GRT-0703, r26), so the
# changed nets get no guides of their own: the block is routed globally
# again before the detailed route, which needs MSP_ECO_ROUTE_MODE = all.
# A source of global routes was tried too (r26) and put the global routes'
# estimates on every net, so it is not offered. none keeps the wire-load
# timing of r23.
set eco_changed_rc [expr { [info exists ::env(MSP_ECO_CHANGED_RC)] ? $::env(MSP_ECO_CHANGED_RC) : "placement" }]
if { $eco_changed_rc ni {none placement} } {
  error "MSP_ECO_CHANGED_RC is '$eco_changed_rc': none or placement"
}
set eco_routed_rc [expr { $eco_stage eq "routed" && $eco_changed_rc eq "placement" }]
if { $eco_routed_rc && $route_mode ne "all" } {
  error "MSP_ECO_CHANGED_RC = placement needs MSP_ECO_ROUTE_MODE = all"
}

# Port registers that the routed wires put outside their window are hung on a
# nearer clock net first, so that the repairs below see their new arrival.
# The estimator's source is set only after them: from then on it keeps each
# net that an edit outside the resizer touches, and the resizer's next
# command stops on it with EST-0104 (r24, r26).
source $::env(MSP_FLOW_DIR)/route_ports.tcl
if { $eco_routed_rc } {
  route_ports
  est::set_parasitics_src placement
} else {
  global_route -start_incremental
  route_ports
}

# On global routes, the estimator keeps each net that an edit outside the
# resizer touched (the port taps here, the hold patch below) in a set of
# invalid parasitics, and the resizer's next command stops on it with
# EST-0104 (inconsistent parasitics state; a copy of r22's global routes,
# run r24). An estimate on global routes leaves that set as it is, and only
# the placement estimate empties it, so each such edit is legalized and
# routed globally, and both estimates are made, the global routes' last. The
# resizer's own commands route what they change themselves, so on global
# routes they run outside an incremental round of the router's.
proc eco_grt_settle { } {
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -placement
  estimate_parasitics -global_routing
}
if { $eco_stage eq "global_route" } {
  eco_grt_settle
}

# The SDC holds scan_en by case analysis, so no repair has seen the slew of
# its buffer tree (flow/scan/stitch.tcl). It is repaired here with the case
# lifted.
# On global routes slew and capacitance are repaired with margins, since
# r25's detailed routes left 121 pins up to 0.441 ns against 0.32 (38%
# over) and one output at 27.2 fF against 23.04 (18% over) after a repair
# here without them.
if { $eco_stage eq "global_route" } {
  set ::env(SLEW_MARGIN) [expr {[info exists ::env(MSP_GRT_SLEW_MARGIN)] ? $::env(MSP_GRT_SLEW_MARGIN) : 20}]
  set ::env(CAP_MARGIN)  [expr {[info exists ::env(MSP_GRT_CAP_MARGIN)] ? $::env(MSP_GRT_CAP_MARGIN) : 20}]
}
unset_case_analysis [get_ports scan_en]
repair_design_helper
set_case_analysis 0 [get_ports scan_en]
eco_report "After repair_design"

proc eco_repair_hold { { patch 1 } } {
  global eco_hold_guard eco_hold_margin eco_stage eco_delay_cell eco_patch_rounds eco_hold_buffers
  set block [ord::get_db_block]
  if { [catch {repair_timing -hold -setup_margin $eco_hold_guard -hold_margin $eco_hold_margin \
                 -max_buffer_percent $eco_hold_buffers -verbose} message] } {
    if { ![string match *RSZ-0060* $message] } {
      error $message
    }
    utl::warn FLW 515 "Hold repair stopped at its limit of $eco_hold_buffers% buffers."
  }
  eco_report "After hold repair"
  if { !$patch } {
    return
  }

  # The patch reads paths only after a report has searched the design again,
  # because openroad crashed (signal 11) in a path read straight after the
  # resizer.
  if { $eco_stage eq "global_route" } {
    global_route -start_incremental
  }
  eco_hold_patch $block $eco_delay_cell 0 $eco_patch_rounds
  if { $eco_stage eq "global_route" } {
    eco_grt_settle
  }
  eco_report "After hold patch"
}

# SLVT cells are on the flow's don't-use list (flow/synth.mk) everywhere
# but here: the setup repair may swap a cell on a failing path to SLVT, and
# no other repair, buffer or hold cell takes it. The share is measured by
# make vt-share against the specification's 35%.
proc eco_repair_setup { } {
  global eco_setup_margin
  # The SLVT twins of cells that the flow bars for other reasons
  # (fractional drives, clock gates, DFFHQx4) stay barred. flow/hold_cells.tcl
  # takes the fractional drives off the session's list, so they are named.
  set barred [concat {*x1p*_ASAP7* *xp*_ASAP7*} \
                [lsearch -all -inline -not -exact $::env(DONT_USE_CELLS) *_ASAP7_75t_SL]]
  set slvt {}
  foreach cell [get_lib_cells */*_ASAP7_75t_SL] {
    set name [get_name $cell]
    set keep 1
    foreach pattern $barred {
      if { [string match $pattern $name] } {
        set keep 0
        break
      }
    }
    if { $keep } {
      lappend slvt $cell
    }
  }
  if { [llength $slvt] == 0 } {
    utl::error FLW 512 "No SLVT cells are loaded for the setup repair."
  }
  utl::info FLW 514 "Setup repair: [llength $slvt] SLVT library cells freed."
  unset_dont_use $slvt
  repair_timing -setup -setup_margin $eco_setup_margin -hold_margin 0 -repair_tns 100 -verbose
  set_dont_use $slvt
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match *_ASAP7_75t_SL [[$inst getMaster] getName]] } {
      incr count
    }
  }
  utl::info FLW 513 "Setup repair: $count SLVT cells in the design."
  eco_report "After setup repair"
}

# On the routed database hold is repaired first. The resizer guards setup
# only against the design's worst slack. While setup missed by 62 ps, its
# hold buffers on the pf_ready paths took pf_data[10] from +57 to -41 ps of
# setup, and the setup repair then left pf_data[1] 7 ps short of hold at the
# fast corner. A second hold round made that -11 ps, so it is not run.
#
# On global routes setup is repaired first: in that order the setup repair
# took r22's global routes from -78.0 to +7.5 ps but removed buffers that
# the hold repair had just put in (RSZ-0059, 17 removed), and hold at the
# fast corner went from +2.5 to -42.3 ps (u_store/valid_q[13]/D, 666 ps in
# all; run r24). The hold repair after it guards the setup margin.
if { $eco_stage eq "global_route" } {
  eco_repair_setup
  eco_repair_hold
} elseif { !$eco_routed_rc } {
  eco_repair_hold
  eco_repair_setup
} else {
  # With changed nets estimated, the hold patch, an edit outside the
  # resizer, comes last, since the resizer's next command would stop on the
  # nets it touched (EST-0104). It checks each load's setup slack itself.
  eco_repair_hold 0
  eco_repair_setup
  eco_hold_patch $block $eco_delay_cell 0 $eco_patch_rounds
  eco_report "After hold patch"
}

# Cells that the repair left alone keep their places; new and resized cells
# are legalized around them.
if { $eco_stage eq "global_route" } {
  global_route -start_incremental
}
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
eco_report "Legalized, old parasitics on unchanged nets"

if { $eco_stage eq "global_route" } {
  global_route -end_incremental
  estimate_parasitics -placement
  estimate_parasitics -global_routing
  eco_report "Global route, after repair"
  route_ports 0
  return
}

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------

# Each net whose pins changed or moved loses its wires before the global
# router ends its incremental round, so that it gets new guides.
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

# The nets named in the router's last violations are routed again too, with
# the guides they had (r21 left u_store/fb_rdata[128] against a pin of
# u_store/u_eq3/u_macro on M4).
set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
if { [file exists $drc_report] } {
  set stream [open $drc_report]
  set named {}
  foreach line [split [read $stream] "\n"] {
    foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
      dict set named $name 1
    }
  }
  close $stream
  foreach name [dict keys $named] {
    # The report escapes brackets as the database does; a name is tried
    # as written and without its escapes.
    set net [$block findNet $name]
    if { $net eq "NULL" } {
      set net [$block findNet [string map {\\ ""} $name]]
    }
    if { $net eq "NULL" } {
      utl::warn FLW 507 "Net $name of the router's violations is not in the database."
      continue
    }
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
      utl::info FLW 508 "Net $name, named in the router's violations, is routed again."
    }
  }
}
# Nets that an earlier route of the same repair stopped on with DRT-1231
# (MSP_ECO_ROUTE_AGAIN, a list of net names) lose their wires here and keep
# their guides, so that the router takes them from the start: a retry after
# the stop costs a whole new route of the die (run r23: pin access and three
# passes, 1 h 40 min on 12 threads).
if { [info exists ::env(MSP_ECO_ROUTE_AGAIN)] } {
  foreach name $::env(MSP_ECO_ROUTE_AGAIN) {
    set net [$block findNet $name]
    if { $net eq "NULL" } {
      error "net $name of MSP_ECO_ROUTE_AGAIN is not in the database"
    }
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    utl::info FLW 509 "Net $name (MSP_ECO_ROUTE_AGAIN) is routed again."
  }
}
if { $eco_routed_rc } {
  # The repair ran outside an incremental round, so the whole block is
  # routed globally again, with every wire gone, as the flow's global route
  # step does (2 min on r21's layout, no overflow; r26).
  foreach net [$block getNets] {
    if { ![$net isSpecial] && [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route {*}$::env(GLOBAL_ROUTE_ARGS)
} else {
  global_route -end_incremental
}

# The router then routes, in a fresh session, every net that has guides,
# wired or not: on r21's layout it laid new wires over the old ones of all
# 144,000 nets (1.7 million violations a third into its first pass). Two
# ways out, chosen by MSP_ECO_ROUTE_MODE:
#
# all (the default): every signal net loses its wires and keeps its guides,
#   and the router routes the whole block again from the global routes, as
#   the first detailed route did. That costs a whole route (1 h 55 min on 12
#   threads in r21), about what the other way costs anyway in a fresh session.
# changed: a net that keeps its wires loses its guides, so that the router
#   routes only the changed nets and takes the others as fixed neighbours.
#   Its first passes converged on r21's layout (5,599 and 1,418 violations),
#   but from its third pass, which rips up every net in a window with a
#   violation, it stopped twice with DRT-1231 on a pin of a kept net
#   (k1_low_q[4]/SE, then precoder_word_q[88]/SI; run r23), and each retry
#   below costs a whole new route of the die.
set ::eco_saved_guides [dict create]
if { $route_mode eq "all" } {
  set unrouted 0
  set unguided {}
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr unrouted
    }
    if { [llength [$net getGuides]] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
      lappend unguided [$net getName]
    }
  }
  utl::info FLW 510 "Routed-database repair: wires destroyed on $unrouted nets, all routed again from their guides."
  if { [llength $unguided] > 0 } {
    utl::warn FLW 511 "[llength $unguided] nets with two or more pins have no guides, first [lindex $unguided 0]."
  }
} elseif { $route_mode eq "changed" } {
  # The kept nets' guides are kept aside, for a net that the router later
  # needs to route again (DRT-1231 below).
  set kept 0
  foreach net [$block getNets] {
    if { ![$net isSpecial] && [$net getWire] ne "NULL" } {
      set saved {}
      foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend saved [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] \
          [$box xMax] [$box yMax] [$guide isCongested]]
      }
      dict set ::eco_saved_guides [$net getName] $saved
      $net clearGuides
      incr kept
    }
  }
  utl::info FLW 506 "Routed-database repair: guides cleared on $kept nets that keep their wires."
} else {
  error "MSP_ECO_ROUTE_MODE is '$route_mode': all or changed"
}

proc eco_restore_guides { net } {
  if { [llength [$net getGuides]] > 0 || ![dict exists $::eco_saved_guides [$net getName]] } {
    return
  }
  foreach guide [dict get $::eco_saved_guides [$net getName]] {
    lassign $guide layer via_layer x0 y0 x1 y1 congested
    odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested
  }
}

if { [info exists ::all_args] } {
  set route_args $::all_args
} else {
  set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1]
}

# The router can stop on a pin without an access point on a net that the
# repair did not touch (DRT-1231). That net's wires are destroyed as well and
# the route is run again. The Tcl error carries only the message's number,
# so the pin is read from the router's log, in either of its two wordings
# (r23 stopped in its third pass on "Pin ... does not have access point").
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$route_args} message]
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
  # A net already without wires and with its guides would be routed the same
  # way again, so the route would stop at the same pin.
  if { [$net getWire] eq "NULL" && [llength [$net getGuides]] > 0 } {
    error "no access point on $cell/$pin, whose net [$net getName] was already being routed"
  }
  utl::warn FLW 505 "No access point on $cell/$pin, routing [$net getName] again."
  eco_restore_guides $net
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}

# The routed result is read again only once the database is written:
# route_eco.tcl calls this after writing it.
proc eco_final_report { spef } {
  eco_extract $spef
  eco_read_spef $spef
  eco_report "Routed, after repair"
  route_ports 0
}
