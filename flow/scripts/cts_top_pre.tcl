# Top clock tree, before the tree builder

source $::env(SDM_FLOW)/scripts/cts_pre.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# Sort the clock pins on a net into gates and registers. A partition's
# clock pin counts as a gate, so that the scan-input stages beside it get a
# branch of their own, which cts_balance.tcl balances to the partition.
proc clock_sinks {net} {
  set gates {}
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[[$iterm getInst] getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$master eq "sdm_partition" && $pin eq "clk"} {
      lappend gates $iterm
      continue
    }
    if {$pin ne "CLK"} continue
    if {[string match ICG* $master]} {
      lappend gates $iterm
    } else {
      lappend registers $iterm
    }
  }
  return [list $gates $registers]
}

# Move the registers of a net that also clocks gates onto buffers of their
# own, one for each 45 um of the spine's length. The tree builder then builds
# a short register tree from each buffer, and the gates stay on a trunk that
# cts_balance.tcl builds. One tree over the whole spine took 475 ps.
set register_master [$db findMaster $::env(CTS_BUF_LIST)]
set bin_width [expr {45 * [$block getDbUnitsPerMicron]}]
foreach net [$block getNets] {
  lassign [clock_sinks $net] gates registers
  if {![llength $gates] || ![llength $registers]} continue
  set bins [dict create]
  foreach iterm $registers {
    lassign [[$iterm getInst] getLocation] x y
    dict lappend bins [expr {$x / $bin_width}] $iterm
  }
  set stem clkregs_[string map {. _ \\ {} [ _ ] _} [$net getName]]
  dict for {bin members} $bins {
    set sum_x 0
    set sum_y 0
    foreach iterm $members {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set name ${stem}_$bin
    set buffer [odb::dbInst_create $block $register_master $name]
    $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $buffer setPlacementStatus PLACED
    set register_net [odb::dbNet_create $block ${name}_clk]
    $register_net setSigType CLOCK
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $register_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $register_net
    puts "cts_top_pre: [llength $members] registers of [$net getName] moved behind $name"
  }
}

# Give the tree builder only the nets that clock registers alone. Nets
# behind clock inverters are left out, because the flow clones those
# inverters after this hook and renames their nets; each clone then drives
# its own register.
set leaves {}
foreach net [$block getNets] {
  lassign [clock_sinks $net] gates registers
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match INV* [[[$driver getInst] getMaster] getName]]} continue
  if {[llength $registers] && ![llength $gates]} {
    lappend leaves $net
  }
}

# Name the register nets plainly, since escaped names don't survive the
# tree builder's list of nets
set names {}
foreach net $leaves {
  if {[regexp {[^A-Za-z0-9_.]} [$net getName]]} {
    $net rename clkleaf_[llength $names]_[regsub -all {[^A-Za-z0-9_]} [$net getName] _]
  }
  lappend names [$net getName]
}
puts "cts_top_pre: [llength $leaves] register nets for the tree builder"
set ::env(CTS_ARGS) [list -sink_clustering_enable \
  -buf_list $::env(CTS_BUF_LIST) -clk_nets [join $names " "]]
