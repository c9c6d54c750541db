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

# Spread the densest bins
# The band moved the peak of cell density to its east edge, where 2 um bins
# read 90 to 97% at global route, and the router's last 11 violations stood
# there (runs/input-band.rst). Each movable cell whose centre lies in a bin
# of SDM_BIN_UM over SDM_BIN_DENSITY_MAX percent of its free area is padded
# by a site on each side for the last legalization, which spreads it into
# the bins around. Clock drivers stay where the tree put them.
proc sdm_bin_density {block step} {
  set core [$block getCoreArea]
  set x0 [$core xMin]
  set y0 [$core yMin]
  set nx [expr {([$core xMax] - $x0 + $step - 1) / $step}]
  set ny [expr {([$core yMax] - $y0 + $step - 1) / $step}]
  set cells [dict create]
  set blocked [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master isBlock]} {
      # Macro area comes off each bin it covers
      for {set i [expr {max(0, ([$box xMin] - $x0) / $step)}]} \
          {$i < $nx && $x0 + $i * $step < [$box xMax]} {incr i} {
        for {set j [expr {max(0, ([$box yMin] - $y0) / $step)}]} \
            {$j < $ny && $y0 + $j * $step < [$box yMax]} {incr j} {
          set bx [expr {$x0 + $i * $step}]
          set by [expr {$y0 + $j * $step}]
          set w [expr {min([$box xMax], $bx + $step) - max([$box xMin], $bx)}]
          set h [expr {min([$box yMax], $by + $step) - max([$box yMin], $by)}]
          if {$w > 0 && $h > 0} {
            dict incr blocked $i,$j [expr {$w * $h}]
          }
        }
      }
      continue
    }
    set i [expr {(([$box xMin] + [$box xMax]) / 2 - $x0) / $step}]
    set j [expr {(([$box yMin] + [$box yMax]) / 2 - $y0) / $step}]
    dict lappend cells $i,$j $inst
  }
  # Density of each bin with at least half of it free, in percent
  set density [dict create]
  dict for {bin insts} $cells {
    set free [expr {$step * $step - ([dict exists $blocked $bin] ? [dict get $blocked $bin] : 0)}]
    if {$free < $step * $step / 2} {
      continue
    }
    set area 0
    foreach inst $insts {
      set box [$inst getBBox]
      set area [expr {$area + ([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
    }
    dict set density $bin [list [expr {100.0 * $area / $free}] $insts]
  }
  return $density
}

proc sdm_density_summary {density limit} {
  set peak 0.0
  set over 0
  dict for {bin entry} $density {
    set value [lindex $entry 0]
    set peak [expr {max($peak, $value)}]
    if {$value > $limit} {
      incr over
    }
  }
  return [list $peak $over]
}

set spread_padded {}
set spread_locked {}
if {[info exists ::env(SDM_BIN_DENSITY_MAX)]} {
  set block [ord::get_db_block]
  set step [expr {round($::env(SDM_BIN_UM) * [$block getDefUnits])}]
  set limit $::env(SDM_BIN_DENSITY_MAX)
  set density [sdm_bin_density $block $step]
  lassign [sdm_density_summary $density $limit] peak over
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        if {[$inst getPlacementStatus] ne "FIRM"} {
          $inst setPlacementStatus FIRM
          lappend spread_locked $inst
        }
        break
      }
    }
  }
  dict for {bin entry} $density {
    lassign $entry value insts
    if {$value <= $limit} {
      continue
    }
    foreach inst $insts {
      if {[$inst isFixed] || [$inst getPlacementStatus] eq "FIRM"} {
        continue
      }
      dpl::set_padding_inst $inst 1 1
      lappend spread_padded $inst
    }
  }
  puts [format "grt_post: %d bins of %s um over %s%% (peak %.1f%%), %d cells padded, %d clock cells locked" \
    $over $::env(SDM_BIN_UM) $limit $peak [llength $spread_padded] [llength $spread_locked]]
}
detailed_placement
foreach inst $spread_locked {
  $inst setPlacementStatus PLACED
}
foreach inst $spread_padded {
  dpl::set_padding_inst $inst 0 0
}
if {[info exists ::env(SDM_BIN_DENSITY_MAX)]} {
  lassign [sdm_density_summary [sdm_bin_density $block $step] $limit] peak over
  puts [format "grt_post: after the legalization, %d bins over %s%% (peak %.1f%%)" $over $limit $peak]
}
global_route -end_incremental

# Report the result on the new routes
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
