# Oudtshoorn-SDM

PYTHON ?= python3
JOBS ?= 4
SIGNOFF_OUT := build/signoff
FLOW := $(MAKE) -C flow
PARTITION_RESULTS := build/flow/sdm_partition/results/asap7/sdm_partition/base
TOP_RESULTS := build/flow/sdm/results/asap7/sdm/base
OPENROAD_PYTHON := openroad -python -exit

.PHONY: all ci ci-function ci-flow cases model-test bench mutants xcheck place partition-place partition-route top-floorplan \
	early floorplan-check slvt posterior-path clean signoff signoff-build signoff-partition-build signoff-top-build signoff-checks signoff-partition signoff-top \
	routed-floorplan-check routed-slvt routed-posterior-path routed-scan-trace scan-shift-sim mbist-netlist-sim \
	flat-timing idle-power shift-ir

all: place

# Reference model and bench cases
cases:
	$(PYTHON) model/gen_cases.py

model-test:
	$(PYTHON) -m pytest -q model/test_model.py

# Bench, coverage and mutants
bench:
	signoff run signoff/sdm.toml --only lock,design,bench,coverage,faults -j $(JOBS) --out $(SIGNOFF_OUT)/bench-sdm
	signoff run signoff/sdm_partition.toml --only lock,design,bench -j $(JOBS) --out $(SIGNOFF_OUT)/bench-sdm_partition

mutants:
	signoff run signoff/sdm.toml --only mutants -j $(JOBS) --out $(SIGNOFF_OUT)/mutants-sdm

# Four-state reset check in Icarus
xcheck:
	scripts/xcheck.sh

# Physical flow through placement
place:
	$(FLOW) place

partition-place:
	$(FLOW) partition-place

# Partition through the clock tree, routing, hold ECO and GDS, then its views
partition-route:
	$(FLOW) partition-finish
	$(FLOW) partition-hold-eco
	$(FLOW) partition-views PARTITION_VIEW_STAGE=6_final

top-floorplan:
	$(FLOW) top-floorplan

# Constraints and taps before routing
early: partition-place top-floorplan
	signoff run signoff/sdm_partition.toml --early $(PARTITION_RESULTS)/3_place.odb -j $(JOBS) --out $(SIGNOFF_OUT)/early-sdm_partition
	signoff run signoff/sdm.toml --early $(TOP_RESULTS)/1_2_yosys.v -j $(JOBS) --out $(SIGNOFF_OUT)/early-sdm

# Floorplan and scan rules on the placed partition and the top's floorplan
floorplan-check: partition-place top-floorplan
	$(OPENROAD_PYTHON) scripts/check_floorplan.py $(PARTITION_RESULTS)/3_place.odb $(TOP_RESULTS)/2_floorplan.odb

# SLVT share of the placed levels
slvt: place
	$(OPENROAD_PYTHON) scripts/slvt_share.py $(PARTITION_RESULTS)/3_place.odb $(TOP_RESULTS)/3_place.odb

# Register stages from the smoothers to the posterior buffers
posterior-path: place
	$(OPENROAD_PYTHON) scripts/posterior_path.py $(PARTITION_RESULTS)/3_place.odb $(TOP_RESULTS)/3_place.odb

# Checks of every landing: function on four threads beside the flow on eight
ci-function:
	$(MAKE) -j 1 model-test bench mutants xcheck

ci-flow:
	$(MAKE) -j 1 early floorplan-check

ci:
	$(MAKE) -j 2 ci-function ci-flow

# Full build: both levels to GDS, sign-off of each, the project's own checks
# and the table of stage times. The partition's sign-off run goes beside the
# top's flow, on PARTITION_JOBS threads, and the checks run two at a time.
# Checks go on past a failure, and the target fails if any did.
PARTITION_JOBS ?= 4

signoff:
	$(MAKE) signoff-partition-build
	status=0; \
	$(MAKE) -j 2 -k signoff-top-build signoff-partition || status=1; \
	$(MAKE) -j 2 -k signoff-checks || status=1; \
	$(PYTHON) scripts/runs_table.py || status=1; \
	exit $$status

signoff-partition-build:
	$(FLOW) partition-finish
	$(FLOW) partition-hold-eco
	$(FLOW) partition-views PARTITION_VIEW_STAGE=6_final

signoff-top-build:
	$(FLOW) top-finish PARTITION_VIEW_STAGE=6_final
	$(FLOW) top-hold-eco

signoff-build: signoff-partition-build
	$(MAKE) signoff-top-build

signoff-checks: signoff-top routed-floorplan-check routed-slvt routed-posterior-path \
	routed-scan-trace scan-shift-sim mbist-netlist-sim flat-timing idle-power shift-ir

signoff-partition:
	signoff run signoff/sdm_partition.toml -j $(PARTITION_JOBS) --out $(SIGNOFF_OUT)/sdm_partition

signoff-top:
	signoff run signoff/sdm.toml -j $(JOBS) --out $(SIGNOFF_OUT)/sdm

# Floorplan and scan rules, SLVT share and the posterior path on the routed levels
routed-floorplan-check:
	$(OPENROAD_PYTHON) scripts/check_floorplan.py $(PARTITION_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.odb

routed-slvt:
	$(OPENROAD_PYTHON) scripts/slvt_share.py $(PARTITION_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.odb

routed-posterior-path:
	$(OPENROAD_PYTHON) scripts/posterior_path.py $(PARTITION_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.odb

# Scan chains of both routed levels traced against their lists
routed-scan-trace:
	$(FLOW) partition-scan-trace REPORT_STAGE=6_final
	$(FLOW) top-scan-trace REPORT_STAGE=6_final

# Scan shift through every chain, and memory BIST, on the routed netlists
scan-shift-sim:
	$(PYTHON) scripts/scan_shift_sim.py --level both

mbist-netlist-sim:
	$(PYTHON) scripts/mbist_netlist_sim.py --level both

# Flat timing of both levels' netlists and parasitics, every mode and corner
flat-timing:
	$(PYTHON) scripts/flat_timing.py

# Idle against full-load standard-cell power on the routed netlists
idle-power:
	$(PYTHON) scripts/idle_power.py --level partition
	$(PYTHON) scripts/idle_power.py --level top

# Static IR drop in scan shift; the partition runs first for its shift power
shift-ir:
	SHIFT_IR_DB=$(PARTITION_RESULTS)/6_final.odb openroad -exit -no_splash -threads 2 scripts/shift_ir.tcl
	SHIFT_IR_DB=$(TOP_RESULTS)/6_final.odb openroad -exit -no_splash -threads 2 scripts/shift_ir.tcl

clean:
	rm -rf build/flow build/signoff
