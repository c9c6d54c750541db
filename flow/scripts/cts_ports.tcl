# Top clock tree: port register balance

# Sign-off holds every port register within 50 ps of the mean clock
# arrival over all registers, at every corner. The trunk balance pads each
# trunk to its latest branch, which left the port registers spread over
# 85 ps at SS, so pad the early branches that hold port registers towards
# the latest one. Only the slow corner is timed here, and clock_vt_eco.tcl
# trims what routing leaves.

source $::env(SDM_FLOW)/scripts/port_registers.tcl

# Registers below an input pin of the tree, through buffers and gates
proc registers_below {iterm} {
  upvar #0 arrival arrival
  set found {}
  set pending [list [$iterm getInst]]
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[info exists arrival([$current getName])]} {
      lappend found [$current getName]
      continue
    }
    foreach output [$current getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      foreach sink [[$output getNet] getITerms] {
        if {![$sink isInputSignal]} continue
        set next [$sink getInst]
        if {[[$next getMaster] isBlock]} continue
        lappend pending $next
      }
    }
  }
  return $found
}

# Points where a branch can be padded, by level: the trunks' branches, the
# gates' clock pins, then the inputs of the buffers that drive registers
proc padding_points {} {
  upvar #0 arrival arrival
  set block [ord::get_db_block]
  set trunk_points {}
  set gate_points {}
  set leaf_points {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match clktrunk_* [$inst getName]]} {
      foreach sink [[[$inst findITerm Y] getNet] getITerms] {
        if {[$sink isInputSignal] && ![[[$sink getInst] getMaster] isBlock]} {
          lappend trunk_points $sink
        }
      }
    } elseif {[string match ICG* $master]} {
      lappend gate_points [$inst findITerm CLK]
    } elseif {[string match BUF* $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
      foreach sink [[[$inst findITerm Y] getNet] getITerms] {
        if {[$sink isInputSignal] && [[$sink getMTerm] getName] eq "CLK"
            && [info exists arrival([[$sink getInst] getName])]} {
          lappend leaf_points [$inst findITerm A]
          break
        }
      }
    }
  }
  return [list $trunk_points $gate_points $leaf_points]
}

set port_names [port_registers]
array unset ::is_port
foreach name $port_names {
  set ::is_port($name) 1
}
puts "cts_ports: [llength $port_names] port registers"
set port_stage $stage_delay
set port_chains 0
# Pad from the root down, each level twice. A point whose port registers
# an earlier point of the same pass has moved waits for the next pass, so
# that nested branches are not padded twice on the same arrivals.
foreach level {trunk trunk gate gate leaf leaf} index {0 0 1 1 2 2} {
  update_arrivals
  set values [lmap name $port_names {set ::arrival($name)}]
  set latest [tcl::mathfunc::max {*}$values]
  set target [expr {$latest - 25.0}]
  set padded 0
  set points 0
  array unset moved
  foreach point [lindex [padding_points] $index] {
    set below {}
    set names {}
    foreach name [registers_below $point] {
      if {![info exists ::is_port($name)]} continue
      lappend names $name
      lappend below $::arrival($name)
    }
    if {![llength $below]} continue
    set nested 0
    foreach name $names {
      if {[info exists moved($name)]} {
        set nested 1
        break
      }
    }
    if {$nested} continue
    set mean [expr {[tcl::mathfunc::double [expr [join $below +]]] / [llength $below]}]
    set last [tcl::mathfunc::max {*}$below]
    # At most as far as keeps the branch's latest register before the
    # latest overall, allowing a stage 20% slower than learned
    set stages [expr {min(int(floor(($target - $mean) / $port_stage + 0.5)), \
                          int(floor(($latest - $last) / (1.2 * $port_stage))))}]
    if {$stages < 1} continue
    for {set stage 0} {$stage < $stages} {incr stage} {
      insert_in_front $point $delay_master clkport_[incr port_chains]
    }
    foreach name $names {
      set moved($name) 1
    }
    incr padded $stages
    incr points
    puts [format "cts_ports: %s %s, %d port registers from %.1f ps (latest %.1f), %d delay buffers" \
      $level [[$point getInst] getName] [llength $below] $mean $last $stages]
  }
  puts [format "cts_ports: %s level, %d points, %d delay buffers, port registers up to %.1f ps" \
    $level $points $padded $latest]
}
update_arrivals
set values [lmap name $port_names {set ::arrival($name)}]
set mean [expr {[tcl::mathfunc::double [expr [join $values +]]] / [llength $values]}]
puts [format "cts_ports: port registers from %+.1f to %+.1f ps of their mean %.1f ps, %d delay buffers" \
  [expr {[tcl::mathfunc::min {*}$values] - $mean}] [expr {[tcl::mathfunc::max {*}$values] - $mean}] $mean $port_chains]
