# Scan flops in place of plain flops

set block [ord::get_db_block]
set db [ord::get_db]
set enable_port [expr {$::env(SDM_LEVEL) eq "partition" ? "scan_en" : "scan_en_top"}]
set enable [[$block findBTerm $enable_port] getNet]

# Leave the TAP's own flops alone, because they are not scanned
set skip {}
if {[llength [get_clocks -quiet tap_tck]]} {
  foreach cell [all_registers -clock tap_tck] {
    dict set skip [[sta::sta_to_db_inst $cell] getName] 1
  }
}

# Leave the partitions' scan-input stages plain, because they already sit
# in the partitions' chains
set stages {}
foreach inst [$block getInsts] {
  if {[string match {scan_stage_p*} [$inst getName]]} {
    dict set stages [$inst getName] 1
  }
}

# Swap each rising-edge flop for the scan flop of the same drive and Vt.
# The scan input takes the flop's own output until the chains are stitched,
# which gives each output the load of its chain neighbour.
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} continue
  if {[dict exists $skip $name] || [dict exists $stages $name]} continue
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  foreach pin {CLK D QN} {
    [$scan findITerm $pin] connect [dict get $nets $pin]
  }
  [$scan findITerm SI] connect [dict get $nets QN]
  [$scan findITerm SE] connect $enable
  incr swapped
}
puts "scan_swap: $swapped flops swapped, [dict size $skip] TAP flops and [dict size $stages] scan-input stages left plain"

# Open the inferred clock gates in shift, except those of the TAP. Their SE
# was tied low in synthesis.
set opened 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set tap_gate 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[dict exists $skip [[$iterm getInst] getName]]} {
      set tap_gate 1
    }
  }
  if {$tap_gate} continue
  set test [$inst findITerm SE]
  set net [$test getNet]
  if {$net eq "NULL" || $net eq $enable} continue
  set tied 0
  foreach iterm [$net getITerms] {
    if {[string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
      set tied 1
    }
  }
  if {!$tied} continue
  $test disconnect
  $test connect $enable
  incr opened
}
puts "scan_swap: $opened clock gates opened by $enable_port"

# Remove tie cells left without loads
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set output [lindex [$inst getITerms] 0]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  set net [$output getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
    puts "scan_swap: removing unloaded [$inst getName]"
    odb::dbInst_destroy $inst
  }
}
