# ============================================================================
# kept_wires.tcl       Routing a few nets among wires that stay as they are
# ============================================================================

# Procedures for a detailed route of a few changed nets on a routed
# database, every other wire kept: the late change's layout step
# (flow/eco_change.tcl) sources this file. flow/route_fix.tcl holds the same
# procedures under the prefix fix_, written before this file; they are the
# same code, and that script is left as it is because any change to it runs
# the base revision's fix stage again.

# Each net's wire data, entry by entry, to tell later which wires changed.
proc kept_wire_data { block } {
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

# A wire's paths carry their type. The router takes a net whose wire is
# FIXED as an obstacle and never rips it up, while a ROUTED net without
# guides is ripped up and routed again wherever it meets a violation. The
# wire is encoded again, entry by entry, with the new type; a wire with
# entries this does not copy is left as it is.
proc kept_wire_type { net type } {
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
proc kept_wire_crosses { wire boxes layers halfwidth } {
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

# A net's guides as a list, so that they can be cleared and put back.
proc kept_guides { net } {
  set saved {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend saved [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] \
      [$box xMax] [$box yMax] [$guide isCongested]]
  }
  return $saved
}

# Puts back the guides kept for a net that has none now.
proc kept_restore_guides { net saved_guides } {
  if { [llength [$net getGuides]] > 0 || ![dict exists $saved_guides [$net getName]] } {
    return
  }
  foreach guide [dict get $saved_guides [$net getName]] {
    lassign $guide layer via_layer x0 y0 x1 y1 congested
    odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested
  }
}
