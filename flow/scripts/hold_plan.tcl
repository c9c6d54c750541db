# Hold endpoints for the routed top's buffer ECO, in one mode

# The flow times the top in one mode, flow, which is func with the scan
# enables left free. scan_mode is held low there, so the reset
# synchronizer's bypass, which passes rst_n straight to its last stage in
# shift and capture, is never timed: on the clean build of commit 4a2f41b
# the flow's hold round saw rst_n only at the synchronizer's first stage,
# while sign-off missed hold by 0.149 ps at FF on rst_n to the last stage
# (u_reset_sync.core_rst_n) in shift and capture.
#
# This session reads the constraints of one mode, SDM_PLAN_MODE, as sign-off
# reads them, on the routed parasitics at both corners, and writes each
# endpoint under the hold margin whose path starts at a port or at a
# partition's output. A path from a flop is left to the hold round's Vt
# swaps, which lengthen the flop's own clock-to-output; a path from a port
# or a partition has only a buffer or two and a gate to slow, so
# slew_buffer_eco.tcl puts a hold buffer ahead of each endpoint listed here.
# One line an endpoint: pin name, hold slack and setup slack in ps.
set mode $::env(SDM_PLAN_MODE)
if {$mode ni {flow shift capture}} {
  error "hold_plan: unknown mode $mode"
}
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_1_fill.odb

# As sign-off does: parasitics before the constraints, so that the port
# budgets count from the built tree's arrivals, propagated clocks, on-chip
# variation, and recovery and removal checks.
set spef $::env(RESULTS_DIR)/6_final.spef
if {![file exists $spef]} {
  error "hold_plan: $spef is missing"
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
set ::env(SDM_MODE) $mode
read_sdc $::env(SDC_FILE)
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  source $::env(PLATFORM_DIR)/derate.tcl
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1

set margin $::env(SDM_ECO_HOLD_MARGIN)
set setup_reserve 150

proc is_sequential {master} {
  return [expr {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} [$master getName]]}]
}

# The paths are read before any other timing query, which frees them.
set paths {}
foreach end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
  lappend paths [list [sta::time_sta_ui [$end slack]] [[$end path] pins]]
}
puts "hold_plan: $mode, [llength $paths] endpoints under the margin of $margin ps"

set lines {}
foreach entry $paths {
  lassign $entry hold pins
  set endpoint [lindex $pins 0]
  set name [get_full_name $endpoint]
  # The pins run from the endpoint back to the clock source, and the data
  # side ends at a port or at a pin of the launching register or block.
  set launch ""
  foreach pin [lrange $pins 1 end] {
    if {[string first / [get_full_name $pin]] < 0} {
      set launch port
      break
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[is_sequential [$inst getMaster]]} {
      set launch [expr {[[$inst getMaster] isBlock] ? "block" : "flop"}]
      break
    }
  }
  if {$launch eq "flop"} continue
  if {$launch eq "" || [string first / $name] < 0} {
    puts [format "hold_plan: %s, hold %.1f ps at %s left alone, no cell pin between a port or block and the endpoint" $mode $hold $name]
    continue
  }
  set setup [get_property $endpoint slack_max]
  if {$setup < $setup_reserve} {
    puts [format "hold_plan: %s, hold %.1f ps at %s left alone, setup slack %.1f ps" $mode $hold $name $setup]
    continue
  }
  puts [format "hold_plan: %s, %s from a %s, hold %.1f ps, setup %.1f ps" $mode $name $launch $hold $setup]
  lappend lines [format "%s %.1f %.1f" $name $hold $setup]
}

set handle [open $::env(RESULTS_DIR)/6_hold_plan_$mode.txt w]
foreach line $lines {
  puts $handle $line
}
close $handle
puts "hold_plan: $mode, [llength $lines] endpoints for a hold buffer"
