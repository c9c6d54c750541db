# Hand-off views of one level at one corner

suppress_message STA 1212

set level $::env(VIEWS_LEVEL)
set corner $::env(VIEWS_CORNER)
set out $::env(VIEWS_OUT)
file mkdir $out

# Read this corner's cells
# Load one corner a session. With several loaded, every timing model gets
# the slow corner's clock-to-output.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {R L SL} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_${date}.lib.gz
  }

  # Drop the enable condition from the clock gates' falling arc, as sign-off
  # does. With it, a gate that case analysis holds open passes no rising edge.
  set handle [open $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib]
  set text [read $handle]
  close $handle
  set mended [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
  set handle [file tempfile seq_lib .lib]
  puts -nonewline $handle $text
  close $handle
  read_liberty $seq_lib
  file delete $seq_lib
  puts "handoff_views: ${vt}VT SEQ library at $corner, $mended clock gate arcs mended"
}
foreach lib $::env(VIEWS_MACRO_LIBS) {
  read_liberty $lib
}

read_db $::env(VIEWS_DB)

# Read the constraints without drivers or loads
# A driver on the clock port would be counted into every arc of the model.
# The partition's SDC has a views mode for this; the top's has none, so its
# func constraints are read with those two commands taken out.
if {$level eq "sdm_partition"} {
  set ::env(SDM_MODE) views
  read_sdc $::env(VIEWS_SDC)
} else {
  set ::env(SDM_MODE) func
  set handle [open $::env(VIEWS_SDC)]
  set text [read $handle]
  close $handle
  set dropped [regsub -all -line {^\s*(set_driving_cell|set_load)\s.*$} $text {} text]
  set handle [file tempfile model_sdc .sdc]
  puts -nonewline $handle $text
  close $handle
  read_sdc $model_sdc
  file delete $model_sdc
  puts "handoff_views: read the func constraints without $dropped driver and load commands"
}

# Load sign-off's parasitics of this corner
read_spef $::env(VIEWS_SPEF)
set_propagated_clock [all_clocks]

# Write the timing model
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${level}_$corner $out/${level}_$corner.lib
puts "handoff_views: wrote $out/${level}_$corner.lib"

if {$corner ne "SS"} {
  exit
}

# Write the abstract
write_abstract_lef -bloat_occupied_layers $out/$level.lef
puts "handoff_views: wrote $out/$level.lef"

# Write the netlists with and without physical-only cells
# Fillers and decaps are spacers, taps are well taps; tie cells stay.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog $out/${level}_physical.v
write_verilog -remove_cells $physical $out/$level.v
puts "handoff_views: wrote $out/$level.v without [llength $physical] physical-only masters, and $out/${level}_physical.v"
