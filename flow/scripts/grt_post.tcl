# Top repair on global routes

# The repair after the tree sees placement estimates only, and on the global
# routes the first build with the scan-input stages read up to 370 ps of
# slew at SS against 320, setup -31 ps at SS and hold -14 ps. Each repair
# below is routed incrementally, as the flow's own repair here would be.
if {[info exists ::env(SDM_HOLD_CELLS)]} {
  unset_dont_use [get_lib_cells $::env(SDM_HOLD_CELLS)]
}

# Repair slew and capacitance
# Bound the wires at 150 um. Without a bound, repair_design left the nets
# from the ingress to the far partitions at 340 to 355 ps of slew, and the
# bound buffered 71 nets with 105 buffers and left no slew miss.
# Route C, repaired so, still read 334.5 ps and 331.9 ps against 320 ps at
# sign-off on two nets from the ingress to a partition, whose global routes
# read under the limit: the repair keeps a 10% margin on slew.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -max_wire_length 150 -slew_margin 10 -verbose
detailed_placement
global_route -end_incremental

# Repair setup, then hold, in bounded passes
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
repair_timing -setup -max_passes 100 -skip_last_gasp -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -max_buffer_percent $::env(SDM_MAX_BUFFER_PERCENT) -verbose
detailed_placement
global_route -end_incremental

# Report the result on the new routes
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
