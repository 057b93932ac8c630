# ============================================================================
# eco_change.tcl       Late change on the routed base database
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/util.tcl

set base_odb   $::env(MSP_ECO_BASE)
set patch_file $::env(MSP_ECO_PATCH)
set results    $::env(RESULTS_DIR)

read_db $base_odb
set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
    source $::env(FASTROUTE_TCL)
} else {
    set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
        $::env(ROUTING_LAYER_ADJUSTMENT)
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

# ----------------------------------------------------------------------------
# Database edits
# ----------------------------------------------------------------------------

# The patch names cells and nets as the base netlist prints them. The
# database keeps brackets of escaped names escaped, so both spellings are
# tried.
proc eco_find {kind name} {
    set block [ord::get_db_block]
    set escaped [string map {[ \\[ ] \\]} $name]
    foreach candidate [list $name $escaped] {
        set object [expr {$kind eq "net" ? [$block findNet $candidate] : [$block findInst $candidate]}]
        if {$object ne "NULL"} {
            return $object
        }
    }
    return NULL
}

proc eco_net {name} {
    if {[eco_find net $name] ne "NULL"} {
        error "net $name already exists"
    }
    odb::dbNet_create [ord::get_db_block] $name
}

proc eco_cell {name master_name} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "no master $master_name"
    }
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    lappend ::eco_added $inst
}

# A pin is moved only from the net that the patch was computed on.
proc eco_connect {cell pin net_name old_name} {
    set inst [eco_find inst $cell]
    if {$inst eq "NULL"} {
        error "no cell $cell"
    }
    set iterm [$inst findITerm $pin]
    set net [eco_find net $net_name]
    if {$iterm eq "NULL" || $net eq "NULL"} {
        error "no pin $cell/$pin or no net $net_name"
    }
    set current [$iterm getNet]
    set current_name [expr {$current eq "NULL" ? "-" : [$current getName]}]
    if {$current eq "NULL" ? $old_name ne "-" : $current ne [eco_find net $old_name]} {
        error "$cell/$pin is on $current_name, the patch expects $old_name"
    }
    if {$current ne "NULL"} {
        $iterm disconnect
        dict set ::eco_touched [$current getName] 1
    }
    $iterm connect $net
    dict set ::eco_touched [$net getName] 1
}

proc eco_remove {cell master_name} {
    set inst [eco_find inst $cell]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master_name} {
        error "no cell $cell of $master_name"
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set ::eco_touched [$net getName] 1
        }
    }
    odb::dbInst_destroy $inst
    incr ::eco_removed_count
}

set eco_added {}
set eco_touched [dict create]
set eco_removed_count 0

global_route -start_incremental
source $patch_file

# Nets that the patch left without any pin are dropped with their wires.
set dropped 0
dict for {name _} $eco_touched {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset eco_touched $name
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        odb::dbNet_destroy $net
        incr dropped
    }
}
utl::info FLW 601 "ECO patch: [llength $eco_added] cells added, $eco_removed_count removed, $dropped nets dropped."

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------

proc eco_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The middle of the placed cells on a cell's nets, skipping macros, whose
# origin is far from their pins
proc eco_target {inst placed} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst || [[$neighbour getMaster] isBlock]} {
                continue
            }
            if {[dict exists $placed $neighbour]} {
                lassign [dict get $placed $neighbour] x y
                lappend xs $x
                lappend ys $y
            }
        }
    }
    if {![llength $xs]} {
        return {}
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    return [list [lindex $xs [expr {[llength $xs] / 2}]] [lindex $ys [expr {[llength $ys] / 2}]]]
}

set placed [dict create]
foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
        dict set placed $inst [eco_centre $inst]
    }
}

# Cells next to the base go first, then those joined only to new cells.
set waiting $eco_added
set targets [dict create]
while {[llength $waiting]} {
    set still {}
    foreach inst $waiting {
        set target [eco_target $inst $placed]
        if {$target eq ""} {
            lappend still $inst
        } else {
            dict set targets $inst $target
            dict set placed $inst $target
        }
    }
    if {[llength $still] == [llength $waiting]} {
        error "new cells without a placed neighbour: [lmap inst $still {$inst getName}]"
    }
    set waiting $still
}

