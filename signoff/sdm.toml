# Oudtshoorn-SDM top level
include = "signoff/sdm.limits.toml"
design = "designs/sdm.json"
patience = 4

# The shift phases come from one tester clock, 1 ns apart.
related_clocks = [["scan_clk_top", "scan_clk_p0", "scan_clk_p1", "scan_clk_p2", "scan_clk_p3"]]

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
from = ["u_tap.mbist_enable*"]
reason = "the TAP's BIST enable, launched on the falling edge of tap_tck, enters the core clock through u_bist_ctrl.u_enable_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_bist_ctrl.done_final*"]
reason = "BIST done enters tap_tck through u_bist_ctrl.u_done_sync"

[[crossing]]
scheme = "qualified"
from = ["u_bist_ctrl.fail_held*"]
reason = "the fail bits are held once every engine is done, and reach the TAP only while the synchronized done is high"

[power]
workload = "test=workload"
# Bump sources: every M8 to M9 via of a rail under each of its 16 um pads,
# on the 50 um bump grid centred on the die (doc/specification.rst, Power),
# on the build at commit 05bac8e (275.496 x 211.68 um). The points are the
# ones in the VDD.vsrc and VSS.vsrc files that scripts/shift_ir.tcl wrote
# for that build's routed top. The list before it held one or two vias a
# pad of an older mesh, and two of its points fell 0.45 um outside the pads
# of the larger die.
sources.VDD = [
  ["M9", 45.296, 33.080],
  ["M9", 45.296, 30.080],
  ["M9", 42.296, 33.080],
  ["M9", 42.296, 30.080],
  ["M9", 33.296, 33.080],
  ["M9", 33.296, 30.080],
  ["M9", 30.296, 33.080],
  ["M9", 30.296, 30.080],
  ["M9", 45.296, 138.080],
  ["M9", 45.296, 129.080],
  ["M9", 45.296, 126.080],
  ["M9", 42.296, 138.080],
  ["M9", 42.296, 129.080],
  ["M9", 42.296, 126.080],
  ["M9", 33.296, 138.080],
  ["M9", 33.296, 129.080],
  ["M9", 33.296, 126.080],
  ["M9", 30.296, 138.080],
  ["M9", 30.296, 129.080],
  ["M9", 30.296, 126.080],
  ["M9", 93.296, 81.080],
  ["M9", 93.296, 78.080],
  ["M9", 90.296, 81.080],
  ["M9", 90.296, 78.080],
  ["M9", 81.296, 81.080],
  ["M9", 81.296, 78.080],
  ["M9", 93.296, 186.080],
  ["M9", 93.296, 177.080],
  ["M9", 93.296, 174.080],
  ["M9", 90.296, 186.080],
  ["M9", 90.296, 177.080],
  ["M9", 90.296, 174.080],
  ["M9", 81.296, 186.080],
  ["M9", 81.296, 177.080],
  ["M9", 81.296, 174.080],
  ["M9", 141.296, 33.080],
  ["M9", 141.296, 30.080],
  ["M9", 138.296, 33.080],
  ["M9", 138.296, 30.080],
  ["M9", 141.296, 138.080],
  ["M9", 141.296, 129.080],
  ["M9", 141.296, 126.080],
  ["M9", 138.296, 138.080],
  ["M9", 138.296, 129.080],
  ["M9", 138.296, 126.080],
  ["M9", 189.296, 81.080],
  ["M9", 189.296, 78.080],
  ["M9", 186.296, 81.080],
  ["M9", 186.296, 78.080],
  ["M9", 189.296, 186.080],
  ["M9", 189.296, 177.080],
  ["M9", 189.296, 174.080],
  ["M9", 186.296, 186.080],
  ["M9", 186.296, 177.080],
  ["M9", 186.296, 174.080],
  ["M9", 237.296, 33.080],
  ["M9", 237.296, 30.080],
  ["M9", 234.296, 33.080],
  ["M9", 234.296, 30.080],
  ["M9", 237.296, 138.080],
  ["M9", 237.296, 129.080],
  ["M9", 237.296, 126.080],
  ["M9", 234.296, 138.080],
  ["M9", 234.296, 129.080],
  ["M9", 234.296, 126.080],
]
sources.VSS = [
  ["M9", 39.296, 87.080],
  ["M9", 39.296, 84.080],
  ["M9", 39.296, 75.080],
  ["M9", 36.296, 87.080],
  ["M9", 36.296, 84.080],
  ["M9", 36.296, 75.080],
  ["M9", 39.296, 183.080],
  ["M9", 39.296, 180.080],
  ["M9", 36.296, 183.080],
  ["M9", 36.296, 180.080],
  ["M9", 87.296, 36.080],
  ["M9", 87.296, 27.080],
  ["M9", 87.296, 24.080],
  ["M9", 84.296, 36.080],
  ["M9", 84.296, 27.080],
  ["M9", 84.296, 24.080],
  ["M9", 87.296, 135.080],
  ["M9", 87.296, 132.080],
  ["M9", 87.296, 123.080],
  ["M9", 84.296, 135.080],
  ["M9", 84.296, 132.080],
  ["M9", 84.296, 123.080],
  ["M9", 144.296, 87.080],
  ["M9", 144.296, 84.080],
  ["M9", 144.296, 75.080],
  ["M9", 135.296, 87.080],
  ["M9", 135.296, 84.080],
  ["M9", 135.296, 75.080],
  ["M9", 132.296, 87.080],
  ["M9", 132.296, 84.080],
  ["M9", 132.296, 75.080],
  ["M9", 144.296, 183.080],
  ["M9", 144.296, 180.080],
  ["M9", 135.296, 183.080],
  ["M9", 135.296, 180.080],
  ["M9", 132.296, 183.080],
  ["M9", 132.296, 180.080],
  ["M9", 195.296, 36.080],
  ["M9", 195.296, 27.080],
  ["M9", 195.296, 24.080],
  ["M9", 192.296, 36.080],
  ["M9", 192.296, 27.080],
  ["M9", 192.296, 24.080],
  ["M9", 183.296, 36.080],
  ["M9", 183.296, 27.080],
  ["M9", 183.296, 24.080],
  ["M9", 180.296, 36.080],
  ["M9", 180.296, 27.080],
  ["M9", 180.296, 24.080],
  ["M9", 195.296, 135.080],
  ["M9", 195.296, 132.080],
  ["M9", 195.296, 123.080],
  ["M9", 192.296, 135.080],
  ["M9", 192.296, 132.080],
  ["M9", 192.296, 123.080],
  ["M9", 183.296, 135.080],
  ["M9", 183.296, 132.080],
  ["M9", 183.296, 123.080],
  ["M9", 180.296, 135.080],
  ["M9", 180.296, 132.080],
  ["M9", 180.296, 123.080],
  ["M9", 243.296, 87.080],
  ["M9", 243.296, 84.080],
  ["M9", 243.296, 75.080],
  ["M9", 240.296, 87.080],
  ["M9", 240.296, 84.080],
  ["M9", 240.296, 75.080],
  ["M9", 231.296, 87.080],
  ["M9", 231.296, 84.080],
  ["M9", 231.296, 75.080],
  ["M9", 243.296, 183.080],
  ["M9", 243.296, 180.080],
  ["M9", 240.296, 183.080],
  ["M9", 240.296, 180.080],
  ["M9", 231.296, 183.080],
  ["M9", 231.296, 180.080],
]

# Planted faults
[[fault]]
patch = "tests/faults/sram_stuck_bit.patch"
fails = "bench:run/test=bist"

[[fault]]
patch = "tests/faults/unreset_valid_line.patch"
command = "scripts/xcheck.sh"
says = "XCHECK FAIL"
