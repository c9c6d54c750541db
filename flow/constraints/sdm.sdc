# Oudtshoorn-SDM top constraints

# The mode comes from SDM_MODE (the flow) or SIGNOFF_MODE (sign-off): func,
# shift, capture, bist, or flow, which is func with the scan enables left free.
if {[info exists ::env(SDM_MODE)]} {
  set sdm_mode $::env(SDM_MODE)
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set sdm_mode $::env(SIGNOFF_MODE)
} else {
  set sdm_mode $::SIGNOFF_MODE
}
if {$sdm_mode ni {func shift capture bist flow}} {
  error "sdm.sdc: unknown mode $sdm_mode"
}
set test_mode [expr {$sdm_mode in {shift capture}}]

source /opt/signoff/sdc.tcl

# Port budgets count from the mean clock arrival at the top's registers.
# Sign-off and the flow read the partitions as macros, whose registers
# at_mean_arrival leaves out. Flat timing links the partitions' netlists and
# defines sdm_flat_reference, which takes the same mean over the registers
# outside the partitions (scripts/flat_timing.tcl).
proc port_reference {clock} {
  if {[info commands ::sdm_flat_reference] ne ""} {
    return [::sdm_flat_reference $clock]
  }
  return [at_mean_arrival $clock]
}

set domains {top p0 p1 p2 p3}
set shift_period 5000
set tck_period 40000

# Core clock
if {!$test_mode} {
  create_clock -name clk -period 1000 [get_ports clk]
}

# Shift phases, one for the top and one for each partition, 1 ns apart
if {$test_mode} {
  foreach domain $domains offset {0 1000 2000 3000 4000} {
    create_clock -name scan_clk_$domain -period $shift_period \
      -waveform [list $offset [expr {$offset + $shift_period / 2}]] [get_ports scan_clk_$domain]
  }
}

# TAP clock
create_clock -name tap_tck -period $tck_period [get_ports tap_tck]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Clock selection
# Each clock mux passes the shift phase while scan_mode is high, and clk otherwise.
set_case_analysis $test_mode [get_ports scan_mode]

