# Route fix: clear what the detailed router left, in the router's session
#
# Sourced after detailed_route (POST_DETAIL_ROUTE_TCL). The rebuild's router
# ground for hours on five violations in one spot beside the input ports.
# Each round moves the instances at the violations off their sites, with
# every other instance locked, and routes their nets again. It runs in the
# router's own session: the router keeps its routes and reroutes only the
# nets that the incremental global route marks dirty. Loaded in a new
# session, the same database is routed whole again.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Violations of a router report: a list of {names bbox} pairs, where names
# holds the instances that a source names, and bbox is in database units.
proc route_fix_read {block report dbu} {
  if {![file exists $report]} {
    error "route_fix: no report $report"
  }
  set violations {}
  set names {}
  set handle [open $report]
  while {[gets $handle line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      set names {}
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source [regexp -all -inline {\S+} $sources] {
        if {[regexp {^inst:(.+)$} $source -> name]} {
          if {[$block findInst $name] eq "NULL"} {
            close $handle
            error "route_fix: $name is not in the design"
          }
          lappend names $name
        } elseif {[regexp {^net:(.+)$} $source -> name]} {
          if {[$block findNet $name] eq "NULL"} {
            close $handle
            error "route_fix: net $name is not in the design"
          }
        } elseif {![regexp {^(obs|pin):} $source]} {
          close $handle
          error "route_fix: unparsed source '$source' in $report"
        }
      }
    } elseif {[regexp {^\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x0 y0 x1 y1]} {
      set box [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
      lappend violations [list $names $box]
    } elseif {[string trim $line] ne ""} {
      close $handle
      error "route_fix: unparsed line '$line' in $report"
    }
  }
  close $handle
  return $violations
}

# Movable standard cells named by a violation or within reach of its box
proc route_fix_instances {block violations reach} {
  set boxes {}
  set instances [dict create]
  foreach violation $violations {
    lassign $violation names box
    lassign $box x0 y0 x1 y1
    lappend boxes [list [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] [expr {$y1 + $reach}]]
    foreach name $names {
      dict set instances $name [$block findInst $name]
    }
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set bbox [$inst getBBox]
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {[$bbox xMax] >= $x0 && [$bbox xMin] <= $x1 && [$bbox yMax] >= $y0 && [$bbox yMin] <= $y1} {
        dict set instances [$inst getName] $inst
        break
      }
    }
  }
  dict for {name inst} $instances {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} {
      dict unset instances $name
    }
  }
  return $instances
}

set report $::env(REPORTS_DIR)/5_route_drc.rpt
set rounds [expr {[info exists ::env(SDM_ROUTE_FIX_ROUNDS)] ? $::env(SDM_ROUTE_FIX_ROUNDS) : 3}]
set reach [expr {round(0.5 * $dbu)}]
# The fix rounds' own router passes: a few dirty nets need few passes
set fix_args {}
set skip 0
foreach arg $::all_args {
  if {$skip} {
    set skip 0
  } elseif {$arg eq "-droute_end_iter"} {
    set skip 1
  } else {
    lappend fix_args $arg
  }
}
lappend fix_args -droute_end_iter 20

for {set round 1} {$round <= $rounds} {incr round} {
  set violations [route_fix_read $block $report $dbu]
  puts "route_fix: round $round, [llength $violations] violations in $report"
  if {![llength $violations]} {
    break
  }
  if {$round == 1} {
    orfs_write_db $::env(RESULTS_DIR)/5_2_route_unfixed.odb
    file copy -force $report $::env(REPORTS_DIR)/5_route_drc_unfixed.rpt
    # The global route's layers and adjustment; the route stage clears
    # PRE_GLOBAL_ROUTE_TCL
    source $::env(FASTROUTE_TCL)
    source $::env(SDM_FLOW)/scripts/grt_pre.tcl
  }
  set instances [route_fix_instances $block $violations $reach]
  if {![dict size $instances]} {
    puts "route_fix: no movable instance at the violations"
    break
  }

  global_route -start_incremental
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $instances [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set before [dict create]
  dict for {name inst} $instances {
    dict set before $name [$inst getLocation]
  }
  set_placement_padding -instances [lmap name [dict keys $instances] {sta::find_instance $name}] -left 1 -right 1
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set_placement_padding -instances [lmap name [dict keys $instances] {sta::find_instance $name}] -left 0 -right 0
  set moved 0
  dict for {name inst} $instances {
    if {[$inst getLocation] ne [dict get $before $name]} {
      incr moved
      puts "route_fix: $name from [dict get $before $name] to [$inst getLocation]"
    }
  }
  puts "route_fix: moved $moved of [dict size $instances] instances"
  global_route -end_incremental
  detailed_route {*}$fix_args
}

set left [llength [route_fix_read $block $report $dbu]]
puts "route_fix: $left violations left"
