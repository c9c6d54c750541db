# Oudtshoorn-SDM demap partition
include = "signoff/sdm_partition.limits.toml"
design = "designs/sdm_partition.json"

[files]
synth = "build/flow/sdm_partition/results/asap7/sdm_partition/base/1_2_yosys.v"
odb = "build/flow/sdm_partition/results/asap7/sdm_partition/base/6_final.odb"
gds = "build/flow/sdm_partition/results/asap7/sdm_partition/base/6_final.gds"

# SRAM views
# The Liberty is the flow's run-time copy without clock-pin energies and
# leakage, so that each active SRAM counts the specification's 2.0 mW alone.
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "build/flow/views/fakeregfile_128x64.lib" }
model = ["tb/fakeregfile_128x64.sv"]

# Modes
[[mode]]
name = "func"
sdc = ["flow/constraints/sdm_partition.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/sdm_partition.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/constraints/sdm_partition.sdc"]

[[mode]]
name = "bist"
sdc = ["flow/constraints/sdm_partition.sdc"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and chains are stitched after placement"

[power]
workload = "test=workload"
