# Top clock trunks, balanced to the register trees

# The tree builder has built a tree below each gate and each register buffer
# (cts_top_pre.tcl). The trunks above them are built here: a strong buffer
# after each driver, then a chain of delay buffers in front of every branch
# that arrives early, so that each register group, and each partition's
# registers behind their clock pin, meet the latest group's mean arrival at
# the slow corner. The chains sit after the clock muxes, so the shift phases
# see the same trunks.

set block [ord::get_db_block]
set db [ord::get_db]
set trunk_master [$db findMaster $::env(CTS_BUF_LIST)]
set delay_master [$db findMaster BUFx4_ASAP7_75t_L]
set ::partition_latency [string trim [read [open $::env(SDM_PARTITION)_slow.latency]]]
puts "cts_balance: partition registers $::partition_latency ps behind the clock pin (slow)"

set_propagated_clock [all_clocks]

# Give far registers of a leaf net buffers of their own
# The tree builder splits a gated group into branches of equal count, not by
# place, so where a group lies in two clumps along the spine, leaf buffers
# drove registers up to 120 um away, at 179 ps of clock slew at TT. A buffer
# among each group of far registers, fed where the leaf buffer is fed, keeps
# the stage count.
#
# Where the leaf hangs below a clock gate, the far group gets a copy of the
# gate of its own beside it, on the gate's clock and enables. The first
# build at commit 05bac8e fed each far group where its leaf buffer was fed:
# slice 3's gate at x = 150.6 um clocks registers from 47 to 252 um, the
# tree builder put every buffer below it east of the gate, and the group
# behind clkfar_8 at 89 um was fed from 201.6 um, 107 ps after the mean of
# the port registers at SS. A copy of the gate is a branch of the trunk
# above it, which the balance below pads like any other gate.
proc gate_above {inst} {
  while {1} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
      return ""
    }
    set driver [[$net getFirstOutput] getInst]
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return $driver
    }
    if {![string match BUF* $master]} {
      return ""
    }
    set inst $driver
  }
}
set dbu [$block getDbUnitsPerMicron]
set reach [expr {50 * $dbu}]
set group_width [expr {25 * $dbu}]
set split_nets 0
set split_buffers 0
foreach net [$block getNets] {
  if {![string match clknet_* [$net getName]]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set feed [[[$driver getInst] findITerm A] getNet]
  if {$feed eq "NULL"} continue
  lassign [[$driver getInst] getLocation] driver_x driver_y
  set far {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
    lassign [[$iterm getInst] getLocation] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $reach} {
      lappend far [list $x $y $iterm]
    }
  }
  if {![llength $far]} continue
  incr split_nets

  # Group the far registers from the west, one window at a time
  set far [lsort -integer -index 0 $far]
  while {[llength $far]} {
    lassign [lindex $far 0] start_x start_y
    set members {}
    set rest {}
    foreach entry $far {
      lassign $entry x y iterm
      if {$x - $start_x <= $group_width && abs($y - $start_y) <= $group_width} {
        lappend members $entry
      } else {
        lappend rest $entry
      }
    }
    set far $rest
    set sum_x 0
    set sum_y 0
    foreach entry $members {
      incr sum_x [lindex $entry 0]
      incr sum_y [lindex $entry 1]
    }
    set name clkfar_[incr split_buffers]
    set buffer [odb::dbInst_create $block [[$driver getInst] getMaster] $name]
    $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $buffer setPlacementStatus PLACED
    set far_net [odb::dbNet_create $block ${name}_clk]
    $far_net setSigType CLOCK
    foreach entry $members {
      set iterm [lindex $entry 2]
      $iterm disconnect
      $iterm connect $far_net
    }
    [$buffer findITerm Y] connect $far_net
    set gate [gate_above [$driver getInst]]
    if {$gate eq ""} {
      [$buffer findITerm A] connect $feed
      puts "cts_balance: [llength $members] registers of [$net getName] moved behind $name"
      continue
    }
    set copy [odb::dbInst_create $block [$gate getMaster] ${name}_gate]
    $copy setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $copy setPlacementStatus PLACED
    foreach term {CLK ENA SE} {
      [$copy findITerm $term] connect [[$gate findITerm $term] getNet]
    }
    set gated_net [odb::dbNet_create $block ${name}_gclk]
    $gated_net setSigType CLOCK
    [$copy findITerm GCLK] connect $gated_net
    [$buffer findITerm A] connect $gated_net
    puts "cts_balance: [llength $members] registers of [$net getName] moved behind $name, below a copy of [$gate getName]"
  }
}
puts "cts_balance: $split_nets leaf nets split, $split_buffers buffers"

