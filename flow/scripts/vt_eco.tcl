# Vt-swap ECO: routed database and its save

# Load the filled database with the routed parasitics at every corner
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set spef $::env(RESULTS_DIR)/6_final.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set_propagated_clock [all_clocks]
set db [ord::get_db]

# The next faster or slower Vt flavour of a cell, or "" where it has none
proc next_vt {master way} {
  set steps [dict get {faster {R L L SL} slower {SL L L R}} $way]
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem vt] || ![dict exists $steps $vt]} {
    return ""
  }
  return $stem[dict get $steps $vt]
}

proc is_sequential {master} {
  return [expr {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} [$master getName]]}]
}

# Pins over their slew limit, each as {name limit slew}, read from the
# violators report; any line of another form stops the caller
proc slew_violators {caller} {
  # Judge slews against the ECO's own target below the limit, since the
  # flow's extraction reads the routed slews low against sign-off's
  if {[info exists ::env(SDM_ECO_SLEW_TARGET)]} {
    set_max_transition $::env(SDM_ECO_SLEW_TARGET) [current_design]
  }
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  set pins {}
  foreach line [split $report \n] {
    if {[regexp {^(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+) \(VIOLATED\)$} $line -> name limit slew slack]} {
      lappend pins [list $name $limit $slew]
    } elseif {[regexp {^\S+\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+ \(MET\)$} $line]} {
      continue
    } elseif {[string trim $line] ne "" && ![regexp {^(max slew|Pin\s+Limit|-+$)} [string trim $line]]} {
      error "$caller: unparsed line '$line'"
    }
  }
  return $pins
}

# Save in place of the filled database, keeping the first one beside it
proc save_eco_db {} {
  set before $::env(RESULTS_DIR)/6_1_fill_before_eco.odb
  if {![file exists $before]} {
    file copy $::env(RESULTS_DIR)/6_1_fill.odb $before
  }
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
}
