# Slew ECO on the routed database by Vt swaps

# Swap the driver of each pin over its slew limit to the next faster Vt,
# while the driver's hold slack keeps a reserve. On the build at commit
# 05bac8e the global route's repair left a hold buffer (HB4xp67 in RVT) at
# an ingress port at 338.5 ps against 320 ps at SS, 274.3 ps once in LVT.
# Routed, sign-off read one other pin over the limit, place5259/Y (BUFx2
# in LVT) at 332.3 ps, and this round took it to SLVT with 85.3 ps of hold
# slack left; sign-off then read no slew miss.
source $::env(SDM_FLOW)/scripts/vt_eco.tcl
set hold_reserve 30

set pins [slew_violators slew_vt_eco]
puts "slew_vt_eco: [llength $pins] pins over their slew limit"

# Plan every swap from the timing before the first one
set plan [dict create]
foreach entry $pins {
  lassign $entry name limit slew
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    error "slew_vt_eco: $name is not in the design"
  }
  # The driver of the pin's net, or the pin itself where it drives
  set driver ""
  if {[get_property $pin direction] eq "output"} {
    set driver $pin
  } else {
    foreach candidate [get_pins -of_objects [get_nets -of_objects $pin]] {
      if {[get_property $candidate direction] eq "output"} {
        set driver $candidate
      }
    }
  }
  if {$driver eq ""} {
    puts "slew_vt_eco: $name has no driving cell, left alone"
    continue
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  set master [[$inst getMaster] getName]
  if {[dict exists $plan [$inst getName]]} continue
  set target_name [next_vt $master faster]
  if {$target_name eq ""} {
    puts "slew_vt_eco: [$inst getName] ($master) drives $name at $slew ps and has no faster Vt, left alone"
    continue
  }
  set hold [get_property $driver slack_min]
  if {$hold < $hold_reserve} {
    puts "slew_vt_eco: [$inst getName] drives $name at $slew ps, left alone with hold slack $hold ps"
    continue
  }
  dict set plan [$inst getName] [list $inst $target_name $name $slew $limit $hold]
}

dict for {name entry} $plan {
  lassign $entry inst target_name pin_name slew limit hold
  set master [[$inst getMaster] getName]
  $inst swapMaster [$db findMaster $target_name]
  puts [format "slew_vt_eco: %s %s to %s (%s at %.1f ps against %.1f ps, hold %.1f ps)" \
    $name $master $target_name $pin_name $slew $limit $hold]
}
puts "slew_vt_eco: [dict size $plan] cells swapped"

save_eco_db
