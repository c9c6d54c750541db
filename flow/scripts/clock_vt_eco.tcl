# Port skew ECO by clock-tree Vt swaps

# Swap the clock cells above each port register beyond the bound one Vt
# step, slower where it is early and faster where it is late. A cell is
# swapped only where every port register below it needs the same way with
# 10 ps to spare, and where it clocks at most a fifth of all registers, so
# that no register crosses over and the mean stays put. Each round plans
# from the timing before its first swap, like the other Vt rounds.
source $::env(SDM_FLOW)/scripts/vt_eco.tcl
source $::env(SDM_FLOW)/scripts/port_registers.tcl
set bound [expr {[info exists ::env(SDM_ECO_SKEW_BOUND)] ? $::env(SDM_ECO_SKEW_BOUND) : 35}]
# Swaps for each outlier in one round, at an assumed 6 ps a swap
set step 6.0
set most 3
report_worst_slack -max
set block [ord::get_db_block]

set offsets [port_offsets clk [port_registers]]
puts [format "clock_vt_eco: %d port registers, means %s" [dict size $offsets] \
  [join [lmap {corner mean} $::port_means {format "%s %.1f ps" $corner $mean}] ", "]]

# Worst offset of each port register, signed, over the corners
proc extreme {times} {
  set worst 0.0
  dict for {corner offset} $times {
    if {abs($offset) > abs($worst)} {
      set worst $offset
    }
  }
  return $worst
}
set outliers {}
foreach {name times} $offsets {
  set worst [extreme $times]
  if {abs($worst) > $bound} {
    lappend outliers [list $name $worst]
  }
}
set outliers [lsort -real -decreasing -index 1 [lmap entry $outliers {list [lindex $entry 0] [expr {abs([lindex $entry 1])}] [lindex $entry 1]}]]
foreach {corner mean} $::port_means {
  set values [lmap {name times} $offsets {dict get $times $corner}]
  puts [format "clock_vt_eco: %s port registers from %+.1f to %+.1f ps of the mean" \
    $corner [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
puts "clock_vt_eco: [llength $outliers] port registers beyond $bound ps"

# The clock cells above a register, from the register up to the clock
# muxes or the port
proc clock_path {name} {
  set block [ord::get_db_block]
  set cells {}
  set iterm [[$block findInst $name] findITerm CLK]
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} break
    set inst [[$net getFirstOutput] getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set iterm [$inst findITerm A]
    } elseif {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } else {
      break
    }
    lappend cells $inst
  }
  return $cells
}

# Port registers below a clock cell, and the number of all registers there
proc ports_below {inst offsets} {
  set found {}
  set registers 0
  set pending [list $inst]
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach output [$current getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      foreach sink [[$output getNet] getITerms] {
        if {![$sink isInputSignal]} continue
        set next [$sink getInst]
        set master [[$next getMaster] getName]
        if {[string match BUF* $master] || ([string match ICG* $master] && [[$sink getMTerm] getName] eq "CLK")} {
          lappend pending $next
        } elseif {[[$sink getMTerm] getName] eq "CLK"} {
          incr registers
          if {[dict exists $offsets [$next getName]]} {
            lappend found [$next getName]
          }
        }
      }
    }
  }
  return [list $found $registers]
}

# Plan the round
set plan [dict create]
array set covered {}
foreach entry $outliers {
  lassign $entry name size worst
  if {[info exists covered($name)]} continue
  set way [expr {$worst < 0 ? "slower" : "faster"}]
  set wanted [expr {min($most, int(ceil(($size - $bound + 5.0) / $step)))}]
  set chosen {}
  # From the root down, so that one swap serves the whole early or late group
  foreach inst [lreverse [clock_path $name]] {
    if {[llength $chosen] >= $wanted} break
    if {[dict exists $plan [$inst getName]]} continue
    set target_name [next_vt [[$inst getMaster] getName] $way]
    if {$target_name eq ""} continue
    lassign [ports_below $inst $offsets] below registers
    # A cell above a large share of the registers moves their mean with it
    if {$registers > 0.2 * $::register_count} continue
    set fits 1
    foreach other $below {
      dict for {corner offset} [dict get $offsets $other] {
        if {($way eq "slower" && $offset > 10.0) || ($way eq "faster" && $offset < -10.0)} {
          set fits 0
        }
      }
    }
    if {!$fits} continue
    lappend chosen [list $inst $target_name [llength $below]]
    foreach other $below {
      set covered($other) 1
    }
  }
  set covered($name) 1
  if {![llength $chosen]} {
    puts [format "clock_vt_eco: %s at %+.1f ps: no clock cell above it serves only registers that need the same way" $name $worst]
    continue
  }
  foreach choice $chosen {
    lassign $choice inst target_name count
    dict set plan [$inst getName] [list $inst $target_name $name $worst $count]
  }
}

dict for {name entry} $plan {
  lassign $entry inst target_name register worst count
  set master [[$inst getMaster] getName]
  $inst swapMaster [$db findMaster $target_name]
  puts [format "clock_vt_eco: %s %s to %s (%d port registers below, %s at %+.1f ps)" \
    $name $master $target_name $count $register $worst]
}
puts "clock_vt_eco: [dict size $plan] cells swapped"

save_eco_db
