# Static IR drop in scan shift

# Run as: SHIFT_IR_DB=DATABASE.odb openroad -exit -no_splash -threads 2 scripts/shift_ir.tcl
# SHIFT_IR_LIMIT_PCT overrides the limit, and SHIFT_IR_VSRC names a folder of
# VDD.vsrc and VSS.vsrc to use in place of the bump sources.

set root [file dirname [file dirname [file normalize [info script]]]]

proc note {message} {
  puts "shift_ir: $message"
  flush stdout
}

proc fail {message} {
  note $message
  note FAIL
  exit 1
}

# Limits, in % of the supply
# The SDCs run at global scope and set variables of their own (shift_period,
# period, budget), so no name here may match theirs.
set limits {sdm_partition 0.6 sdm 2.4}
set sram_watts 0.2e-3
set shift_clock_ns 5.0

# Bumps: a 50 um grid of 5 x 4 sites centred on the die, each a 16 um pad on M9
set bump_pitch 50.0
set bump_columns 5
set bump_rows 4
set pad_size 16.0

# Convert odb units to um
proc um {dbu} {
  return [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Rectangles of one layer in a net's special wires, in um
proc rail_shapes {net_name layer_name} {
  set shapes {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} {
        lappend shapes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
      }
    }
  }
  return $shapes
}

