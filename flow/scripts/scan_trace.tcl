# Scan chains traced against their list

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(SDM_STAGE)
load_design $stage.odb $stage.sdc
set block [ord::get_db_block]
if {$::env(SDM_LEVEL) eq "partition"} {
  set in_format "scan_in\[%d\]"
} else {
  set in_format "scan_in_top\[%d\]"
}

# Find the SI pins and output ports that a net reaches through buffers and
# hold buffers
proc successors {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [$inst getName]
      } elseif {[string match {BUF*} [[$inst getMaster] getName]] || [string match {HB*} [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found port:[$bterm getName]
      }
    }
  }
  return $found
}

# Read the stitched order
set expected [dict create]
set handle [open $::env(OBJECTS_DIR)/scan_chains.txt]
while {[gets $handle line] >= 0} {
  if {[string match #* $line]} continue
  lassign $line chain position name
  dict lappend expected $chain $name
}
close $handle

# Walk each chain from its scan_in to the port it ends on
set problems 0
dict for {chain names} $expected {
  set net [[$block findBTerm [format $in_format $chain]] getNet]
  set order {}
  while {1} {
    set found [successors $net]
    if {[llength $found] != 1} {
      puts "scan_trace: chain $chain forks or stops after [llength $order] flops: $found"
      incr problems
      break
    }
    set next [lindex $found 0]
    if {[string match port:* $next]} break
    lappend order [string map {\\ {}} $next]
    set net [[[$block findInst $next] findITerm QN] getNet]
  }
  if {$order ne $names} {
    puts "scan_trace: chain $chain differs from scan_chains.txt"
    incr problems
  }
  puts "scan_trace: chain $chain, [llength $order] flops, ends on [string range $next 5 end]"
}
puts "scan_trace: $problems problems"
if {$problems} {
  exit 1
}
