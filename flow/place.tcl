# ============================================================================
# place.tcl            Scan chains and constraint checks after placement
# ============================================================================

source $::env(SCAN_STITCH_TCL)

# ----------------------------------------------------------------------------
# Constraint coverage
# ----------------------------------------------------------------------------

# The SDC is read again on the stitched netlist, because a name that
# matches nothing is only a warning while the stage reads it.
sta::with_output_to_variable sdc_report {
  read_sdc $::env(MSP_FUNC_SDC)
}
set unmatched [regexp -all -inline -line {^.*(?:not found|no valid objects).*$} $sdc_report]
if { [llength $unmatched] > 0 } {
  puts [join $unmatched "\n"]
  utl::error FLW 201 "[llength $unmatched] constraints in [file tail $::env(MSP_FUNC_SDC)] match nothing."
}

# An asynchronous input has no input delay, so the timer lists the pins that
# it reaches as unconstrained even though a set_max_delay from the port
# bounds them. Those pins are accepted, as sign-off accepts them.
set sdc_file [open $::env(MSP_FUNC_SDC)]
set bounded [regexp -all -inline {set_max_delay[^\n]*-from \[get_ports \{?([^\]\}]+)} [read $sdc_file]]
close $sdc_file
set bounded_ports [dict values [dict create {*}$bounded]]

# Follows a net back through buffers and inverters to the port behind it.
proc driving_port { net } {
  for { set depth 0 } { $depth < 8 && $net ne "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return ""
    }
    set inputs {}
    foreach iterm [[$driver getInst] getITerms] {
      if { [$iterm isInputSignal] } {
        lappend inputs $iterm
      }
    }
    if { [llength $inputs] != 1 } {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

sta::with_output_to_variable setup_report {
  check_setup -verbose -unconstrained_endpoints
}
set block [ord::get_db_block]
set unconstrained {}
foreach line [split $setup_report "\n"] {
  if { ![regexp {^\s+(\S+)$} $line -> endpoint] } {
    continue
  }
  set inst [$block findInst [file dirname $endpoint]]
  set port ""
  if { $inst ne "NULL" } {
    set port [driving_port [[$inst findITerm [file tail $endpoint]] getNet]]
  }
  if { $port ne "" && [lsearch -glob $bounded_ports $port] >= 0 } {
    utl::info FLW 204 "$endpoint is bounded by set_max_delay alone."
  } else {
    lappend unconstrained $endpoint
  }
}
if { [llength $unconstrained] > 0 } {
  puts [join $unconstrained "\n"]
  utl::error FLW 202 "[llength $unconstrained] endpoints are unconstrained."
}
utl::info FLW 203 "Every constraint matches and every endpoint is constrained."
