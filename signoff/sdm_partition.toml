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

# Port budgets
# Every partition port is registered inside and the top keeps its spine routes
# register to register, so each crossing is one 1 ns hop of which the top
# keeps 400 ps. In the test modes the launching phase leads by at least 1 ns,
# which leaves 4.4 ns of the 5 ns period. The top registers the scan inputs
# and passes the scan outputs to its pins without a register, and keeps half
# the shift period in both directions.
[[timing.port]]
name = ["scan_*"]
modes = ["shift", "capture"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 4.4]
output_ns = [0.0, 4.4]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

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

# Structure
[[allow]]
what = "unread_input"
names = ["post_step[5]", "post_step[6]"]
reason = "the posterior buffer places a step by its low five bits; the two high bits feed only its tag assertion, which synthesis removes"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "it holds the partition's assertions off in scan mode and feeds nothing else, so synthesis leaves the port without a load"

[power]
workload = "test=workload"
