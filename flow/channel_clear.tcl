# ============================================================================
# channel_clear.tcl    Logic cells out of the macro channels
# ============================================================================

# The channels between facing macros hold only buffers, inverters, hold and
# delay cells, clock gates and the registers on the macro pins, the last
# possibly behind a buffer (the specification, section 9.2). Soft blockages
# keep the global placer out of most of each channel, but r27's placement
# left u_intake/cs_wr_data[256] 24 um deep in the north channel at
# x = 181.5 to 201.5 um, which the floorplan check refuses. Each such cell is
# moved here to the nearer end of its blockage, before the last detailed
# placement, which then legalizes it there.

proc channel_pass_through { master } {
  return [regexp {^(BUF|INV|HB|CKINV|DLL|DHL)} $master]
}

# A register on a macro pin, directly or through up to two buffers or
# inverters, as the floorplan check counts it.
proc channel_on_macro_pin { inst depth } {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if { [[$neighbour getMaster] isBlock] } {
        return 1
      }
      if { $depth < 2 && [$neighbour getName] ne [$inst getName]
           && [channel_pass_through [[$neighbour getMaster] getName]]
           && [channel_on_macro_pin $neighbour [expr {$depth + 1}]] } {
        return 1
      }
    }
  }
  return 0
}

proc channel_clear { } {
  set block [ord::get_db_block]
  set boxes {}
  foreach blockage [$block getBlockages] {
    if { [$blockage isSoft] } {
      lappend boxes [$blockage getBBox]
    }
  }
  if { [llength $boxes] == 0 } {
    utl::error FLW 305 "channel_clear: the floorplan has no soft blockages."
  }
  set moved 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if { [$master isBlock] || [channel_pass_through $name] || [string match ICG* $name]
         || [$master getType] in {CORE_WELLTAP CORE_SPACER}
         || [$inst getPlacementStatus] in {FIRM LOCKED COVER} } {
      continue
    }
    lassign [$inst getLocation] x y
    set cx [expr { $x + [$master getWidth] / 2 }]
    set cy [expr { $y + [$master getHeight] / 2 }]
    foreach box $boxes {
      if { $cx <= [$box xMin] || $cx >= [$box xMax] || $cy <= [$box yMin] || $cy >= [$box yMax] } {
        continue
      }
      if { [regexp {^(SDF|DFF|DHL|DLL)} $name] && [channel_on_macro_pin $inst 0] } {
        break
      }
      if { $cy - [$box yMin] < [$box yMax] - $cy } {
        set y [expr { [$box yMin] - [$master getHeight] }]
      } else {
        set y [$box yMax]
      }
      $inst setLocation $x $y
      incr moved
      break
    }
  }
  utl::info FLW 306 "channel_clear: $moved logic cells moved out of the channel blockages."
}

channel_clear
