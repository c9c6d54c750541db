# Hold ECO on the routed database by Vt swaps

# Swap the launching flop of each fast-corner hold miss to the next slower
# Vt. The flavours share one footprint and pin layout, so the routing stands
# and only the GDS and the parasitics are written again.
source $::env(SDM_FLOW)/scripts/vt_eco.tcl
set margin [expr {[info exists ::env(SDM_ECO_HOLD_MARGIN)] ? $::env(SDM_ECO_HOLD_MARGIN) : 5}]
set setup_reserve 50

# A slower Vt makes a cell's output edge up to 23% slower (SDFHx1 at SS, LVT
# to RVT), so a cell whose output would then pass the slew target is left
# alone.
set slew_target [expr {[info exists ::env(SDM_ECO_SLEW_TARGET)] ? $::env(SDM_ECO_SLEW_TARGET) : 320}]
proc slew_allows_swap {pin target} {
  return [expr {[get_property $pin slew_max] * 1.25 <= $target}]
}
report_worst_slack -min

# Every swap is chosen from the timing before the first one: with the SPEF
# read, timing after swapMaster is stale, and a path search then crashes.
set plan [dict create]

# Each flop whose output starts a path under the margin, while the slow
# corner keeps its setup reserve
foreach pin [all_registers -output_pins] {
  set hold [get_property $pin slack_min]
  if {$hold >= $margin} continue
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set master [[$inst getMaster] getName]
  if {[dict exists $plan [$inst getName]]} continue
  set target_name [next_vt $master slower]
  if {$target_name eq ""} continue
  set setup [get_property $pin slack_max]
  if {$setup < $setup_reserve} {
    puts "hold_vt_eco: [$inst getName] left alone, setup slack $setup ps"
    continue
  }
  if {![slew_allows_swap $pin $slew_target]} {
    puts "hold_vt_eco: [$inst getName] left alone, output slew [get_property $pin slew_max] ps"
    continue
  }
  dict set plan [$inst getName] [list $inst $target_name flop $hold $setup]
}

# Where a miss starts at a partition's output or a port, slow its data path
# instead: each gate on the worst hold path to the endpoint, after the
# launching register or block, goes to the next slower Vt while its setup
# slack keeps the reserve.

# The paths are read before any other timing query, which frees them.
set paths {}
foreach end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
  lappend paths [list [sta::time_sta_ui [$end slack]] [lrange [[$end path] pins] 1 end]]
}
puts "hold_vt_eco: [llength $paths] endpoints under the margin"
foreach entry $paths {
  lassign $entry hold pins
  # The path's pins run from the endpoint back to the clock source. The
  # data side ends at a port or at a pin of the launching register or block;
  # a path from a flop is left to the flop's own swap above.
  set candidates {}
  set from_flop 0
  foreach pin $pins {
    # A port has no instance in its name
    if {[string first / [get_full_name $pin]] < 0} break
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[is_sequential [$inst getMaster]]} {
      set from_flop [expr {![[$inst getMaster] isBlock]}]
      break
    }
    if {[get_property $pin direction] ne "output"} continue
    set master [[$inst getMaster] getName]
    if {[dict exists $plan [$inst getName]]} continue
    set target_name [next_vt $master slower]
    if {$target_name eq ""} continue
    set setup [get_property $pin slack_max]
    if {$setup < $setup_reserve || ![slew_allows_swap $pin $slew_target]} continue
    lappend candidates [list $inst $target_name $setup]
  }
  if {$from_flop} continue
  foreach candidate $candidates {
    lassign $candidate inst target_name setup
    dict set plan [$inst getName] [list $inst $target_name gate $hold $setup]
  }
}

set counts [dict create flop 0 gate 0]
dict for {name entry} $plan {
  lassign $entry inst target_name kind hold setup
  set master [[$inst getMaster] getName]
  $inst swapMaster [$db findMaster $target_name]
  dict incr counts $kind
  puts [format "hold_vt_eco: %s %s %s to %s (hold %.1f ps, setup %.1f ps)" $kind $name $master $target_name $hold $setup]
}
# The session's timing is stale after swapMaster with the SPEF read, so the
# result is timed by the final report in a fresh session.
puts "hold_vt_eco: [dict get $counts flop] flops and [dict get $counts gate] gates swapped"

save_eco_db
