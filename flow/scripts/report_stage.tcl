# Timing, area and cell report of one stage

# A single corner, such as typical for the clock slew, loads alone
set suffix ""
if {[info exists ::env(SDM_CORNER)] && $::env(SDM_CORNER) ne ""} {
  set ::env(CORNERS) $::env(SDM_CORNER)
  set suffix _$::env(SDM_CORNER)
}
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(SDM_STAGE)
load_design $stage.odb $stage.sdc
set built [regexp {^[456]_} $stage]

# Parasitics: extracted once routed, estimated before
set spef $::env(RESULTS_DIR)/$stage.spef
if {[file exists $spef]} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
} else {
  estimate_parasitics -placement
}
if {$built} {
  set_propagated_clock [all_clocks]
}
set report $::env(REPORTS_DIR)/sdm_$stage$suffix.rpt
set handle [open $report w]
puts "report_stage: writing $report"

# Slack at each corner
foreach corner $::env(CORNERS) {
  set scene [sta::find_scene $corner]
  set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
  set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
  puts $handle [format "%-5s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps" $corner $setup $tns $hold]
}

# Count cells by kind and Vt
set block [ord::get_db_block]
set counts [dict create L 0 R 0 SL 0]
set kinds [dict create]
set total 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} continue
  if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} continue
  incr total
  set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
    dict incr counts $vt
  }
  regexp {^([A-Za-z]+)} $name -> family
  dict incr kinds $family
}
set dbu [$block getDbUnitsPerMicron]
set area [expr {$area / $dbu / $dbu}]
puts $handle [format "cells %d, area %.1f um2" $total $area]
foreach vt {L R SL} {
  puts $handle [format "  Vt %-2s %6d  %5.1f%%" $vt [dict get $counts $vt] [expr {100.0 * [dict get $counts $vt] / $total}]]
}
foreach family {SDFHx DFFHQNx ICGx BUFx INVx} {
  set count 0
  dict for {key value} $kinds {
    if {[string match $family* $key]} {
      incr count $value
    }
  }
  puts $handle [format "  %-8s %6d" $family $count]
}

# Utilization: cells and SRAMs over the core
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
puts $handle [format "core %.1f um2, SRAMs %.1f um2, utilization %.1f%%" $core_area $macro_area \
  [expr {100.0 * ($area + $macro_area) / $core_area}]]

# Clock tree: slew at the register and SRAM clock pins, and with one corner
# loaded, the spread of the registers' latencies
if {$built} {
  set worst_slew 0.0
  set latencies {}
  set sram_latencies {}
  foreach pin [all_registers -clock_pins] {
    set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
    set arrival [get_property $pin arrival_max_rise]
    set owner [[sta::sta_to_db_pin $pin] getInst]
    if {$owner ne "NULL" && [[$owner getMaster] isBlock]} {
      lappend sram_latencies $arrival
    } else {
      lappend latencies $arrival
    }
  }
  puts $handle [format "clock pin slew max %.1f ps (%s)" $worst_slew $::env(CORNERS)]
  if {$suffix ne ""} {
    set latencies [lsort -real $latencies]
    set count [llength $latencies]
    set mean [expr {[tcl::mathfunc::double [expr [join $latencies +]]] / $count}]
    puts $handle [format "register clock latency min %.1f  mean %.1f  max %.1f ps, skew %.1f ps (%d pins)" \
      [lindex $latencies 0] $mean [lindex $latencies end] \
      [expr {[lindex $latencies end] - [lindex $latencies 0]}] $count]
    if {[llength $sram_latencies]} {
      puts $handle [format "SRAM clock latency min %.1f  max %.1f ps" \
        [tcl::mathfunc::min {*}$sram_latencies] [tcl::mathfunc::max {*}$sram_latencies]]
    }
  }
}
close $handle

if {$built} {
  report_clock_skew
  report_clock_latency
}
check_setup -verbose
report_design_area
report_tns
report_wns
puts [exec cat $report]

# Worst paths at the first corner
set first [lindex $::env(CORNERS) 0]
report_checks -path_delay max -scenes $first -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/sdm_${stage}${suffix}_paths.rpt
report_checks -path_delay max -scenes $first -group_path_count 500 -endpoint_path_count 1 -format end \
  > $::env(REPORTS_DIR)/sdm_${stage}${suffix}_endpoints.rpt
puts "report_stage: paths in $::env(REPORTS_DIR)/sdm_${stage}${suffix}_paths.rpt"

# Draw the layout
if {$suffix eq ""} {
  set def_file $::env(OBJECTS_DIR)/sdm_$stage.def
  write_def $def_file
  set ::env(SDM_DEF) $def_file
  set ::env(SDM_LEFS) [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
  set ::env(SDM_IMAGE) $::env(REPORTS_DIR)/sdm_$stage.png
  puts [exec klayout -zz -r $::env(SDM_FLOW)/scripts/save_layout.py]
}
