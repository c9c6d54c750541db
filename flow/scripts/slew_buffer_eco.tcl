# Slew and hold ECO on the routed top by buffering

# A load pin can miss its slew limit while its driver's output meets it,
# where the wire's resistance makes the slew. The top's routed build at
# commit ab1a47a read 336 ps at FF on the scan enable of 75 ingress slice 0
# registers, driven by one BUFx10 at the east end of a 16 um spread, where
# the global route had estimated 244 ps. A faster Vt at the driver cannot
# mend that. For each such net, the farther half of its loads moves behind
# a new buffer at their centre, and the design is routed again in detail.
source $::env(SDM_FLOW)/scripts/vt_eco.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]

set pins [slew_violators slew_buffer_eco]
puts "slew_buffer_eco: [llength $pins] pins over their slew limit"

# Keep the nets whose loads miss while the driver's output meets its limit
set plan [dict create]
set seen [dict create]
foreach entry $pins {
  lassign $entry name limit slew
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    error "slew_buffer_eco: $name is not in the design"
  }
  if {[get_property $pin direction] ne "input"} continue
  set net [get_nets -of_objects $pin]
  set net_name [get_full_name $net]
  if {[dict exists $seen $net_name]} continue
  dict set seen $net_name 1
  set driver ""
  set loads {}
  foreach candidate [get_pins -of_objects $net] {
    if {[get_property $candidate direction] eq "output"} {
      set driver $candidate
    } else {
      lappend loads $candidate
    }
  }
  if {$driver eq ""} {
    puts "slew_buffer_eco: $net_name has no driving cell, left alone"
    continue
  }
  set driver_slew [get_property $driver slew_max]
  if {$driver_slew > $limit} {
    puts [format "slew_buffer_eco: %s left to the Vt round, its driver at %.1f ps" $net_name $driver_slew]
    continue
  }
  dict set plan $net_name [list $driver $loads $name $slew $driver_slew]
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

# Hold buffers on paths from a port or a partition's output
# hold_plan.tcl has listed, in the modes flow, shift and capture, each
# endpoint under the hold margin whose path starts at a port or at a
# partition's output. Each gets a hold buffer ahead of its pin, where its
# setup slack in the flow's mode also keeps the reserve for the buffer's
# delay at SS, and the hold round then times it with the rest. The cell is
# the smallest RVT hold buffer whose delay at FF, at the lightest load and
# input slew of its Liberty table, covers the endpoint's shortfall against
# the margin: 11.6, 18.2, 25.6 and 33.8 ps for HB1xp67 to HB4xp67. HB4xp67
# takes 67 ps at SS there, within the setup reserve.
set hold_margin $::env(SDM_ECO_HOLD_MARGIN)
set hold_cells {HB1xp67_ASAP7_75t_R 11.6 HB2xp67_ASAP7_75t_R 18.2 HB3xp67_ASAP7_75t_R 25.6 HB4xp67_ASAP7_75t_R 33.8}
set hold_setup_reserve 150
set hold_targets [dict create]
foreach mode {flow shift capture} {
  set file $::env(RESULTS_DIR)/6_hold_plan_$mode.txt
  if {![file exists $file]} {
    error "slew_buffer_eco: $file is missing; hold_plan.tcl writes it"
  }
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {[string trim $line] eq ""} continue
    if {![regexp {^(\S+) ([-\d.]+) ([-\d.]+)$} $line -> name hold setup]} {
      error "slew_buffer_eco: unparsed line '$line' in $file"
    }
    if {![dict exists $hold_targets $name] || $hold < [lindex [dict get $hold_targets $name] 0]} {
      dict set hold_targets $name [list $hold $mode]
    }
  }
  close $handle
}
set hold_plan {}
dict for {name entry} $hold_targets {
  lassign $entry hold mode
  set endpoint [sta::find_pin $name]
  if {$endpoint eq "NULL"} {
    error "slew_buffer_eco: hold endpoint $name is not in the design"
  }
  set setup [get_property $endpoint slack_max]
  if {$setup < $hold_setup_reserve} {
    puts [format "slew_buffer_eco: hold %.1f ps (%s) at %s left alone, setup slack %.1f ps" $hold $mode $name $setup]
    continue
  }
  set hold_cell HB4xp67_ASAP7_75t_R
  foreach {cell delay} $hold_cells {
    if {$delay >= $hold_margin - $hold} {
      set hold_cell $cell
      break
    }
  }
  lappend hold_plan [list $endpoint $hold $mode $setup $hold_cell]
}

