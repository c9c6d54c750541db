# Scan chains by location

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
if {$::env(SDM_LEVEL) eq "partition"} {
  set in_format "scan_in\[%d\]"
  set out_format "scan_out\[%d\]"
} else {
  set in_format "scan_in_top\[%d\]"
  set out_format "scan_out_top\[%d\]"
}

# Count the chains from the ports
set chains 0
while {[$block findBTerm [format $in_format $chains]] ne "NULL"} {
  incr chains
}
if {$chains == 0} {
  error "scan_stitch: no port [format $in_format 0]"
}

# Collect the scan flops with their centres
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
set total [llength $flops]
puts "scan_stitch: $total scan flops in $chains chains"

# Order one group as a serpentine over horizontal strips, upward or downward.
# A strip height of sqrt(3 A / N) keeps the walk near its shortest.
proc serpentine {group upward} {
  if {[llength $group] < 2} {
    return $group
  }
  set xs [lmap flop $group {lindex $flop 1}]
  set ys [lmap flop $group {lindex $flop 2}]
  set x_low [tcl::mathfunc::min {*}$xs]
  set y_low [tcl::mathfunc::min {*}$ys]
  set width [expr {max([tcl::mathfunc::max {*}$xs] - $x_low, 1.0)}]
  set height [expr {max([tcl::mathfunc::max {*}$ys] - $y_low, 1.0)}]
  set strip [expr {sqrt(3.0 * $width * $height / [llength $group])}]
  set keyed {}
  foreach flop $group {
    lassign $flop inst x y
    set row [expr {int(($y - $y_low) / $strip)}]
    if {!$upward} {
      set row [expr {-$row}]
    }
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $flop]
  }
  set keyed [lsort -real -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap entry $keyed {lindex $entry 2}]
}

# Cut the die into one column a chain, with equal counts within one flop.
# Each column is walked up its west half and down its east half, so that
# both ends of a chain lie on the edge nearest its ports.
set ports_y [ord::dbu_to_microns [lindex [[$block findBTerm [format $in_format 0]] getFirstPinLocation] 2]]
set core [$block getCoreArea]
set ports_low [expr {$ports_y < ([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
set flops [lsort -real -index 1 $flops]
set orders {}
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set length [expr {$total / $chains + ($chain < $total % $chains ? 1 : 0)}]
  set column [lrange $flops $start [expr {$start + $length - 1}]]
  incr start $length
  set half [expr {$length / 2}]
  set west [serpentine [lrange $column 0 [expr {$half - 1}]] $ports_low]
  set east [serpentine [lrange $column $half end] [expr {!$ports_low}]]
  lappend orders [concat $west $east]
}

# Keep a synchronizer's first stage off the end of a chain, where its
# output would leave on a scan port: swap it with the nearest flop before it.
set first_stage {*sync*stage*\[0\]*}
for {set chain 0} {$chain < $chains} {incr chain} {
  set order [lindex $orders $chain]
  set last [expr {[llength $order] - 1}]
  if {![string match $first_stage [[lindex $order $last 0] getName]]} continue
  for {set index [expr {$last - 1}]} {$index >= 0} {incr index -1} {
    if {![string match $first_stage [[lindex $order $index 0] getName]]} break
  }
  set tail [lindex $order $last]
  lset order $last [lindex $order $index]
  lset order $index $tail
  lset orders $chain $order
  puts "scan_stitch: chain $chain no longer ends on [[lindex $tail 0] getName]"
}

# Buffer a scan port beside its pin. An input buffer drives a new net,
# and an output buffer takes the given net.
proc port_buffer {block master bterm name {net {}}} {
  set buffer [odb::dbInst_create $block $master $name]
  lassign [$bterm getFirstPinLocation] found x y
  set core [$block getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  if {$net eq ""} {
    set net [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm A] connect [$bterm getNet]
    [$buffer findITerm Y] connect $net
  } else {
    [$buffer findITerm Y] connect [$bterm getNet]
    [$buffer findITerm A] connect $net
  }
  return $net
}
set buffer_master [$db findMaster BUFx4_ASAP7_75t_$::env(PRIMARY_VT_TAG)]

# Stitch each chain from its scan_in through QN to SI, ending on its scan_out
set list_file $::env(OBJECTS_DIR)/scan_chains.txt
set handle [open $list_file w]
puts $handle "# chain position instance, from scan_in to scan_out (SDFH has only QN, so each flop inverts)"
for {set chain 0} {$chain < $chains} {incr chain} {
  set in_port [$block findBTerm [format $in_format $chain]]
  set out_port [$block findBTerm [format $out_format $chain]]

  # Drop the tie that held the output low
  foreach iterm [[$out_port getNet] getITerms] {
    set tie [$iterm getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
    }
  }

  set previous [port_buffer $block $buffer_master $in_port scan_in_buffer_$chain]
  set position 0
  set length 0.0
  set last_x [ord::dbu_to_microns [lindex [$in_port getFirstPinLocation] 1]]
  set last_y [ord::dbu_to_microns [lindex [$in_port getFirstPinLocation] 2]]
  foreach flop [lindex $orders $chain] {
    lassign $flop inst x y
    set input [$inst findITerm SI]
    $input disconnect
    $input connect $previous
    set previous [[$inst findITerm QN] getNet]
    set length [expr {$length + abs($x - $last_x) + abs($y - $last_y)}]
    set last_x $x
    set last_y $y
    puts $handle "$chain $position [string map {\\ {}} [$inst getName]]"
    incr position
  }

  # End on the output buffer
  port_buffer $block $buffer_master $out_port scan_out_buffer_$chain $previous
  puts [format "scan_stitch: chain %d, %d flops, %.0f um between flops" $chain $position $length]
}
close $handle
puts "scan_stitch: wrote $list_file"