# Time the tree and record every register's clock arrival
proc update_arrivals {} {
  upvar #0 arrival arrival
  estimate_parasitics -placement
  array unset arrival
  foreach pin [all_registers -clock_pins] {
    set owner [[sta::sta_to_db_pin $pin] getInst]
    if {$owner eq "NULL" || [[$owner getMaster] isBlock]} continue
    set arrival([$owner getName]) [get_property $pin arrival_max_rise]
  }
}

# Mean arrival of the registers below an input pin, through buffers and
# gates; a partition counts its pin's arrival and its own tree
proc group_arrival {iterm} {
  upvar #0 arrival arrival
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master getName] eq "sdm_partition"} {
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    return [expr {[get_property $pin arrival_max_rise] + $::partition_latency}]
  }
  if {[info exists arrival([$inst getName])]} {
    return $arrival([$inst getName])
  }
  set total 0.0
  set count 0
  set pending [list $inst]
  # Walk the tree down to registers and partition clock pins
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach output [$current getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      foreach sink [[$output getNet] getITerms] {
        if {![$sink isInputSignal]} continue
        set next [$sink getInst]
        if {[info exists arrival([$next getName])]} {
          set total [expr {$total + $arrival([$next getName])}]
          incr count
        } elseif {[[$next getMaster] getName] eq "sdm_partition" && [[$sink getMTerm] getName] eq "clk"} {
          set pin [get_pins [$next getName]/clk]
          set total [expr {$total + [get_property $pin arrival_max_rise] + $::partition_latency}]
          incr count
        } elseif {![[$next getMaster] isBlock]} {
          lappend pending $next
        }
      }
    }
  }
  if {!$count} {
    return ""
  }
  return [expr {$total / $count}]
}

# Put a buffer in front of an input pin, at the pin
proc insert_in_front {iterm master name} {
  set block [ord::get_db_block]
  set net [$iterm getNet]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set new_net [odb::dbNet_create $block ${name}_clk]
  $new_net setSigType CLOCK
  $iterm disconnect
  $iterm connect $new_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $new_net
  return $buffer
}

# Find the trunks: nets below the clock muxes that feed gates or partitions
set trunks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match ICG* $master] && ![string match {AO21*} $master]} continue
  set output [expr {[string match ICG* $master] ? [$inst findITerm GCLK] : [$inst findITerm Y]}]
  set net [$output getNet]
  if {$net eq "NULL"} continue
  set feeds_gate 0
  foreach sink [$net getITerms] {
    if {![$sink isInputSignal]} continue
    set pin [[$sink getMTerm] getName]
    set sink_master [[[$sink getInst] getMaster] getName]
    if {($sink_master eq "sdm_partition" && $pin eq "clk") || ([string match ICG* $sink_master] && $pin eq "CLK")} {
      set feeds_gate 1
    }
  }
  if {$feeds_gate} {
    lappend trunks $net
  }
}

# Drive each trunk from a strong buffer beside its driver. The muxes and
# root gates are small cells, and a long wire behind them cost 120 ps.
set serial 0
foreach net $trunks {
  set sinks {}
  foreach sink [$net getITerms] {
    if {[$sink isInputSignal]} {
      lappend sinks $sink
    }
  }
  set name clktrunk_[incr serial]
  set buffer [odb::dbInst_create $block $trunk_master $name]
  lassign [[[$net getFirstOutput] getInst] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set new_net [odb::dbNet_create $block ${name}_clk]
  $new_net setSigType CLOCK
  foreach sink $sinks {
    $sink disconnect
    $sink connect $new_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $new_net
  puts "cts_balance: [$net getName] drives [llength $sinks] branches through $name"
}

# A repeater at each partition's clock pin. The trunk buffer beside the root
# gate is 50 to 90 um away, and the pin behind that wire saw up to 137 ps of
# slew at the typical corner against the 60 ps limit.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sdm_partition"} continue
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
  insert_in_front $pin $trunk_master clkpin_[$inst getName]
  puts "cts_balance: [$inst getName]/clk driven by clkpin_[$inst getName] at the pin"
}

# Order the trunks from the leaves up: a trunk below another is balanced first
proc trunk_depth {net} {
  set depth 0
  set inst [[$net getFirstOutput] getInst]
  while {1} {
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? [$inst findITerm CLK] : [$inst findITerm A]}]
    if {$input eq "NULL" || [$input getNet] eq "NULL" || [[$input getNet] getFirstOutput] eq "NULL"} break
    set inst [[[$input getNet] getFirstOutput] getInst]
    incr depth
  }
  return $depth
}