# Centres of a net's vias from one layer up to the next, in um
proc rail_vias {net_name bottom_layer} {
  set centres {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      if {[[$via getBottomLayer] getName] eq $bottom_layer} {
        lappend centres [list [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}] \
          [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]]
      }
    }
  }
  return $centres
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc inside {x y box} {
  lassign $box x0 y0 x1 y1
  return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

proc shift_ir {} {
  global root limits sram_watts shift_clock_ns bump_pitch bump_columns bump_rows pad_size

  if {![info exists ::env(SHIFT_IR_DB)]} {
    error "SHIFT_IR_DB names no database"
  }
  set db_file $::env(SHIFT_IR_DB)
  if {![file isfile $db_file]} {
    error "$db_file is missing"
  }
  set stage [file rootname [file tail $db_file]]

  # Read the typical corner, every threshold voltage the design uses
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set supplies {}
  foreach vt {L R SL} {
    set files [glob -nocomplain $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}VT_TT_nldm_*.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}VT_TT_nldm_220123.lib]
    if {[llength $files] != 5} {
      error "expected 5 typical Liberty files for ${vt}VT in $lib_dir, found [llength $files]"
    }
    foreach file $files {
      read_liberty $file
    }
    set handle [open $lib_dir/asap7sc7p5t_SEQ_${vt}VT_TT_nldm_220123.lib]
    set text [read $handle]
    close $handle
    if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> volts]} {
      error "no nom_voltage in the ${vt}VT typical Liberty"
    }
    lappend supplies $volts
  }
  set supply [lindex $supplies 0]
  if {[llength [lsort -unique -real $supplies]] != 1} {
    error "the typical Liberty files disagree on the supply: $supplies"
  }
  set sram_lib $root/build/flow/views/fakeregfile_128x64.lib
  if {![file isfile $sram_lib]} {
    error "$sram_lib is missing"
  }
  read_liberty $sram_lib
  note "typical corner, supply $supply V"

  # Read the layout
  note "reading $db_file"
  read_db $db_file
  set block [ord::get_db_block]
  set design [$block getName]
  if {![dict exists $limits $design]} {
    error "$db_file holds $design, neither sdm_partition nor sdm"
  }
  set limit [dict get $limits $design]
  if {[info exists ::env(SHIFT_IR_LIMIT_PCT)]} {
    set limit $::env(SHIFT_IR_LIMIT_PCT)
    note "limit set to $limit% by SHIFT_IR_LIMIT_PCT"
  }
  set out_dir $root/build/power/shift_ir/$design
  file mkdir $out_dir

  # Partitions are macros of the top, with their own run's shift power
  set partition_watts 0.0
  if {$design eq "sdm"} {
    set partition_lib $root/build/flow/views/sdm_partition_typical.lib
    if {![file isfile $partition_lib]} {
      error "$partition_lib is missing"
    }
    read_liberty $partition_lib
    set power_file $root/build/power/shift_ir/sdm_partition/power.txt
    if {![file isfile $power_file]} {
      error "$power_file is missing; run the partition first"
    }
    set handle [open $power_file]
    set text [read $handle]
    close $handle
    if {![regexp {^shift_watts ([0-9.eE+-]+) stage (\S+)} $text -> partition_watts partition_stage]} {
      error "cannot parse $power_file"
    }
    note "each partition draws [format %.3f [expr {$partition_watts * 1e3}]] mW in shift, from its $partition_stage"
  }

  # Load the shift mode: five phases at 5 ns in the top, the partition's phase on clk
  set ::env(SDM_MODE) shift
  read_sdc $root/flow/constraints/$design.sdc
  foreach clock [all_clocks] {
    set period [expr {[get_property $clock period] * [sta::time_ui_sta 1.0] * 1e9}]
    note [format "clock %s, period %.1f ns" [get_name $clock] $period]
  }

  # Read parasitics, or estimate them before routing
  set spef_file [file rootname $db_file].spef
  if {[file isfile $spef_file]} {
    read_spef $spef_file
    note "parasitics from [file tail $spef_file]"
  } elseif {$stage in {6_final 5_route}} {
    error "$spef_file is missing"
  } else {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    estimate_parasitics -placement
    note "parasitics estimated from placement, so the power and drop are estimates"
  }

  # Toggle every data pin at 50% of the shift clock
  # The global activity covers every non-clock pin, so the clock gates' enables
  # do not matter and their outputs carry the full clock.
  set_power_activity -global -activity 0.5 -duty 0.5
  set_power_activity -input -activity 0.5 -duty 0.5

  # Check that every register's clock runs
  set fast 0
  set slow 0
  set stopped {}
  foreach pin [all_registers -clock_pins] {
    lassign [get_property $pin activity] density duty origin
    if {$origin ne "clock"} {
      lappend stopped [get_full_name $pin]
    } elseif {abs($density * $shift_clock_ns * 1e-9 - 2.0) < 0.01} {
      incr fast
    } else {
      incr slow
    }
  }
  if {[llength $stopped] > 0} {
    error "[llength $stopped] register clock pins carry no clock, such as [lrange $stopped 0 2]"
  }
  note "$fast register clock pins toggle at 200 MHz, $slow on slower clocks (TAP)"

  # Add the SRAMs' and partitions' power
  set srams 0
  set partitions 0
  set macros {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "fakeregfile_128x64"} {
      set_pdnsim_inst_power -inst [$inst getName] -power $sram_watts
      incr srams
    } elseif {$master eq "sdm_partition"} {
      set_pdnsim_inst_power -inst [$inst getName] -power $partition_watts
      incr partitions
    } elseif {[[$inst getMaster] isBlock]} {
      error "[$inst getName] is a $master, which has no shift power"
    }
    if {[[$inst getMaster] isBlock]} {
      lappend macros $master
    }
  }

  # Sum the standard cells
  set cell_watts 0.0
  set scene [sta::cmd_scene]
  foreach cell [get_cells *] {
    if {[get_property $cell ref_name] ni $macros} {
      set cell_watts [expr {$cell_watts + [lindex [sta::instance_power $cell $scene] 3]}]
    }
  }
  set total_watts [expr {$cell_watts + $srams * $sram_watts + $partitions * $partition_watts}]
  set parts [format "standard cells %.3f mW, %d SRAMs at %.1f mW" [expr {$cell_watts * 1e3}] $srams \
    [expr {$sram_watts * 1e3}]]
  if {$partitions > 0} {
    append parts [format ", %d partitions at %.3f mW" $partitions [expr {$partition_watts * 1e3}]]
  }
  note [format "shift power %.3f mW: %s" [expr {$total_watts * 1e3}] $parts]
  if {$cell_watts <= 0.0} {
    error "no standard-cell power"
  }
  if {$design eq "sdm_partition"} {
    set handle [open $out_dir/power.txt w]
    puts $handle "shift_watts $total_watts stage $stage"
    close $handle
  }

  # Take layer and via resistance from the platform's RC script
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

  # Give M8 and M9 the extraction rules' resistance at minimum width, in kohm/um
  # The platform's RC script leaves them at zero, which the solver refuses.
  if {$design eq "sdm"} {
    set_layer_rc -layer M8 -resistance 8.44656E-03
    set_layer_rc -layer M9 -resistance 8.89465E-03
    note "M8 and M9 at 8.44656e-3 and 8.89465e-3 kohm/um"
  }

  # Place the bumps: VDD where column plus row is even, VSS where odd
  if {$design eq "sdm"} {
    set die [$block getDieArea]
    set centre_x [expr {([um [$die xMin]] + [um [$die xMax]]) / 2}]
    set centre_y [expr {([um [$die yMin]] + [um [$die yMax]]) / 2}]
    set first_x [expr {$centre_x - ($bump_columns - 1) * $bump_pitch / 2}]
    set first_y [expr {$centre_y - ($bump_rows - 1) * $bump_pitch / 2}]
    note [format "die %.3f x %.3f um, bumps at x = %.2f + 50i, y = %.2f + 50j um" \
      [um [$die dx]] [um [$die dy]] $first_x $first_y]
    set pads {VDD {} VSS {}}
    for {set i 0} {$i < $bump_columns} {incr i} {
      for {set j 0} {$j < $bump_rows} {incr j} {
        set x [expr {$first_x + $i * $bump_pitch}]
        set y [expr {$first_y + $j * $bump_pitch}]
        set rail [expr {($i + $j) % 2 ? "VSS" : "VDD"}]
        dict lappend pads $rail [list [expr {$x - $pad_size / 2}] [expr {$y - $pad_size / 2}] \
          [expr {$x + $pad_size / 2}] [expr {$y + $pad_size / 2}]]
      }
    }
  }

  set failed 0
  foreach rail {VDD VSS} {
    set rail_volts [expr {$rail eq "VDD" ? $supply : 0.0}]
    set_pdnsim_net_voltage -net $rail -voltage $rail_volts
    set arguments [list -net $rail -voltage_file $out_dir/$rail.csv]

    # Feed the top at its bumps, and a partition at its M6 pins
    if {$design eq "sdm"} {
      set straps [rail_shapes $rail M9]
      if {[info exists ::env(SHIFT_IR_VSRC)]} {
        set vsrc_file $::env(SHIFT_IR_VSRC)/$rail.vsrc
        note "sources of $rail from $vsrc_file"
      } else {
        # Write a point at each M8 to M9 via of the rail under each of its pads
        set vsrc_file $out_dir/$rail.vsrc
        set pad_count [llength [dict get $pads $rail]]
        set vias [rail_vias $rail M8]
        set handle [open $vsrc_file w]
        foreach pad [dict get $pads $rail] {
          set count 0
          foreach strap $straps {
            if {![overlaps $pad $strap]} continue
            foreach via $vias {
              lassign $via x y
              if {[inside $x $y $pad] && [inside $x $y $strap]} {
                puts $handle [format "%.4f, %.4f, 0.2, %s" $x $y $rail_volts]
                incr count
              }
            }
          }
          if {$count == 0} {
            close $handle
            error "the $rail pad at [lrange $pad 0 1] covers no M8 to M9 via of $rail"
          }
        }
        close $handle
      }

      # Check every source point against the rail's M9 straps
      if {![file isfile $vsrc_file]} {
        error "$vsrc_file is missing"
      }
      set handle [open $vsrc_file]
      set points 0
      set off 0
      foreach line [split [read $handle] "\n"] {
        if {[string trim $line] eq ""} continue
        if {[scan $line "%f, %f, %f, %f" x y size volts] != 4} {
          close $handle
          error "cannot parse \"$line\" in $vsrc_file"
        }
        incr points
        set on 0
        foreach strap $straps {
          if {[inside $x $y $strap]} {
            set on 1
            break
          }
        }
        if {!$on} {
          incr off
          if {$off <= 3} {
            note "source point ($x, $y) of $rail is on none of its M9 straps"
          }
        }
      }
      close $handle
      if {$points == 0 || $off > 0} {
        error "$off of $points source points of $rail are off its M9 straps"
      }
      if {[info exists pad_count]} {
        note "$rail fed at $points points on its M9 straps under its $pad_count pads"
      } else {
        note "$rail fed at $points points on its M9 straps"
      }
      lappend arguments -vsrc $vsrc_file
    } else {
      set pins 0
      foreach bterm [[$block findNet $rail] getBTerms] {
        foreach bpin [$bterm getBPins] {
          foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] eq "M6"} {
              incr pins
            }
          }
        }
      }
      if {$pins == 0} {
        error "$rail has no M6 pin"
      }
      note "$rail fed at its $pins M6 pin shapes"
    }

    # Solve
    note "solving $rail"
    analyze_power_grid {*}$arguments

    # Find the worst instance terminal
    set handle [open $out_dir/$rail.csv]
    set header [gets $handle]
    if {$header ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
      close $handle
      error "unexpected header \"$header\" in $out_dir/$rail.csv"
    }
    set worst -1.0
    set rows 0
    while {[gets $handle line] >= 0} {
      set fields [split $line ,]
      if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
        close $handle
        error "cannot parse \"$line\" in $out_dir/$rail.csv"
      }
      lassign $fields inst term layer x y volts
      set drop [expr {abs($volts - $rail_volts)}]
      incr rows
      if {$drop > $worst} {
        set worst $drop
        set where "$inst ($x, $y) on $layer"
      }
    }
    close $handle
    if {$rows == 0} {
      error "$out_dir/$rail.csv lists no terminal"
    }
    set percent [expr {100.0 * $worst / $supply}]
    set verdict [expr {$percent <= $limit ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
      set failed 1
    }
    note [format "%s %s: worst drop %.3f mV, %.3f%% of %.2f V (at most %.2f%%), at %s, %d terminals" \
      $verdict $rail [expr {$worst * 1e3}] $percent $supply $limit $where $rows]
  }
  return $failed
}

if {[catch shift_ir failed]} {
  fail $failed
}
if {$failed} {
  note FAIL
  exit 1
}
note PASS
exit 0
