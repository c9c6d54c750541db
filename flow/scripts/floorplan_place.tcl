# Macros and pins from the floorplan plan

source $::env(OBJECTS_DIR)/floorplan_plan.tcl
set block [ord::get_db_block]

# Place and fix the macros
# The partitions reach past the core, which place_macro refuses, so each
# instance is moved until its box starts at the planned corner.
foreach entry $macro_plan {
  lassign $entry name x y orient
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "floorplan_place: no instance $name"
  }
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  set box [$inst getBBox]
  $inst setLocation [expr {2 * [ord::microns_to_dbu $x] - [$box xMin]}] \
    [expr {2 * [ord::microns_to_dbu $y] - [$box yMin]}]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "floorplan_place: %s %s at %.3f %.3f" $name [$inst getOrient] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}

# Place and fix the pins
foreach entry $pin_plan {
  lassign $entry name layer x y width height
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
}
puts "floorplan_place: [llength $pin_plan] pins placed"

# Check that every signal port got a place
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "floorplan_place: port [$bterm getName] has no place"
  }
}