# Balance each trunk's branches in three rounds. The first round takes a
# stage for 40 ps, so it pads too little rather than too much, and the later
# rounds use the stage delay learned from the branches just padded.
set stage_delay 40.0
set chains 0
foreach round {1 2 3} {
  update_arrivals
  set ordered [lsort -integer -decreasing -index 0 [lmap net $trunks {list [trunk_depth $net] $net}]]
  foreach entry $ordered {
    set net [lindex $entry 1]
    foreach sink [$net getITerms] {
      if {[$sink isInputSignal]} {
        set trunk_buffer [$sink getInst]
      }
    }
    set branches {}
    foreach sink [[[$trunk_buffer findITerm Y] getNet] getITerms] {
      if {![$sink isInputSignal]} continue
      set mean [group_arrival $sink]
      if {$mean ne ""} {
        lappend branches [list $sink $mean]
      }
    }
    if {[llength $branches] < 2} continue
    set means [lmap branch $branches {lindex $branch 1}]
    set latest [tcl::mathfunc::max {*}$means]

    # Pad every early branch
    set padded {}
    set added 0
    foreach branch $branches {
      lassign $branch sink mean
      set stages [expr {int(floor(($latest - $mean) / $stage_delay + 0.5))}]
      for {set stage 0} {$stage < $stages} {incr stage} {
        insert_in_front $sink $delay_master clkdelay_[incr chains]
      }
      lappend padded [list $sink $mean $stages]
      incr added $stages
    }
    update_arrivals

    # Learn the stage delay against the branches left alone
    set shifts {}
    set estimates {}
    foreach branch $padded {
      lassign $branch sink mean stages
      set shift [expr {[group_arrival $sink] - $mean}]
      if {$stages} {
        lappend estimates [list $shift $stages]
      } else {
        lappend shifts $shift
      }
    }
    if {[llength $shifts] && [llength $estimates]} {
      set common [expr {[tcl::mathfunc::double [expr [join $shifts +]]] / [llength $shifts]}]
      set delays [lsort -real [lmap estimate $estimates {expr {([lindex $estimate 0] - $common) / [lindex $estimate 1]}}]]
      set stage_delay [expr {min(40.0, max(8.0, [lindex $delays [expr {[llength $delays] / 2}]]))}]
    }
    puts [format "cts_balance: round %d, %s: %d branches from %.1f to %.1f ps, %d delay buffers, %.1f ps a stage" \
      $round [$net getName] [llength $branches] [tcl::mathfunc::min {*}$means] $latest $added $stage_delay]
  }
}

# Balance the partitions against the top at the clock's fan-out, in two
# passes. The first pads 80% of each domain's gap at the stage delay learned
# above; the second measures each domain again and pads the rest at the
# delay its own first stages gave. In one pass at the learned 20.9 ps a
# stage, a trial at commit 634fbd6 with copies of the far gates overshot the
# partitions' domains by about 60 ps, with their scan-input stages 99 ps
# after the port registers' mean at SS.
proc domain_groups {trunks} {
  set groups {}
  foreach net $trunks {
    set driver [[$net getFirstOutput] getInst]
    if {![string match {AO21*} [[$driver getMaster] getName]]} continue
    foreach sink [$net getITerms] {
      if {[$sink isInputSignal]} {
        lappend groups [list $sink [group_arrival $sink]]
      }
    }
  }
  return $groups
}
update_arrivals
set groups [domain_groups $trunks]
set latest [tcl::mathfunc::max {*}[lmap group $groups {lindex $group 1}]]
set first_pass {}
foreach group $groups {
  lassign $group sink mean
  set stages [expr {int(floor(0.8 * ($latest - $mean) / $stage_delay))}]
  for {set stage 0} {$stage < $stages} {incr stage} {
    insert_in_front $sink $delay_master clkdelay_[incr chains]
  }
  lappend first_pass [list $sink $mean $stages]
}
update_arrivals
set measured {}
foreach entry $first_pass {
  lassign $entry sink mean stages
  lappend measured [list $sink $mean $stages [group_arrival $sink]]
}
set latest [tcl::mathfunc::max {*}[lmap entry $measured {lindex $entry 3}]]
foreach entry $measured {
  lassign $entry sink mean stages now
  set delay [expr {$stages ? max(8.0, ($now - $mean) / $stages) : $stage_delay}]
  set more [expr {int(floor(($latest - $now) / $delay + 0.5))}]
  for {set stage 0} {$stage < $more} {incr stage} {
    insert_in_front $sink $delay_master clkdelay_[incr chains]
  }
  puts [format "cts_balance: domain of %s from %.1f ps, %d and %d delay buffers at %.1f ps a stage to %.1f ps" \
    [[$sink getInst] getName] $mean $stages $more $delay $latest]
}

# Report the groups after balancing
update_arrivals
set values [lmap name [array names ::arrival] {set ::arrival($name)}]
puts [format "cts_balance: %d registers from %.1f to %.1f ps, %d delay buffers" \
  [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $chains]
