# Route ECO on the routed top

# Clear what the detailed router left: move each instance that a violation
# names off its site, and route its nets and the named nets again. The
# rebuild's router ground for hours on five violations in one spot beside
# the input ports, where another pass over the same placement did not help.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set block [ord::get_db_block]

proc is_signal {net} {
  return [expr {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}}]
}

# Read the router's violations
set report [expr {[info exists ::env(SDM_DRC_REPORT)] ? $::env(SDM_DRC_REPORT) : "$::env(REPORTS_DIR)/5_route_drc.rpt"}]
if {![file exists $report]} {
  error "route_eco: no report $report"
}
set instances [dict create]
set nets [dict create]
set violations 0
set handle [open $report]
while {[gets $handle line] >= 0} {
  if {[string match "violation type:*" [string trim $line]]} {
    incr violations
  } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
    foreach source [regexp -all -inline {\S+} $sources] {
      if {[regexp {^inst:(.+)$} $source -> name]} {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
          error "route_eco: $name is not in the design"
        }
        if {![[$inst getMaster] isBlock] && ![[$inst getMaster] isFiller]} {
          dict set instances $name $inst
        }
      } elseif {[regexp {^net:(.+)$} $source -> name]} {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          error "route_eco: net $name is not in the design"
        }
        if {[is_signal $net]} {
          dict set nets $name $net
        }
      } elseif {![regexp {^(obs|pin):} $source]} {
        error "route_eco: unparsed source '$source' in $report"
      }
    }
  } elseif {[regexp {^\s*bbox = } $line] || [string trim $line] eq ""} {
    continue
  } else {
    error "route_eco: unparsed line '$line' in $report"
  }
}
close $handle
puts "route_eco: $violations violations, [dict size $instances] instances and [dict size $nets] signal nets named"
if {!$violations} {
  puts "route_eco: nothing to do"
  exit
}

# Move the named instances, the rest locked in place, under the global
# route's own settings
source_env_var_if_exists FASTROUTE_TCL
source_env_var_if_exists PRE_GLOBAL_ROUTE_TCL
remove_fillers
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
set_placement_padding -instances [lmap name [dict keys $instances] {sta::find_instance $name}] -left 2 -right 2
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
dict for {name inst} $instances {
  puts "route_eco: $name from [dict get $before $name] to [$inst getLocation]"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [is_signal $net]} {
      dict set nets [$net getName] $net
    }
  }
}

# Route the touched nets again, and the nets of pins that an earlier try
# found without an access point (DRT-1231), which the router then stopped on
set pins_file $::env(RESULTS_DIR)/route_eco_pins.txt
if {[file exists $pins_file]} {
  set handle [open $pins_file]
  foreach name [regexp -all -inline {\S+} [read $handle]] {
    set slash [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "route_eco: $name is not in the design"
    }
    set net [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getNet]
    if {$net ne "NULL"} {
      dict set nets [$net getName] $net
    }
  }
  close $handle
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "route_eco: [dict size $nets] nets to route again"
global_route -end_incremental
set_propagated_clock [all_clocks]
detailed_route -output_drc $::env(REPORTS_DIR)/6_route_eco_drc.rpt -droute_end_iter 20 -verbose 1
set handle [open $::env(REPORTS_DIR)/6_route_eco_drc.rpt]
set left [llength [regexp -all -inline {violation type:} [read $handle]]]
close $handle
if {$left} {
  error "route_eco: $left violations left after the ECO route ($::env(REPORTS_DIR)/6_route_eco_drc.rpt)"
}

# Fill and save in place of the filled database, keeping the first one
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
set first $::env(RESULTS_DIR)/6_1_fill_before_route_eco.odb
if {![file exists $first]} {
  file copy $::env(RESULTS_DIR)/6_1_fill.odb $first
}
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts "route_eco: saved with no violation"
