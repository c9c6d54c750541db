# Partition abstract for one corner

# Load only this session's corner. With several loaded, every timing model
# gets the slow corner's clock-to-output.
set view_corner $::env(SDM_CORNER)
set ::env(CORNERS) $view_corner
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(SDM_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb

# Read the constraints without drivers or loads. A driver on the clock port
# would be counted into every arc of the model.
set ::env(SDM_MODE) views
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# Parasitics of the stage
if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
  read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
  estimate_parasitics -placement
}
if {[string match {[456]_*} $stage]} {
  set_propagated_clock [all_clocks]
}

# Write the registers' mean clock latency, which the top's tree balances to
if {[string match {[456]_*} $stage]} {
  set latencies {}
  foreach pin [all_registers -clock_pins] {
    set owner [[sta::sta_to_db_pin $pin] getInst]
    if {$owner eq "NULL" || [[$owner getMaster] isBlock]} continue
    lappend latencies [get_property $pin arrival_max_rise]
  }
  set mean [expr {[tcl::mathfunc::double [expr [join $latencies +]]] / [llength $latencies]}]
  file mkdir $::env(SDM_VIEWS_OUT)
  set handle [open $::env(SDM_VIEWS_OUT)/$::env(DESIGN_NAME)_$view_corner.latency w]
  puts $handle [format "%.1f" $mean]
  close $handle
  puts [format "write_views: mean register clock latency %.1f ps over %d registers" $mean [llength $latencies]]
}

# Write the Liberty model, and the LEF once
set out $::env(SDM_VIEWS_OUT)
file mkdir $out
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(DESIGN_NAME)_$view_corner $out/$::env(DESIGN_NAME)_$view_corner.lib
puts "write_views: wrote $out/$::env(DESIGN_NAME)_$view_corner.lib from $stage"
if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$::env(DESIGN_NAME).lef
  puts "write_views: wrote $out/$::env(DESIGN_NAME).lef"
}
