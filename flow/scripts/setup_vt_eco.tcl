# Setup ECO on the routed database by Vt swaps

# Swap each gate on the worst slow-corner path to a setup miss to the next
# faster Vt, while its hold slack keeps a reserve. The flavours share one
# footprint and pin layout, so the routing stands.
source $::env(SDM_FLOW)/scripts/vt_eco.tcl
# The margin covers the gap to sign-off: on the rebuilt top, sign-off read
# -4.2 ps on an ingress port path that this session timed at +6.9 ps
# (runs/port-skew.rst)
set margin [expr {[info exists ::env(SDM_ECO_SETUP_MARGIN)] ? $::env(SDM_ECO_SETUP_MARGIN) : 20}]
set hold_reserve 20
report_worst_slack -max

# Read the paths before any other timing query, which frees them
set paths {}
foreach end [find_timing_paths -path_delay max -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
  lappend paths [list [sta::time_sta_ui [$end slack]] [lrange [[$end path] pins] 1 end]]
}
puts "setup_vt_eco: [llength $paths] endpoints under the margin"

# Plan every swap from the timing before the first one. The path's pins run
# from the endpoint back to the clock source, so the walk stops at the
# launching register, whose clock tree stays as built.
set plan [dict create]
foreach entry $paths {
  lassign $entry setup pins
  foreach pin $pins {
    if {[string first / [get_full_name $pin]] < 0} break
    if {[get_property $pin direction] ne "output"} continue
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} break
    set launching [is_sequential [$inst getMaster]]
    set target_name [next_vt $master faster]
    if {![dict exists $plan [$inst getName]] && $target_name ne ""} {
      set hold [get_property $pin slack_min]
      if {$hold >= $hold_reserve} {
        dict set plan [$inst getName] [list $inst $target_name $setup $hold]
      }
    }
    if {$launching} break
  }
}

# Swap the planned cells
dict for {name entry} $plan {
  lassign $entry inst target_name setup hold
  set master [[$inst getMaster] getName]
  $inst swapMaster [$db findMaster $target_name]
  puts [format "setup_vt_eco: %s %s to %s (setup %.1f ps, hold %.1f ps)" $name $master $target_name $setup $hold]
}
puts "setup_vt_eco: [dict size $plan] cells swapped"

save_eco_db
