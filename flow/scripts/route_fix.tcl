# Route fix: clear what the detailed router left, in the router's session
#
# Sourced after detailed_route (POST_DETAIL_ROUTE_TCL). The rebuild's router
# ground for hours on five violations in one spot beside the input ports.
# Each round moves the cells at the violations off their sites, with every
# other cell locked and with one more site of padding and half a micron
# more reach than the round before. The incremental global route then
# destroys the wires of their nets, and the router routes them again.
#
# It runs in the router's own session, which keeps the router's view of its
# routes. Started on the saved database in a new session, the router found
# other violations than the ones it had reported (30 against 12 on a small
# design), and its first pass walks the whole die in either case.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Violations of a router report: a list of {names nets bbox} triples, where
# names and nets hold the instances and signal nets that its sources name,
# and bbox is in database units.
proc route_fix_read {block report dbu} {
  if {![file exists $report]} {
    error "route_fix: no report $report"
  }
  set violations {}
  set names {}
  set nets {}
  set handle [open $report]
  while {[gets $handle line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      set names {}
      set nets {}
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source [regexp -all -inline {\S+} $sources] {
        if {[regexp {^inst:(.+)$} $source -> name]} {
          if {[$block findInst $name] eq "NULL"} {
            close $handle
            error "route_fix: $name is not in the design"
          }
          lappend names $name
        } elseif {[regexp {^net:(.+)$} $source -> name]} {
          set net [$block findNet $name]
          if {$net eq "NULL"} {
            close $handle
            error "route_fix: net $name is not in the design"
          }
          if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
            lappend nets $net
          }
        } elseif {![regexp {^(obs|pin):} $source]} {
          close $handle
          error "route_fix: unparsed source '$source' in $report"
        }
      }
    } elseif {[regexp {^\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x0 y0 x1 y1]} {
      set box [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
      lappend violations [list $names $nets $box]
    } elseif {[string trim $line] ne ""} {
      close $handle
      error "route_fix: unparsed line '$line' in $report"
    }
  }
  close $handle
  return $violations
}

proc route_fix_movable {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && ![$master isFiller] && [$inst getPlacementStatus] eq "PLACED"}]
}

# Distance from an instance to a box, in database units
proc route_fix_distance {inst box} {
  lassign $box x0 y0 x1 y1
  set bbox [$inst getBBox]
  set dx [expr {max(0, $x0 - [$bbox xMax], [$bbox xMin] - $x1)}]
  set dy [expr {max(0, $y0 - [$bbox yMax], [$bbox yMin] - $y1)}]
  return [expr {$dx + $dy}]
}

# Movable standard cells that a violation names or that lie within reach
# of its box, and for each signal net it names, that net's cell nearest to
# the box: moving it makes the incremental global route destroy the net's
# wire, so that the router routes the net again.
proc route_fix_instances {block violations reach} {
  set boxes {}
  set instances [dict create]
  foreach violation $violations {
    lassign $violation names nets box
    lassign $box x0 y0 x1 y1
    lappend boxes [list [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] [expr {$y1 + $reach}]]
    foreach name $names {
      dict set instances $name [$block findInst $name]
    }
    foreach net $nets {
      set nearest ""
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[route_fix_movable $inst]} {
          set distance [route_fix_distance $inst $box]
          if {$nearest eq "" || $distance < $best} {
            set nearest $inst
            set best $distance
          }
        }
      }
      if {$nearest ne ""} {
        dict set instances [$nearest getName] $nearest
      }
    }
  }
  foreach inst [$block getInsts] {
    if {![route_fix_movable $inst]} {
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
    if {![route_fix_movable $inst]} {
      dict unset instances $name
    }
  }
  return $instances
}

# The router's checker, run afresh over the moved cells' nets and the
# violations: after a second detailed_route in one session, the router's
# own report kept markers from before the moves (on a small design it
# listed the same 7 violations, where the checker found none).
proc route_fix_check {block instances violations report} {
  set margin [expr {2 * [$block getDbUnitsPerMicron]}]
  set boxes [lmap violation $violations {lindex $violation 2}]
  dict for {name inst} $instances {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      foreach other [$net getITerms] {
        set bbox [[$other getInst] getBBox]
        lappend boxes [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
      }
      foreach bterm [$net getBTerms] {
        set bbox [$bterm getBBox]
        lappend boxes [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
      }
    }
  }
  lassign [lindex $boxes 0] x0 y0 x1 y1
  foreach box $boxes {
    set x0 [expr {min($x0, [lindex $box 0])}]
    set y0 [expr {min($y0, [lindex $box 1])}]
    set x1 [expr {max($x1, [lindex $box 2])}]
    set y1 [expr {max($y1, [lindex $box 3])}]
  }
  drt::check_drc -output_file $report -box [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}

set report $::env(REPORTS_DIR)/5_route_drc.rpt
set rounds [expr {[info exists ::env(SDM_ROUTE_FIX_ROUNDS)] ? $::env(SDM_ROUTE_FIX_ROUNDS) : 3}]
# The fix rounds' own router passes stop before the first stubborn-tile
# pass: a few dirty nets need few, and the rebuild's stubborn-tile passes
# took 25 to over 40 minutes at this spot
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
lappend fix_args -droute_end_iter 5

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
  # Half a micron more reach each round
  set instances [route_fix_instances $block $violations [expr {round(0.5 * $round * $dbu)}]]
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
    dict set before $name [list {*}[$inst getLocation] [$inst getOrient]]
  }
  set cells {}
  foreach name [dict keys $instances] {
    set cell [sta::find_instance $name]
    if {$cell eq "" || $cell eq "NULL"} {
      error "route_fix: the timer has no instance $name"
    }
    lappend cells $cell
  }
  # One more site of padding each round
  set_placement_padding -instances $cells -left $round -right $round
  set placed [expr {![catch {detailed_placement} message]}]
  set_placement_padding -instances $cells -left 0 -right 0
  if {!$placed} {
    # No room with padding: the cells go back to their sites, their nets
    # are routed again as they are, and the rounds end
    puts "route_fix: no room to move the cells ($message)"
    dict for {name inst} $instances {
      lassign [dict get $before $name] x y orient
      $inst setOrient $orient
      $inst setLocation $x $y
    }
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set moved 0
  dict for {name inst} $instances {
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [dict get $before $name]} {
      incr moved
      puts "route_fix: $name from [dict get $before $name] to [$inst getLocation] [$inst getOrient]"
    } else {
      # A cell that stays is moved one site and back, which marks its nets
      # for the router as well
      lassign [$inst getLocation] x y
      $inst setLocation [expr {$x + [[[$inst getMaster] getSite] getWidth]}] $y
      $inst setLocation $x $y
    }
  }
  puts "route_fix: moved $moved of [dict size $instances] instances"
  # The incremental global route destroys the wires of the nets on cells
  # that moved, even back to their sites, so the router runs in any case
  global_route -end_incremental
  detailed_route {*}$fix_args
  set report $::env(REPORTS_DIR)/5_route_fix_$round.rpt
  route_fix_check $block $instances $violations $report
  if {!$placed} {
    break
  }
}

set left [llength [route_fix_read $block $report $dbu]]
puts "route_fix: $left violations left in $report"
