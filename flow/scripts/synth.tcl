# Synthesis with inferred clock gates

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Coarse synthesis, flat
set synth_args [concat [env_var_or_empty SYNTH_ARGS] \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -flatten -run :fine {*}$synth_args

# Fine synthesis
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args
chformal -remove
delete t:\$print
renames -wire
opt -purge

# Map latches
techmap -map $::env(LATCH_MAP_FILE)

# Infer clock gates
# Registers that share an enable get one ICG in place of their feedback muxes.
# Sets under eight keep the mux, where a gate would save little clock power
# and add a branch for the tree to balance. SE is tied low here and joins the
# scan enable when the flops are swapped.
set gate_cell ICGx1_ASAP7_75t_$::env(PRIMARY_VT_TAG)
clockgate -pos $gate_cell ENA:CLK:GCLK -tie_lo SE -min_net_size 8
tee -o $::env(REPORTS_DIR)/synth_clock_gates.txt select -count t:$gate_cell

# Map flops to the first Vt
dfflibmap -liberty [lindex $::env(WC_NLDM_DFF_LIB_FILE) 0] {*}$lib_dont_use_args
opt

# Map logic
setundef -zero
abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Strip the parameters that the frontend leaves on hardened blocks, which
# the netlist readers downstream don't accept
foreach module [env_var_or_empty SYNTH_BLACKBOXES] {
  set text [tee -q -s result.string dump t:$module]
  foreach entry [lsort -unique [regexp -all -inline {parameter \\\S+} $text]] {
    setparam -unset [lindex $entry 1] t:$module
  }
}

# Report and write
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