# The strips kept free at the foot of the south channels are the soft
# blockages on the core's lower edge. A logic cell goes to the nearest strip
# within reach. A tie cell stays beside its load, and a new flop beside the
# clock leaf it joins.
set reserve_reach [expr {[info exists ::env(MSP_ECO_RESERVE_REACH)] ? $::env(MSP_ECO_RESERVE_REACH) : 150}]
set core [$block getCoreArea]
set strips {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft] && [$box yMin] == [$core yMin]} {
        lappend strips $box
    }
}

proc eco_into_strip {target strips reach} {
    lassign $target x y
    set best {}
    set best_distance {}
    foreach box $strips {
        set sx [expr {min(max($x, [$box xMin]), [$box xMax])}]
        set sy [expr {min(max($y, [$box yMin]), [$box yMax])}]
        set distance [expr {abs($x - $sx) + abs($y - $sy)}]
        if {$best_distance eq "" || $distance < $best_distance} {
            set best [list $sx $sy]
            set best_distance $distance
        }
    }
    if {$best_distance ne "" && $best_distance <= $reach} {
        return $best
    }
    return $target
}

# Row occupancy
set fill_masters $::env(FILL_CELLS)
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set rows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
}
set taken [dict create]
set fill_rows [dict create]
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    if {[[$inst getMaster] getName] in $fill_masters} {
        dict lappend fill_rows [$box yMin] $inst
        continue
    }
    for {set y [expr {[$box yMin] - ([$box yMin] - [$core yMin]) % $row_height}]} {$y < [$box yMax]} \
        {incr y $row_height} {
        dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        continue
    }
    set box [$blockage getBBox]
    for {set y [expr {[$box yMin] - ([$box yMin] - [$core yMin]) % $row_height}]} {$y < [$box yMax]} \
        {incr y $row_height} {
        dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
}

# The nearest span on a row that holds no cell but fill, searched over the
# rows within reach of the target, on the row's site grid.
proc eco_spot {x y width reach} {
    set best {}
    set best_distance {}
    dict for {row_y segments} $::rows {
        if {abs($row_y + $::row_height / 2 - $y) > $reach} {
            continue
        }
        set intervals [lsort -integer -index 0 [expr {[dict exists $::taken $row_y] ? [dict get $::taken $row_y] : {}}]]
        foreach segment $segments {
            lassign $segment row_low row_high site orient
            set free_low $row_low
            foreach interval [concat $intervals [list [list $row_high $row_high]]] {
                lassign $interval low high
                if {$high <= $row_low} {
                    continue
                }
                set free_high [expr {min($low, $row_high)}]
                set first [expr {$row_low + (($free_low - $row_low + $site - 1) / $site) * $site}]
                set last [expr {$row_low + (($free_high - $width - $row_low) / $site) * $site}]
                if {$last >= $first} {
                    set wanted [expr {$row_low + round(double($x - $width / 2 - $row_low) / $site) * $site}]
                    set spot_x [expr {min(max($wanted, $first), $last)}]
                    set distance [expr {abs($spot_x + $width / 2 - $x) + abs($row_y + $::row_height / 2 - $y)}]
                    if {$best_distance eq "" || $distance < $best_distance} {
                        set best [list $spot_x $row_y $orient]
                        set best_distance $distance
                    }
                }
                set free_low [expr {max($free_low, $high)}]
                if {$free_low >= $row_high} {
                    break
                }
            }
        }
    }
    return $best
}

# Fill under each new cell is removed, so that the other cells can stay
# locked while the legalizer runs. Fill goes back once routing is done.
proc eco_clear {x y width} {
    if {![dict exists $::fill_rows $y]} {
        return 0
    }
    set cleared 0
    set kept {}
    foreach inst [dict get $::fill_rows $y] {
        set box [$inst getBBox]
        if {[$box xMax] > $x && [$box xMin] < $x + $width} {
            odb::dbInst_destroy $inst
            incr cleared
        } else {
            lappend kept $inst
        }
    }
    dict set ::fill_rows $y $kept
    return $cleared
}

set cleared 0
foreach inst $eco_added {
    set target [dict get $targets $inst]
    if {![regexp {^(TIE|SDF|DFF)} [[$inst getMaster] getName]]} {
        set target [eco_into_strip $target $strips [expr {$reserve_reach * $micron}]]
    }
    set width [[$inst getMaster] getWidth]
    set spot [eco_spot {*}$target $width [expr {$reserve_reach * $micron}]]
    if {$spot eq ""} {
        error "no free span for [$inst getName] within $reserve_reach um of its target"
    }
    lassign $spot x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict lappend taken $y [list $x [expr {$x + $width}]]
    incr cleared [eco_clear $x $y $width]
}
utl::info FLW 602 "ECO placement: $cleared fill cells removed under the new cells."

