# Slew ECO on the routed top for nets driven straight from an input port

# The flow buffers no input under case analysis, and its repairs leave such
# a net alone. scan_mode reaches six top cells near the spine's centre and
# the four partitions' scan_mode pins, from a pin on the south edge. On the
# build of commit c20abcb sign-off read 352.2 ps at SS against 320 ps on six
# of the top's loads, from the SDC's BUFx4 driving cell, and the slew rounds
# left the net alone since it has no driving cell. Each such net gets one
# BUFx12 at the centre of its loads, which then drives them all, and the
# design is routed again in detail.
source $::env(SDM_FLOW)/scripts/vt_eco.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]

set pins [slew_violators port_slew_eco]
puts "port_slew_eco: [llength $pins] pins over their slew limit"

# Keep the nets whose only driver is an input port
set plan [dict create]
foreach entry $pins {
  lassign $entry name limit slew
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    error "port_slew_eco: $name is not in the design"
  }
  if {[get_property $pin direction] ne "input"} continue
  set net [get_nets -of_objects $pin]
  set net_name [get_full_name $net]
  if {[dict exists $plan $net_name]} continue
  set ports [get_ports -quiet -of_objects $net]
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $ports] != 1 || [llength $drivers] != 0 || [get_property $ports direction] ne "input"} continue
  dict set plan $net_name [list [get_pins -of_objects $net] $name $slew]
}
if {[dict size $plan] == 0} {
  puts "port_slew_eco: no net from an input port over its slew limit, database left as it was"
  exit
}

# Location of a pin, or of its cell's centre
proc pin_xy {pin} {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  if {!$found} {
    set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

remove_fillers
source $::env(PLATFORM_DIR)/fastroute.tcl
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# One buffer at the centre of each net's loads
set added {}
dict for {net_name entry} $plan {
  lassign $entry loads worst_pin worst_slew
  set sum_x 0
  set sum_y 0
  foreach load $loads {
    lassign [pin_xy $load] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set centre_x [expr {$sum_x / double([llength $loads]) / $dbu}]
  set centre_y [expr {$sum_y / double([llength $loads]) / $dbu}]
  set buffer [insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $loads \
    -location [list $centre_x $centre_y] -buffer_name port_eco -net_name port_eco_net]
  set inst [sta::sta_to_db_inst $buffer]
  lappend added $inst
  puts [format "port_slew_eco: %s, %d loads behind %s (BUFx12) at (%.2f, %.2f) um; %s at %.1f ps" \
    $net_name [llength $loads] [$inst getName] $centre_x $centre_y $worst_pin $worst_slew]
}

# Legalize the new cells, holding the clock tree's cells in place
set before [dict create]
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  dict set before [$inst getName] [$inst getLocation]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      $inst setPlacementStatus FIRM
      lappend held $inst
      break
    }
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
foreach inst $added {
  set box [$inst getBBox]
  puts [format "port_slew_eco: %s placed at (%.3f, %.3f) um" [$inst getName] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

# Route every signal net again from the new guides. With only the changed
# nets and those of the three cells that legalization moved unrouted, on the
# build of c20abcb, the router kept 209 M1 and 342 M2 spacing violations
# through three iterations.
set moved 0
dict for {name location} $before {
  set inst [$block findInst $name]
  if {[$inst getLocation] ne $location && [lsearch -exact $added $inst] < 0} {
    incr moved
  }
}
puts "port_slew_eco: legalization moved $moved other cells"
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unrouted
  }
}
puts "port_slew_eco: wires of $unrouted nets removed"
global_route -end_incremental
set arguments [list -output_drc $::env(REPORTS_DIR)/5_route_drc_port_eco.rpt \
  -output_maze $::env(RESULTS_DIR)/maze_port_eco.log -verbose 1]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
  lappend arguments -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$arguments
set left [drt::detailed_route_num_drvs]
puts "port_slew_eco: $left router violations left"
if {$left > 0} {
  error "port_slew_eco: $left router violations left"
}

# Fill and connect the supplies again
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
save_eco_db
