# Timing, area and cell report of one stage

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(SDM_STAGE)
load_design $stage.odb $stage.sdc
estimate_parasitics -placement
set report $::env(REPORTS_DIR)/sdm_$stage.rpt
set handle [open $report w]
puts "report_stage: writing $report"

# Slack at each corner
foreach corner {slow fast} {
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
close $handle

check_setup -verbose
report_design_area
report_tns
report_wns
puts [exec cat $report]

# Worst paths at the slow corner
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/sdm_${stage}_paths.rpt
report_checks -path_delay max -scenes slow -group_path_count 500 -endpoint_path_count 1 -format end \
  > $::env(REPORTS_DIR)/sdm_${stage}_endpoints.rpt
puts "report_stage: paths in $::env(REPORTS_DIR)/sdm_${stage}_paths.rpt"

# Draw the layout
set def_file $::env(OBJECTS_DIR)/sdm_$stage.def
write_def $def_file
set ::env(SDM_DEF) $def_file
set ::env(SDM_LEFS) [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
set ::env(SDM_IMAGE) $::env(REPORTS_DIR)/sdm_$stage.png
puts [exec klayout -zz -r $::env(SDM_FLOW)/scripts/save_layout.py]
