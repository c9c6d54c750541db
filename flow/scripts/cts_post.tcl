# SRAM clocks, constraints after the tree, and timing repair

set block [ord::get_db_block]

# Find the leaf nets below a clock net, through the tree's buffers
proc clock_leaves {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        set leaf 1
      }
    }
    if {$leaf} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Hang each SRAM on the register tree by a buffer of its own beside its
# clock pins, fed where the nearest leaf buffer is fed. Each clock pin is
# 25 fF, and two of them on a leaf net slowed its flops and broke the 60 ps
# clock slew at typical.
set db [ord::get_db]
set buffer_master [$db findMaster $::env(CTS_BUF_LIST)]
set leaves_of [dict create]
set pins_of [dict create]
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin net_name
  dict lappend pins_of [list $inst_name $net_name] $pin
}
dict for {key pins} $pins_of {
  lassign $key inst_name net_name
  if {![dict exists $leaves_of $net_name]} {
    dict set leaves_of $net_name [clock_leaves [$block findNet $net_name]]
  }
  set inst [$block findInst $inst_name]
  lassign [[$inst findITerm [lindex $pins 0]] getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach leaf [dict get $leaves_of $net_name] {
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    lassign [[$driver getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts_post: no leaf buffer below $net_name for $inst_name"
  }
  set feed [[[$best getInst] findITerm A] getNet]
  set name clkbuf_sram_[string map {. _ \\ {} [ _ ] _} $inst_name]
  set buffer [odb::dbInst_create $block $buffer_master $name]
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    [$inst findITerm $pin] connect $net
  }
  puts [format "cts_post: %s clocked by %s from %s" $inst_name $name [$feed getName]]
}

# Build the trunks where the level asks for it
if {[info exists ::env(SDM_CLOCK_BALANCE)]} {
  source $::env(SDM_CLOCK_BALANCE)
}

# At the top, legalization spreads the delay chains that crowd the clock
# root, and the first routed top had 440 ps of slew at their inputs: legalize
# the tree, buffer the long clock wires that that leaves, and legalize again,
# all before the timing repair. Buffered after the hold repair, two such
# wires cost 96 ps of hold.
if {$::env(SDM_LEVEL) eq "top"} {
  detailed_placement
  repair_clock_nets
  detailed_placement
}

# Then bring the port registers together, on the legalized tree, and
# legalize the delay buffers that this adds
if {[info exists ::env(SDM_PORT_BALANCE)]} {
  source $::env(SDM_PORT_BALANCE)
  detailed_placement
}

# Read the constraints again, so that port delays count from the built tree
set ::clock_tree_built 1
read_sdc $::env(SDM_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Repair setup and hold, then legalize. Where the level frees the hold
# buffers, one of them stands in for about four plain buffers.
if {[info exists ::env(SDM_HOLD_CELLS)]} {
  unset_dont_use [get_lib_cells $::env(SDM_HOLD_CELLS)]
}
# Slew and capacitance first at the top, where long enable nets into the
# root gates broke the 320 ps slew limit in the first routed run
if {$::env(SDM_LEVEL) eq "top"} {
  repair_design_helper
}
if {[info exists ::env(SDM_MAX_BUFFER_PERCENT)]} {
  repair_timing_helper -max_buffer_percent $::env(SDM_MAX_BUFFER_PERCENT)
} else {
  repair_timing_helper
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_clock_skew
global_connect
