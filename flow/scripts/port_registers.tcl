# Port registers and their clock arrivals

# Measure port skew as sign-off does, against the mean clock arrival over
# all registers outside the macros, each arrival taken midway between early
# and late.

# Registers on port paths, clock, test and TAP ports aside
proc port_registers {} {
  set inputs {}
  foreach port [all_inputs] {
    if {![regexp {^(clk|scan_clk_.*|tap_.*|scan_mode|scan_en_.*)$} [get_full_name $port]]} {
      lappend inputs $port
    }
  }
  set outputs {}
  foreach port [all_outputs] {
    if {![regexp {^tap_.*$} [get_full_name $port]]} {
      lappend outputs $port
    }
  }
  set names [dict create]
  foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells -flat] \
                  [get_fanin -to $outputs -startpoints_only -only_cells -flat]] {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
    if {[string match ICG* [[$inst getMaster] getName]]} continue
    if {[$inst findITerm CLK] eq "NULL"} continue
    dict set names [$inst getName] 1
  }
  return [dict keys $names]
}

# Rising-edge clock arrival at a register's clock pin, in ps, at each loaded
# corner, midway between the early and the late arrival: {corner ps ...}.
# Timing must be up to date (report_worst_slack first).
proc corner_arrivals {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  set early {}
  set late {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> corner name]} continue
      if {$name ne $clock} continue
      set time [sta::time_sta_ui [$path arrival]]
      if {$side eq "min"} {
        if {![dict exists $early $corner] || $time < [dict get $early $corner]} {
          dict set early $corner $time
        }
      } elseif {![dict exists $late $corner] || $time > [dict get $late $corner]} {
        dict set late $corner $time
      }
    }
    $paths finish
  }
  set found {}
  dict for {corner time} $late {
    if {[dict exists $early $corner]} {
      dict set found $corner [expr {($time + [dict get $early $corner]) / 2.0}]
    }
  }
  return $found
}

# Every register of a clock outside the macros: {instance {corner ps ...}}
proc register_arrivals {clock} {
  set found {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
    set times [corner_arrivals $pin $clock]
    if {[dict size $times]} {
      dict set found [$inst getName] $times
    }
  }
  return $found
}

# Each port register's offset from the mean over all registers, at each
# corner: {instance {corner ps ...}}; the means in ::port_means and the
# number of registers in ::register_count
proc port_offsets {clock ports} {
  set arrivals [register_arrivals $clock]
  set sums {}
  set counts {}
  dict for {name times} $arrivals {
    dict for {corner time} $times {
      if {![dict exists $sums $corner]} {
        dict set sums $corner 0.0
      }
      dict set sums $corner [expr {[dict get $sums $corner] + $time}]
      dict incr counts $corner
    }
  }
  set ::register_count [dict size $arrivals]
  set ::port_means [dict map {corner sum} $sums {expr {$sum / [dict get $counts $corner]}}]
  set offsets {}
  foreach name $ports {
    if {![dict exists $arrivals $name]} continue
    dict set offsets $name [dict map {corner time} [dict get $arrivals $name] {
      expr {$time - [dict get $::port_means $corner]}
    }]
  }
  return $offsets
}
