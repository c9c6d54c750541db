# Oudtshoorn-SDM partition constraints

# The mode comes from SDM_MODE (the flow) or SIGNOFF_MODE (sign-off): func,
# shift, capture, bist, flow (func with scan_en free) or views (func without
# drivers and loads, for the timing models).
if {[info exists ::env(SDM_MODE)]} {
  set sdm_mode $::env(SDM_MODE)
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set sdm_mode $::env(SIGNOFF_MODE)
} else {
  set sdm_mode $::SIGNOFF_MODE
}
if {$sdm_mode ni {func shift capture bist flow views}} {
  error "sdm_partition.sdc: unknown mode $sdm_mode"
}
set test_mode [expr {$sdm_mode in {shift capture}}]

source /opt/signoff/sdc.tcl

# Clock
# The partition's trunk carries clk in func and bist, and its shift phase in
# shift and capture.
set period [expr {$test_mode ? 5000 : 1000}]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan enable
# The flow and the timing models leave it free, so that shift paths get hold repair.
if {$sdm_mode in {func capture bist}} {
  # Scan flops shift only in shift mode.
  set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
if {$sdm_mode ne "views"} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
  set_load 5 [all_outputs]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have only a typical view, so they get 10% in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Spine ports
# Every port is registered on both sides of the boundary. The top keeps 400 ps
# of a 1 ns hop, counted from the edge that launches it. In the test modes the
# launching phase leads by at least 1 ns, as clk does in func.
set hop 1000
set top_share 400
set budget [expr {$period - $hop + $top_share}]
set spine_inputs [get_ports {rst_n beat_index[*] beat_valid beat_bank beat_pilot pilot_bits[*]
  beat_symbol[*] beat_apriori[*] scale_bank0[*] scale_bank1[*] post_valid post_step[*] post_metric[*]
  bist_enable}]
set spine_outputs [get_ports {partial_index[*] partial_valid partial_bank partial_metric[*]
  llr_index[*] llr_data[*] bist_done bist_fail[*]}]
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max $budget $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs
set_output_delay {*}$outside -max $budget $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs

# Scan ports
# They run from the top's south pins without a register, so the top keeps half
# the shift period: its pin's 40% and the route across the die. scan_mode
# feeds only the simulation checks and has no load in the netlist.
set scan_inputs [get_ports {scan_mode scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set scan_budget [expr {$test_mode ? 0.5 * $period : $top_share}]
set_input_delay {*}$outside -max $scan_budget $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $scan_budget $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

# Scan inputs' hold margin
# The flow repairs the scan inputs' hold 20 ps early. Routing and the
# one-corner timing of sign-off took up to 5 ps from their repaired margin.
if {$sdm_mode eq "flow"} {
  set_input_delay {*}$outside -min -20 [get_ports {scan_in[*]}]
}

# Free scan enable in the flow
if {$sdm_mode eq "flow"} {
  # Shift runs at 5 ns, so the enable's setup paths get five cycles of clk.
  set_multicycle_path -setup 5 -from [get_ports scan_en]
  # Keep the hold check at the launching edge, which the flow repairs.
  set_multicycle_path -hold 4 -from [get_ports scan_en]
}
