# Flat timing across the hierarchy

set root [file normalize [file join [file dirname [info script]] ..]]
set problems {}

proc setting {name default} {
  if {[info exists ::env(FLAT_$name)] && $::env(FLAT_$name) ne ""} {
    return $::env(FLAT_$name)
  }
  return $default
}

proc say {text} {
  puts "flat_timing: $text"
  flush stdout
}

proc problem {text} {
  lappend ::problems $text
  say "FAIL $text"
}

proc require_file {path what} {
  if {![file isfile $path]} {
    error "$what not found: $path"
  }
}

proc in_ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

proc captured {script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error $message
  }
  return $text
}

# Settings
set level [setting LEVEL top]
set corner [setting CORNER slow]
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} else {
  set mode func
}
set partition_results $root/build/flow/sdm_partition/results/asap7/sdm_partition/base
set top_results $root/build/flow/sdm/results/asap7/sdm/base
set top_netlist [setting TOP_NETLIST $top_results/6_final.v]
set top_spef [setting TOP_SPEF $top_results/6_final.spef]
set partition_netlist [setting PARTITION_NETLIST $partition_results/6_final.v]
set partition_spef [setting PARTITION_SPEF $partition_results/6_final.spef]
set reports [file normalize [setting REPORTS $root/build/flat/$level]]
set path_count [setting PATHS 20]
set sram_lib [setting SRAM_LIB $root/build/flow/views/fakeregfile_128x64.lib]
set partitions {u_partition0 u_partition1 u_partition2 u_partition3}

# Loaded drivers left without parasitics must stay at this count, which is
# raised only with the nets named in the annotation report. Drivers that reach
# no load (the tree's dummy loads, unread ports) are counted but not held to it.
set unannotated_allowance [setting UNANNOTATED_ALLOWANCE 0]