# Scan enables
# The flow leaves the enables free, so that shift paths get hold repair.
if {$sdm_mode in {func capture bist}} {
  foreach domain $domains {
    # Scan flops and root gates shift only in shift mode.
    set_case_analysis 0 [get_ports scan_en_$domain]
  }
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have only a typical view, so they get 10% in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Ingress and LLR ports
set ingress [get_ports {in_valid in_sof in_cfg in_symbol[*] in_apriori[*]}]
set llr [get_ports {llr_valid llr_sof llr_data[*]}]
if {$test_mode} {
  set outside [port_reference scan_clk_top]
  set_input_delay {*}$outside -max [expr {0.4 * $shift_period}] $ingress
  set_input_delay {*}$outside -min 0 $ingress
  set_output_delay {*}$outside -max [expr {0.4 * $shift_period}] $llr
  set_output_delay {*}$outside -min 0 $llr
} else {
  set outside [port_reference clk]
  set_input_delay {*}$outside -max 400 $ingress
  set_input_delay {*}$outside -min 0 $ingress
  set_output_delay {*}$outside -max 500 $llr
  set_output_delay {*}$outside -min 0 $llr
}

# Scan ports of each domain
foreach domain $domains {
  set inputs [get_ports [list scan_en_$domain scan_in_$domain\[*\]]]
  set outputs [get_ports scan_out_$domain\[*\]]
  if {$test_mode} {
    set clock scan_clk_$domain
    set budget [expr {0.4 * $shift_period}]
  } else {
    set clock clk
    set budget 400
  }
  set outside [port_reference $clock]
  set_input_delay {*}$outside -max $budget $inputs
  set_input_delay {*}$outside -min 0 $inputs
  set_output_delay {*}$outside -max $budget $outputs
  set_output_delay {*}$outside -min 0 $outputs
}

# Scan mode pin, and the clock inputs that the mode leaves unused
set static_inputs [get_ports [expr {$test_mode ? {scan_mode clk} : {scan_mode scan_clk_*}}]]
if {$test_mode} {
  set outside [port_reference scan_clk_top]
  set_input_delay {*}$outside -max [expr {0.4 * $shift_period}] $static_inputs
} else {
  set outside [port_reference clk]
  set_input_delay {*}$outside -max 400 $static_inputs
}
set_input_delay {*}$outside -min 0 $static_inputs

# Hold margin at the partitions' outputs in the flow
# The trunks are balanced at the slow corner, so at the fast corner the
# partitions' registers run ahead of the top's that capture their outputs,
# and routing slows the top's tree further: the first routed top missed hold
# there by 47 ps at FF after a repair to 10 ps on placement parasitics. The
# flow repairs those captures to 50 ps more hold uncertainty than the clock's.
# A pin's uncertainty replaces the clock's in both checks, so the setup
# figure is set on those pins again, or the flow would time them 30 ps kinder
# than sign-off.
if {$sdm_mode eq "flow"} {
  set partition_outputs [get_pins -of_objects [get_cells u_partition*] -filter "direction == output"]
  set capture_clock_pins {}
  foreach pin [get_pins -of_objects [sta::get_fanout -from $partition_outputs -endpoints_only -flat -only_cells]] {
    if {[get_property $pin lib_pin_name] eq "CLK"} {
      lappend capture_clock_pins $pin
    }
  }
  set_clock_uncertainty -hold 58 $capture_clock_pins
  set_clock_uncertainty -setup 30 $capture_clock_pins
}

# Free scan enables in the flow
if {$sdm_mode eq "flow"} {
  # Shift runs at 5 ns, so the enables' setup paths get five cycles of clk.
  set_multicycle_path -setup 5 -from [get_ports scan_en_*]
  # Keep the hold check at the launching edge, which the flow repairs.
  set_multicycle_path -hold 4 -from [get_ports scan_en_*]
}

# Core reset
# In the test modes the synchronizer is bypassed, and rst_n reaches only the
# top domain's reset registers.
set reset [get_ports rst_n]
if {$test_mode} {
  set outside [port_reference scan_clk_top]
  set_input_delay {*}$outside -max [expr {0.4 * $shift_period}] $reset
  set_input_delay {*}$outside -min 0 $reset
} elseif {$sdm_mode eq "flow"} {
  # The flow times rst_n as an input of the top domain, so that hold repair
  # covers the synchronizer's first stage, which the test modes time against
  # the top's shift phase. Route C, whose flow freed that hold check, missed
  # it by 78.5 ps at SS in shift and capture. The test modes count from the
  # mean over the top's registers alone, so the flow keeps 30 ps more.
  # scan_mode is held low here, so the bypass from rst_n to the last stages
  # is not timed. The routed buffer ECO plans its hold in shift and capture.
  set outside [port_reference clk]
  set_input_delay {*}$outside -max 400 $reset
  set_input_delay {*}$outside -min -30 $reset
} else {
  # rst_n has no budget against the registers, so its delay counts from the
  # clock's source. At the mean arrival the bound below would also carry the
  # tree's insertion delay, which -ignore_clock_latency leaves in.
  set_input_delay -clock clk -max 0 $reset
  set_input_delay -clock clk -min 0 $reset
  # rst_n is asynchronous at the pin and meets a two-stage synchronizer, so it keeps a bound of one cycle.
  set_max_delay 1000 -ignore_clock_latency -from $reset
  # The synchronizer's first stage has no hold requirement against the pin.
  set_false_path -hold -from $reset
}

# Test access port
set outside [port_reference tap_tck]
set tap_inputs [get_ports {tap_tms tap_tdi tap_trst_n}]
set_input_delay {*}$outside -max [expr {0.4 * $tck_period}] $tap_inputs
set_input_delay {*}$outside -min 0 $tap_inputs
set_output_delay {*}$outside -max [expr {0.4 * $tck_period}] [get_ports tap_tdo]
set_output_delay {*}$outside -min 0 [get_ports tap_tdo]

# Crossings between the top domain and tap_tck
set top_clock [expr {$test_mode ? "scan_clk_top" : "clk"}]
foreach {launch capture} [list $top_clock tap_tck tap_tck $top_clock] {
  # BIST start, done and fail cross on synchronizers, so each direction keeps a bound of one core cycle.
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
  # A synchronizer's first stage has no hold requirement against the other clock.
  set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}
