# Hold ECO on the routed database by Vt swaps

# Swap the launching flop of each fast-corner hold miss to the next slower
# Vt. The flavours share one footprint and pin layout, so the routing stands
# and only the GDS and the parasitics are written again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set spef $::env(RESULTS_DIR)/6_final.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set_propagated_clock [all_clocks]
set margin [expr {[info exists ::env(SDM_ECO_HOLD_MARGIN)] ? $::env(SDM_ECO_HOLD_MARGIN) : 5}]
set setup_reserve 50
set slower {SL L L R}
set db [ord::get_db]
report_worst_slack -min

# Swap each flop whose output starts a path under the margin, while the
# slow corner keeps its setup reserve
set swapped {}
foreach pin [all_registers -output_pins] {
  set hold [get_property $pin slack_min]
  if {$hold >= $margin} continue
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set master [[$inst getMaster] getName]
  if {[dict exists $swapped [$inst getName]]} continue
  if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $master -> stem vt]} continue
  set setup [get_property $pin slack_max]
  if {$setup < $setup_reserve} {
    puts "hold_vt_eco: [$inst getName] left alone, setup slack $setup ps"
    continue
  }
  set target [$db findMaster $stem[dict get $slower $vt]]
  $inst swapMaster $target
  dict set swapped [$inst getName] $master
  puts [format "hold_vt_eco: %s %s to %s (hold %.1f ps, setup %.1f ps)" [$inst getName] $master \
    [$target getName] $hold $setup]
}
# The session's timing is stale after swapMaster with the SPEF read, so the
# result is timed by the final report in a fresh session.
puts "hold_vt_eco: [dict size $swapped] flops swapped"

# Save in place of the filled database, keeping the first one beside it
set before $::env(RESULTS_DIR)/6_1_fill_before_eco.odb
if {![file exists $before]} {
  file copy $::env(RESULTS_DIR)/6_1_fill.odb $before
}
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
