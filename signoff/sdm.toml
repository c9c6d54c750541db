# Oudtshoorn-SDM top level
include = "signoff/sdm.limits.toml"
design = "designs/sdm.json"
patience = 4

[files]
synth = "build/flow/sdm/results/asap7/sdm/base/1_2_yosys.v"
odb = "build/flow/sdm/results/asap7/sdm/base/6_final.odb"
gds = "build/flow/sdm/results/asap7/sdm/base/6_final.gds"

# SRAM views
# The Liberty is the flow's run-time copy without clock-pin energies and
# leakage, so that each active SRAM counts the specification's 2.0 mW alone.
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "build/flow/views/fakeregfile_128x64.lib" }
model = ["tb/fakeregfile_128x64.sv"]

# Hardened partition
[[macro]]
name = "sdm_partition"
lef = "build/flow/views/sdm_partition.lef"
gds = "build/flow/sdm_partition/results/asap7/sdm_partition/base/6_final.gds"
lib = { slow = "build/flow/views/sdm_partition_slow.lib", typical = "build/flow/views/sdm_partition_typical.lib", fast = "build/flow/views/sdm_partition_fast.lib" }

# Modes
[[mode]]
name = "func"
sdc = ["flow/constraints/sdm.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/sdm.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/constraints/sdm.sdc"]

[[mode]]
name = "bist"
sdc = ["flow/constraints/sdm.sdc"]

# Scan
[[inserted]]
hold = { scan_mode = 0, scan_en_top = 0, scan_en_p0 = 0, scan_en_p1 = 0, scan_en_p2 = 0, scan_en_p3 = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and chains are stitched after placement"

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "asynchronous core reset, synchronized by two stages"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "scan mode bypasses the reset synchronizer, so the pin drives the reset directly"

[[crossing]]
scheme = "synchroniser"
from = ["tap_trst_n"]
reason = "TAP reset is asynchronous to clk and reaches the core only through the BIST enable synchronizer"

[power]
workload = "test=workload"

# Planted faults
[[fault]]
patch = "tests/faults/sram_stuck_bit.patch"
fails = "bench:run/test=bist"

[[fault]]
patch = "tests/faults/unreset_valid_line.patch"
command = "scripts/xcheck.sh"
says = "XCHECK FAIL"