set status [catch {
  if {$level ni {top partition}} {
    error "unknown level $level, expected top or partition"
  }
  if {$mode ni {func shift capture bist}} {
    error "unknown mode $mode, expected func, shift, capture or bist"
  }
  if {$corner ni {slow fast}} {
    error "unknown corner $corner, expected slow or fast"
  }
  set prefix $reports/${mode}_$corner
  file mkdir $reports
  say "$level level, mode $mode, corner $corner"

  # Read the corner's Liberty, LVT first as in the flow
  if {![info exists ::env(FLOW_HOME)]} {
    error "FLOW_HOME is not set"
  }
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set process [dict get {slow SS fast FF} $corner]
  set libraries {}
  foreach vt {L R SL} {
    foreach name [list AO_${vt}VT_${process}_nldm_211120.lib.gz INVBUF_${vt}VT_${process}_nldm_220122.lib.gz \
        OA_${vt}VT_${process}_nldm_211120.lib.gz SEQ_${vt}VT_${process}_nldm_220123.lib \
        SIMPLE_${vt}VT_${process}_nldm_211120.lib.gz] {
      lappend libraries $lib_dir/asap7sc7p5t_$name
    }
  }
  # The SRAM has only a typical view, which the SDC derates by 10%.
  lappend libraries $sram_lib
  foreach library $libraries {
    require_file $library Liberty
  }
  say "reading [llength $libraries] Liberty files"
  foreach library $libraries {
    read_liberty $library
  }

  # Read and link the netlists
  require_file $partition_netlist "partition netlist"
  if {$level eq "top"} {
    require_file $top_netlist "top netlist"
    say "reading $top_netlist"
    read_verilog $top_netlist
  }
  say "reading $partition_netlist"
  read_verilog $partition_netlist
  set design [expr {$level eq "top" ? "sdm" : "sdm_partition"}]
  if {![link_design -no_black_boxes $design]} {
    error "link_design $design failed"
  }

  # Check that every leaf has a Liberty cell and the partitions are netlists
  set leaves 0
  set unlinked {}
  foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} continue
    incr leaves
    if {[get_property $cell liberty_cell] eq ""} {
      lappend unlinked [get_full_name $cell]
    }
  }
  if {[llength $unlinked]} {
    error "[llength $unlinked] instances without a Liberty cell, such as [lrange $unlinked 0 4]"
  }
  if {$level eq "top"} {
    foreach instance $partitions {
      set cell [get_cells -quiet $instance]
      if {$cell eq "" || ![get_property $cell is_hierarchical] || [get_property $cell ref_name] ne "sdm_partition"} {
        error "$instance is not linked to the sdm_partition netlist"
      }
    }
  }
  say "linked $design, $leaves leaf instances"

  # Read the top's parasitics before the partitions'
  # A partition's boundary nets join the top net's parasitic network, and the
  # top's SPEF read afterwards would replace those joined networks.
  set spef_reads {}
  if {$level eq "top"} {
    lappend spef_reads $top_spef {}
    foreach instance $partitions {
      lappend spef_reads $partition_spef $instance
    }
  } else {
    lappend spef_reads $partition_spef {}
  }
  set parasitics 1
  foreach {spef path} $spef_reads {
    if {$spef eq "none"} {
      set parasitics 0
      continue
    }
    require_file $spef SPEF
  }
  if {$parasitics} {
    foreach {spef path} $spef_reads {
      if {$path eq ""} {
        say "reading $spef"
        read_spef $spef
      } else {
        say "reading $spef for $path"
        read_spef -path $path $spef
      }
    }
  } else {
    problem "no parasitics: a SPEF was given as none, so wires are not timed (development only)"
  }

  # Count port budgets from the registers outside the partitions, as
  # sign-off does with the partitions as macros. at_mean_arrival would take
  # the partitions' registers into the mean here, and the top's SDC calls
  # this procedure in its place when it exists.
  if {$level eq "top"} {
    proc ::sdm_flat_reference {clock} {
      if {[info exists ::sdm_flat_chosen($clock)]} {
        return $::sdm_flat_chosen($clock)
      }
      set_propagated_clock [all_clocks]
      sta::worst_slack_cmd max
      set rows {}
      foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
        if {[string match {u_partition[0-3]/*} [get_full_name $pin]]} continue
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late]} continue
        lappend rows [list [expr {($early + $late) / 2.0}] $pin]
      }
      if {![llength $rows]} {
        error "no register outside the partitions on $clock"
      }
      set mean [expr {[tcl::mathop::+ {*}[lmap row $rows {lindex $row 0}]] / [llength $rows]}]
      set best [lindex [lsort -real -index 0 [lmap row $rows {list [expr {abs([lindex $row 0] - $mean)}] [lindex $row 1]}]] 0]
      say [format "ports on %s count from %s, %.1f ps from the mean %.1f ps of %d registers outside the partitions" \
        $clock [get_full_name [lindex $best 1]] [lindex $best 0] $mean [llength $rows]]
      set ::sdm_flat_chosen($clock) [list -clock $clock -reference_pin [lindex $best 1]]
      return $::sdm_flat_chosen($clock)
    }
  }

  # Read the constraints with the built tree
  set ::SIGNOFF_MODE $mode
  set ::env(SIGNOFF_MODE) $mode
  # SDM_MODE would override the mode, so it is cleared.
  unset -nocomplain ::env(SDM_MODE)
  set ::clock_tree_built 1
  set sdc $root/flow/constraints/[expr {$level eq "top" ? "sdm.sdc" : "sdm_partition.sdc"}]
  require_file $sdc SDC
  say "reading $sdc"
  read_sdc $sdc
  set_propagated_clock [all_clocks]

  # Check the clocks
  if {$level eq "partition"} {
    set expected {clk}
  } elseif {$mode in {shift capture}} {
    set expected {scan_clk_top scan_clk_p0 scan_clk_p1 scan_clk_p2 scan_clk_p3 tap_tck}
  } else {
    set expected {clk tap_tck}
  }
  set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
  foreach clock $expected {
    if {$clock ni $clocks} {
      problem "clock $clock missing, the SDC made [join $clocks {, }]"
    }
  }
  set setup_report [string trim [captured {check_setup -verbose}]]
  if {$setup_report ne ""} {
    set handle [open $prefix.check_setup.rpt w]
    puts $handle $setup_report
    close $handle
    problem "check_setup is not clean ($prefix.check_setup.rpt)"
  }
  say "clocks [join $clocks {, }]"

  # Count unannotated drivers
  if {$parasitics} {
    set annotation [captured {report_parasitic_annotation -report_unannotated}]
    set handle [open $prefix.annotation.rpt w]
    puts $handle $annotation
    close $handle
    set section ""
    set found [dict create unannotated {} partial {}]
    set counts [dict create]
    foreach line [split $annotation \n] {
      if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
        set section unannotated
        dict set counts unannotated $count
      } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
        set section partial
        dict set counts partial $count
      } elseif {[regexp {^ (\S+)$} $line -> name] && $section ne ""} {
        dict lappend found $section $name
      } elseif {[regexp {^  \S+$} $line] && $section eq "partial"} {
        continue
      } elseif {[string trim $line] ne ""} {
        error "report_parasitic_annotation: unparsed line '$line'"
      }
    }
    foreach section {unannotated partial} {
      if {![dict exists $counts $section] || [dict get $counts $section] != [llength [dict get $found $section]]} {
        error "report_parasitic_annotation: the $section count does not match its list"
      }
    }

    # Sort the unannotated drivers by whether they reach a load
    set unannotated 0
    set unloaded 0
    foreach name [dict get $found unannotated] {
      set pin [sta::find_pin $name]
      if {$pin eq "NULL"} {
        error "report_parasitic_annotation names $name, which is not in the design"
      }
      set loads 0
      set connected [$pin connected_pin_iterator]
      while {[$connected has_next]} {
        if {[[$connected next] is_load]} {
          incr loads
        }
      }
      $connected finish
      if {$loads} {
        incr unannotated
      } else {
        incr unloaded
      }
    }
    set partial [llength [dict get $found partial]]
    say "$unannotated unannotated and $partial partially unannotated drivers with loads,\
      $unloaded without (allowance $unannotated_allowance)"
    if {$unannotated + $partial > $unannotated_allowance} {
      problem "[expr {$unannotated + $partial}] loaded drivers without full parasitics,\
        above $unannotated_allowance ($prefix.annotation.rpt)"
    }
  } else {
    set unannotated -
    set partial -
  }

  # Slack
  say "timing"
  set setup_seconds [sta::worst_slack_cmd max]
  set hold_seconds [sta::worst_slack_cmd min]
  set tns_seconds [sta::total_negative_slack_cmd max]
  # OpenSTA gives a slack of 1e30 s where no path is constrained.
  foreach {name value} [list setup $setup_seconds hold $hold_seconds] {
    if {$value > 1e-3} {
      problem "no constrained $name path"
    }
  }
  set setup [in_ps $setup_seconds]
  set hold [in_ps $hold_seconds]
  set tns [in_ps $tns_seconds]
  say "worst slacks found, writing the worst paths"

  # Worst paths, and those through a partition's pins
  report_checks -path_delay max -group_path_count $path_count -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $prefix.setup.rpt
  report_checks -path_delay min -group_path_count $path_count -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $prefix.hold.rpt
  set boundary_setup -
  set boundary_hold -
  if {$level eq "top"} {
    say "worst paths written, timing through the partitions' pins"
    # Data pins only. On the build at 05bac8e, a func-mode session with the
    # four clock pins in the list had not ended this search after 15 minutes;
    # without them it took about 20 s. Route C's func-mode sessions had
    # stopped the same way (runs/make-signoff.rst).
    set boundary {}
    set clock_pins 0
    foreach instance $partitions {
      foreach pin [get_pins $instance/*] {
        if {[get_full_name $pin] eq "$instance/clk"} {
          incr clock_pins
        } else {
          lappend boundary $pin
        }
      }
    }
    if {$clock_pins != [llength $partitions]} {
      error "found $clock_pins partition clock pins, expected [llength $partitions]"
    }
    foreach {side name} {max setup min hold} {
      set ends [find_timing_paths -through $boundary -path_delay $side -group_path_count 1 -sort_by_slack]
      if {![llength $ends]} {
        problem "no $name path crosses a partition boundary"
        continue
      }
      set boundary_$name [in_ps [[lindex $ends 0] slack]]
      say "worst $name path through a partition's pins found"
      report_checks -through $boundary -path_delay $side -group_path_count $path_count \
        -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > $prefix.boundary_$name.rpt
    }
  }

  say [format "result %s %s setup %s tns %s hold %s boundary_setup %s boundary_hold %s unannotated %s partial %s" \
    $mode $corner $setup $tns $hold $boundary_setup $boundary_hold $unannotated $partial]
  if {$setup < 0} {
    problem "setup WNS $setup ps ($prefix.setup.rpt)"
  }
  if {$hold < 0} {
    problem "hold WNS $hold ps ($prefix.hold.rpt)"
  }
} message]

if {$status} {
  problem "sta stopped: $message"
}
if {[llength $problems]} {
  say "FAIL $level $mode $corner: [llength $problems] problems"
  exit 1
}
say "PASS $level $mode $corner"
exit 0