# Stop here when no net needs a buffer
if {[dict size $plan] == 0 && [llength $hold_plan] == 0} {
  puts "slew_buffer_eco: nothing to buffer, database left as it was"
  exit
}

# Global routing takes the flow's layers and the top's adjustment
remove_fillers
source $::env(PLATFORM_DIR)/fastroute.tcl
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental
set added {}

# Buffer the farther half of each slew net's loads at their centre
dict for {net_name entry} $plan {
  lassign $entry driver loads worst_pin worst_slew driver_slew
  lassign [pin_xy $driver] driver_x driver_y
  set ranked {}
  foreach load $loads {
    lassign [pin_xy $load] x y
    lappend ranked [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y $load]
  }
  set ranked [lsort -integer -decreasing -index 0 $ranked]
  set far [lrange $ranked 0 [expr {([llength $ranked] + 1) / 2 - 1}]]
  set sum_x 0
  set sum_y 0
  set far_pins {}
  foreach item $far {
    lassign $item distance x y load
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    lappend far_pins $load
  }
  set centre_x [expr {$sum_x / double([llength $far]) / $dbu}]
  set centre_y [expr {$sum_y / double([llength $far]) / $dbu}]

  # A buffer driver gives its own cell; any other driver gets a BUFx4
  set driver_master [[[sta::sta_to_db_pin $driver] getInst] getMaster]
  set cell BUFx4_ASAP7_75t_L
  if {[regexp {^BUFx} [$driver_master getName]]} {
    regsub {_ASAP7_75t_.*$} [$driver_master getName] {_ASAP7_75t_L} cell
  }
  set buffer [insert_buffer -buffer_cell $cell -load_pins $far_pins \
    -location [list $centre_x $centre_y] -buffer_name slew_eco -net_name slew_eco_net]
  set inst [sta::sta_to_db_inst $buffer]
  lappend added $inst
  puts [format "slew_buffer_eco: %s, %d of %d loads behind %s (%s) at (%.2f, %.2f) um; %s at %.1f ps, driver at %.1f ps" \
    $net_name [llength $far] [llength $loads] [$inst getName] $cell $centre_x $centre_y $worst_pin $worst_slew $driver_slew]
}
puts "slew_buffer_eco: [llength $added] slew buffers added"

# A hold buffer goes at its endpoint's pin
unset_dont_use [get_lib_cells [dict keys $hold_cells]]
foreach entry $hold_plan {
  lassign $entry endpoint hold mode setup hold_cell
  lassign [pin_xy $endpoint] x y
  set buffer [insert_buffer -buffer_cell $hold_cell -load_pins [list $endpoint] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name hold_eco -net_name hold_eco_net]
  set inst [sta::sta_to_db_inst $buffer]
  lappend added $inst
  puts [format "slew_buffer_eco: hold buffer %s (%s) ahead of %s, hold %.1f ps in %s, setup %.1f ps" \
    [$inst getName] $hold_cell [get_full_name $endpoint] $hold $mode $setup]
}
puts "slew_buffer_eco: [llength $hold_plan] hold buffers added"

# Legalize the new buffers; the clock tree's cells hold their place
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
  puts [format "slew_buffer_eco: %s placed at (%.3f, %.3f) um" [$inst getName] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

# Route every signal net again from the new guides. With only the changed
# nets and those of the moved cells unrouted, the router stopped on pins of
# untouched nets that had no access point left (DRT-1231).
set moved 0
dict for {name location} $before {
  set inst [$block findInst $name]
  if {[$inst getLocation] ne $location && [lsearch -exact $added $inst] < 0} {
    incr moved
  }
}
puts "slew_buffer_eco: legalization moved $moved other cells"
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unrouted
  }
}
puts "slew_buffer_eco: wires of $unrouted nets removed"
global_route -end_incremental
set arguments [list -output_drc $::env(REPORTS_DIR)/5_route_drc_slew_eco.rpt \
  -output_maze $::env(RESULTS_DIR)/maze_slew_eco.log -verbose 1]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
  lappend arguments -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$arguments
puts "slew_buffer_eco: [drt::detailed_route_num_drvs] router violations left"

# Fill and connect the supplies again
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
save_eco_db
