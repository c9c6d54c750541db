# Hold ECO on the routed partition for port paths

# A path from an input port has no launching flop to swap, so each endpoint
# that such a path leaves under the margin at the fast corner gets a delay
# buffer in front of it, and only the touched nets are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set spef $::env(RESULTS_DIR)/6_final.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set_propagated_clock [all_clocks]
set margin [expr {[info exists ::env(SDM_ECO_HOLD_MARGIN)] ? $::env(SDM_ECO_HOLD_MARGIN) : 5}]
set delay_cell BUFx2_ASAP7_75t_R
set block [ord::get_db_block]

# Collect the endpoints of port paths under the margin
set endpoints [dict create]
foreach port [all_inputs -no_clocks] {
  foreach path [find_timing_paths -from $port -path_delay min -group_path_count 20 -slack_max $margin] {
    set pin [get_property $path endpoint]
    dict set endpoints [get_full_name $pin] [get_property $path slack]
  }
}
puts "hold_port_eco: [dict size $endpoints] endpoints of port paths under $margin ps"
if {![dict size $endpoints]} {
  puts "hold_port_eco: nothing to do"
  return
}

# Buffer each endpoint where it sits
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental
set count 0
set touched {}
set buffers {}
set locked {}
dict for {name slack} $endpoints {
  set pin [get_pins $name]
  set iterm [sta::sta_to_db_pin $pin]
  set old_net [$iterm getNet]
  lassign [$iterm getAvgXY] found x y
  insert_buffer -buffer_cell $delay_cell -load_pins $pin \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name hold_port_eco_$count -net_name hold_port_eco_${count}_net
  lappend touched $old_net [$iterm getNet]
  lappend buffers [[[$iterm getNet] getFirstOutput] getInst]
  puts [format "hold_port_eco: %s at %.1f ps gets %s" $name $slack $delay_cell]
  incr count
}

# Legalize the new buffers alone, so that no routed cell moves. Each keeps
# two sites clear on both sides, because a buffer that abuts a routed cell
# left that cell's pin without an access point (DRT-1231).
foreach buffer $buffers {
  set_placement_padding -instances [get_cells [$buffer getName]] -left 2 -right 2
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $buffers $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach buffer $buffers {
  lassign [$buffer getLocation] x y
  puts [format "hold_port_eco: %s placed at (%.3f, %.3f)" [$buffer getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
check_placement -verbose

# Route the touched nets again
foreach net [lsort -unique $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
set route_args [list -output_drc $::env(REPORTS_DIR)/6_hold_port_eco_drc.rpt -verbose 1]
if {[info exists ::env(VIA_IN_PIN_MIN_LAYER)]} {
  lappend route_args -via_in_pin_bottom_layer $::env(VIA_IN_PIN_MIN_LAYER)
}
if {[info exists ::env(VIA_IN_PIN_MAX_LAYER)]} {
  lappend route_args -via_in_pin_top_layer $::env(VIA_IN_PIN_MAX_LAYER)
}

# The router can stop on a pin without an access point on a net that was not
# touched. That net's wire is then destroyed too, and the route run again.
# The pin's name is only in the log, which the flow writes beside the run.
set log_file $::env(LOG_DIR)/6_hold_port_eco.log
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route {*}$route_args} message]} break
  flush stdout
  after 2000
  set handle [open $log_file]
  set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $handle]]
  close $handle
  if {$attempt == 4 || ![llength $pins]} {
    error $message
  }
  set pin_name [lindex $pins end]
  set slash [string last / $pin_name]
  set stuck_inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
  set stuck [[$stuck_inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
  puts "hold_port_eco: no access to $pin_name, routing [$stuck getName] again"
  if {[$stuck getWire] ne "NULL"} {
    odb::dbWire_destroy [$stuck getWire]
  }
}

# Fill and connect the supplies again
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
puts "hold_port_eco: $count buffers inserted"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