# Only the new cells may move.
set added [dict create]
foreach inst $eco_added {
    dict set added $inst 1
}
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $added $inst]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose
foreach inst $eco_added {
    lassign [eco_centre $inst] x y
    utl::info FLW 603 [format "%s %s at (%.3f, %.3f)" [$inst getName] [[$inst getMaster] getName] \
        [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
            dict set eco_touched [[$iterm getNet] getName] 1
        }
    }
}

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------

global_connect
dict for {name _} $eco_touched {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
utl::info FLW 604 "ECO routing: [dict size $eco_touched] nets to route again."
global_route -end_incremental

# In a fresh session the detailed router routes every net that has guides,
# wired or not, and rips up and routes again a ROUTED net without guides
# wherever it meets a violation. Two ways to route the patch, chosen by
# MSP_ECO_LAYOUT_ROUTE:
#
# changed (the default): only the changed nets are routed. Every other net
#   keeps its wires, made FIXED so that the router takes them as obstacles
#   and never rips them up, and loses its guides for the route. A kept net
#   whose wires on M1 or M2, or a via from them, run over a new cell would
#   hold the tracks to that cell's pins, so it is routed again from its
#   guides too. This is the base revision's fix stage's way
#   (flow/route_fix.tcl), which routed 83 nets of r35's layout with no
#   violation left. Without the FIXED type (run r30, on r28's layout) the
#   router ripped up kept nets over the whole die and left 1,209 violations
#   after its first pass.
# all: every signal net loses its wires and keeps its guides (the kept nets'
#   guides are the base's own global routes, the changed nets' those of the
#   incremental round above), and the router routes the block again from
#   them, as the base's detailed route did. Cells, the clock tree and the
#   power grid stay as they are; the extracted wires of the whole block
#   change (run r34: 11 pins over the slew limit at SS where its base had
#   10).
source $::env(MSP_FLOW_DIR)/kept_wires.tcl

set eco_route_mode [expr {[env_var_exists_and_non_empty MSP_ECO_LAYOUT_ROUTE] ? $::env(MSP_ECO_LAYOUT_ROUTE) : "changed"}]
if {$eco_route_mode ni {all changed}} {
    error "MSP_ECO_LAYOUT_ROUTE is '$eco_route_mode': all or changed"
}
set saved_guides [dict create]
set fixed {}
set wires_before [kept_wire_data $block]
if {$eco_route_mode eq "all"} {
    set unrouted 0
    set unguided {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr unrouted
        }
        if {[llength [$net getGuides]] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend unguided [$net getName]
        }
    }
    if {[llength $unguided] > 0} {
        error "[llength $unguided] nets with two or more pins have no guides, first [lindex $unguided 0]"
    }
    utl::info FLW 607 "ECO routing: wires destroyed on $unrouted nets, all routed again from their guides."
} else {
    set new_boxes {}
    foreach inst $eco_added {
        set box [$inst getBBox]
        lappend new_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set halfwidth [expr {round(0.02 * $micron)}]
    set crossing 0
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {[$net isSpecial] || $wire eq "NULL" || [dict exists $eco_touched [$net getName]]} {
            continue
        }
        if {![kept_wire_crosses $wire $new_boxes {M1 M2} $halfwidth]} {
            continue
        }
        if {[llength [$net getGuides]] == 0} {
            error "net [$net getName] runs over a new cell and has no guides"
        }
        if {[$net getSigType] eq "CLOCK"} {
            utl::info FLW 608 "Clock net [$net getName] runs over a new cell."
        }
        odb::dbWire_destroy $wire
        dict set eco_touched [$net getName] 1
        incr crossing
    }
    utl::info FLW 609 "ECO routing: $crossing kept nets run over the new cells and are routed again from their guides."
    set kept 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} {
            continue
        }
        if {[kept_wire_type $net FIXED]} {
            lappend fixed $net
        }
        dict set saved_guides [$net getName] [kept_guides $net]
        $net clearGuides
        incr kept
    }
    dict for {name _} $eco_touched {
        set net [$block findNet $name]
        if {[llength [$net getGuides]] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            error "net $name, changed by the patch, has no guides"
        }
    }
    utl::info FLW 606 "ECO routing: $kept nets keep their wires ([llength $fixed] made FIXED), [dict size $eco_touched] routed."
}

set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
    lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}

