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

# Spread the band at the input edge
# The input ports' registers and their hold buffers fill the first 16 um
# from the west edge to 89-100%, where the core east of them is at 40-60%.
# Both routed builds left their last router violations there, at the M2 to
# M5 power via stacks, and one kept six after pass 40
# (runs/port-skew.rst). A site of padding on each side of every movable
# cell in the band makes the legalizer spread it east, before the setup
# and hold repairs, which then see the longer port paths. The clock tree's
# cells stay where the tree put them.
if {[info exists ::env(SDM_PORT_BAND_UM)]} {
  set block [ord::get_db_block]
  set band_edge [expr {[[$block getCoreArea] xMin] \
    + round($::env(SDM_PORT_BAND_UM) * [$block getDefUnits])}]
  set padded {}
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
      continue
    }
    set drives_clock 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        set drives_clock 1
      }
    }
    if {$drives_clock} {
      $inst setPlacementStatus FIRM
      lappend locked $inst
    } elseif {[[$inst getBBox] xMin] < $band_edge} {
      dpl::set_padding_inst $inst 1 1
      lappend padded $inst
    }
  }
  puts "grt_post: padded [llength $padded] cells within $::env(SDM_PORT_BAND_UM) um of the west edge,\
    locked [llength $locked] clock cells"
}
detailed_placement
# The padding ends here: with it, the legalization after the repairs moved
# cells up to 26.7 um and left setup at -54 ps, against -0.7 ps after the
# setup repair.
if {[info exists locked]} {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst $padded {
    dpl::set_padding_inst $inst 0 0
  }
}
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
