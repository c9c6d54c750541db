# Die and core from the design's own area

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Sum the cell area, counting each plain flop at its scan twin's size
set cell_area 0.0
set flops 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  if {[$master isBlock]} {
    set name [string map {\\ \\\\} [$inst getName]]
    lappend macros [format {{"name": "%s", "master": "%s", "width": %.4f, "height": %.4f}} \
      $name [$master getName] $width $height]
    continue
  }
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set width [expr {double([$twin getWidth]) / $dbu}]
    incr flops
  }
  set cell_area [expr {$cell_area + $width * $height}]
}
puts "floorplan_size: [llength $macros] macros, $flops flops, [format %.1f $cell_area] um2 of cells with scan"

# List the ports
set ports {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set name [string map {\\ \\\\} [$bterm getName]]
  lappend ports [format {{"name": "%s", "direction": "%s"}} $name [string tolower [$bterm getIoType]]]
}

# Write the design's figures for the geometry script
set utilization [expr {[info exists ::env(SDM_UTILIZATION)] ? $::env(SDM_UTILIZATION) : 0}]
set design_file $::env(OBJECTS_DIR)/floorplan_design.json
set handle [open $design_file w]
puts $handle "{\"level\": \"$::env(SDM_LEVEL)\", \"utilization\": $utilization, \"cell_area\": $cell_area,"
puts $handle " \"macros\": \[[join $macros ",\n  "]\],"
puts $handle " \"ports\": \[[join $ports ",\n  "]\]}"
close $handle

# Run the geometry script and hand its die and core to the flow
set plan_file $::env(OBJECTS_DIR)/floorplan_plan.tcl
puts [exec $::env(PYTHON_EXE) $::env(SDM_FLOORPLAN) $design_file $plan_file]
source $plan_file
set ::env(DIE_AREA) $die_area
set ::env(CORE_AREA) $core_area
puts "floorplan_size: die $die_area, core $core_area"
