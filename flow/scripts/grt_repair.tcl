# Timing repair on global-route parasitics

# Replace the flow's repair with bounded setup passes, then hold with the
# hold buffers freed. With plain buffers the stock repair ran 50 minutes on
# the partitions' outputs without converging, because the routed tree loses
# up to 80 ps of the hold that the clock tree stage had repaired.
proc repair_timing_helper {args} {
  log_cmd repair_timing -setup -setup_margin 0 -max_passes 40 -verbose
  unset_dont_use [get_lib_cells $::env(SDM_HOLD_CELLS)]
  log_cmd repair_timing -hold -hold_margin $::env(SDM_GRT_HOLD_MARGIN) \
    -max_buffer_percent $::env(SDM_GRT_BUFFER_PERCENT) -verbose
  set_dont_use [get_lib_cells $::env(SDM_HOLD_CELLS)]
  report_worst_slack -max
  report_worst_slack -min
}