# A net that the router must route again loses its wires, takes back its
# guides and its FIXED type, and joins the routed set.
proc eco_route_again {net} {
    kept_restore_guides $net $::saved_guides
    set ::fixed [lsearch -all -inline -not -exact $::fixed $net]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    dict set ::eco_touched [$net getName] 1
}

# The router can stop on a pin without an access point on a net that the
# patch did not touch (DRT-1231). That net's wires are destroyed as well and
# the route is run again. The Tcl error carries only the message's number,
# so the pin is read from the router's log, under any number and in either
# of its two wordings.
for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$route_args} message]
    set route_log [utl::teeStringEnd]
    if {!$failed} {
        break
    }
    if {$attempt > 3 || (![regexp {\[ERROR DRT-\d+\] No access point for (\S+)/([^/ ]+) \(} $route_log -> cell pin]
          && ![regexp {\[ERROR DRT-\d+\] Pin (\S+)/([^/ ]+) does not have access point} $route_log -> cell pin])} {
        error $message
    }
    set inst [eco_find inst $cell]
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin]}]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "no net on $cell/$pin, named by the router"
    }
    set net [$iterm getNet]
    # A net already without wires and with its guides would be routed the
    # same way again, so the route would stop at the same pin.
    if {[$net getWire] eq "NULL" && [llength [$net getGuides]] > 0} {
        error "no access point on $cell/$pin, whose net [$net getName] was already being routed"
    }
    utl::warn FLW 605 "No access point on $cell/$pin, routing [$net getName] again."
    eco_route_again $net
}

# A violation between a routed net and a FIXED neighbour can't be mended by
# the router, which never rips the neighbour up. The nets that its last
# report names lose their wires, take back their guides and are routed once
# more, every other wire FIXED, the nets routed above included.
if {$eco_route_mode eq "changed" && [drt::detailed_route_num_drvs] > 0} {
    set drc_file $::env(REPORTS_DIR)/6_eco_drc.rpt
    if {![file exists $drc_file]} {
        error "the router left [drt::detailed_route_num_drvs] violations and wrote no report ($drc_file)"
    }
    set stream [open $drc_file]
    set drc_text [read $stream]
    close $stream
    set again {}
    foreach {- name} [regexp -all -inline {net:(\S+)} $drc_text] {
        set net [eco_find net [string map {\\ {}} $name]]
        if {$net eq "NULL"} {
            set net [$block findNet $name]
        }
        if {$net eq "NULL"} {
            error "net $name of the router's report is not found"
        }
        if {![$net isSpecial] && $net ni $again} {
            lappend again $net
        }
    }
    if {[llength $again] == 0} {
        error "the router left [drt::detailed_route_num_drvs] violations on no signal net"
    }
    foreach name [dict keys $eco_touched] {
        set net [$block findNet $name]
        if {$net eq "NULL" || $net in $again || [$net getWire] eq "NULL"} {
            continue
        }
        if {[kept_wire_type $net FIXED]} {
            lappend fixed $net
        }
        dict set saved_guides $name [kept_guides $net]
        $net clearGuides
    }
    foreach net $again {
        utl::warn FLW 610 "Router violation on [$net getName]: routing it again."
        eco_route_again $net
    }
    detailed_route {*}$route_args
}

foreach net $fixed {
    kept_wire_type $net ROUTED
}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        kept_restore_guides $net $saved_guides
    }
}

set violations [drt::detailed_route_num_drvs]
if {$violations > 0} {
    utl::warn FLW 611 "ECO routing: the router left $violations violations."
}
# In the changed way, every wire outside the routed set must be as read.
if {$eco_route_mode eq "changed"} {
    set unchanged 0
    set moved {}
    dict for {name entries} [kept_wire_data $block] {
        if {![dict exists $wires_before $name] || [dict exists $eco_touched $name]} {
            continue
        }
        if {[dict get $wires_before $name] eq $entries} {
            incr unchanged
        } else {
            lappend moved $name
        }
    }
    utl::info FLW 612 "ECO routing: [dict size $eco_touched] nets routed, $unchanged nets with their wires as read."
    if {[llength $moved] > 0} {
        utl::warn FLW 613 "ECO routing: [llength $moved] nets outside the routed set have new wires, first [lindex $moved 0]."
    }
}
if {![design_is_routed]} {
    error "nets are left unrouted"
}

# ----------------------------------------------------------------------------
# Fill and results
# ----------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $results/6_final.odb
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $results/6_final.def
write_verilog $results/6_final.v -remove_cells [find_physical_only_masters]
