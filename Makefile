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
	flat-timing idle-power shift-ir views views-copies views-models release release-partition release-top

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

# Full build: both levels to GDS, sign-off of each, the project's own checks,
# the table of stage times and the hand-off views. The partition's sign-off
# run goes beside the top's flow, on PARTITION_JOBS threads, and the checks
# run two at a time.
# Checks go on past a failure, and the target fails if any did.
PARTITION_JOBS ?= 4

signoff:
	$(MAKE) signoff-partition-build
	status=0; \
	$(MAKE) -j 2 -k signoff-top-build signoff-partition || status=1; \
	$(MAKE) -j 2 -k signoff-checks || status=1; \
	$(PYTHON) scripts/runs_table.py || status=1; \
	$(MAKE) views || status=1; \
	exit $$status

# Release: both levels against the release bars, where nothing may be open,
# on the build that make signoff left
release:
	$(MAKE) -j 2 -k release-partition release-top

release-partition:
	signoff run signoff/sdm_partition.toml --release -j $(PARTITION_JOBS) --out $(SIGNOFF_OUT)/release-sdm_partition

release-top:
	signoff run signoff/sdm.toml --release -j $(JOBS) --out $(SIGNOFF_OUT)/release-sdm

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

# Hand-off views of both levels for chip integration
# Each model session runs on one thread, three at a time. The top's model
# reads the partition's model of the same corner.
VIEWS_OUT := build/views
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift capture bist
VIEW_JOBS ?= 3
PARTITION_VIEWS := $(VIEWS_OUT)/sdm_partition
TOP_VIEWS := $(VIEWS_OUT)/sdm
SRAM_LIB := build/flow/views/fakeregfile_128x64.lib
VIEW_SESSION := openroad -no_splash -exit -threads 1 scripts/handoff_views.tcl

views:
	$(MAKE) -j $(VIEW_JOBS) views-copies views-models
	$(PYTHON) scripts/check_views.py

views-models: $(foreach corner,$(VIEW_CORNERS),$(PARTITION_VIEWS)/sdm_partition_$(corner).lib $(TOP_VIEWS)/sdm_$(corner).lib)

# GDS, sign-off's parasitics and its constraints of each mode and corner
views-copies:
	for level in sdm_partition sdm; do \
	  mkdir -p $(VIEWS_OUT)/$$level; \
	  cp build/flow/$$level/results/asap7/$$level/base/6_final.gds $(VIEWS_OUT)/$$level/$$level.gds || exit 1; \
	  for corner in $(VIEW_CORNERS); do \
	    cp $(SIGNOFF_OUT)/$$level/parasitics/$$corner.spef $(VIEWS_OUT)/$$level/$${level}_$$corner.spef || exit 1; \
	    for mode in $(VIEW_MODES); do \
	      cp $(SIGNOFF_OUT)/$$level/timing/$$mode/$$corner/effective.sdc $(VIEWS_OUT)/$$level/$${level}_$${mode}_$$corner.sdc || exit 1; \
	    done; \
	  done; \
	done

# Liberty of each corner; the SS session also writes the LEF and the netlists
$(PARTITION_VIEWS)/sdm_partition_%.lib: $(PARTITION_RESULTS)/6_final.odb scripts/handoff_views.tcl
	mkdir -p $(VIEWS_OUT)/logs
	VIEWS_LEVEL=sdm_partition VIEWS_CORNER=$* VIEWS_OUT=$(PARTITION_VIEWS) VIEWS_DB=$< \
	  VIEWS_SDC=flow/constraints/sdm_partition.sdc VIEWS_SPEF=$(SIGNOFF_OUT)/sdm_partition/parasitics/$*.spef \
	  VIEWS_MACRO_LIBS="$(SRAM_LIB)" \
	  /usr/bin/time -f 'Elapsed time: %E' $(VIEW_SESSION) > $(VIEWS_OUT)/logs/sdm_partition_$*.log 2>&1 \
	  || { tail -20 $(VIEWS_OUT)/logs/sdm_partition_$*.log; exit 1; }
	tail -1 $(VIEWS_OUT)/logs/sdm_partition_$*.log

$(TOP_VIEWS)/sdm_%.lib: $(TOP_RESULTS)/6_final.odb $(PARTITION_VIEWS)/sdm_partition_%.lib scripts/handoff_views.tcl
	mkdir -p $(VIEWS_OUT)/logs
	VIEWS_LEVEL=sdm VIEWS_CORNER=$* VIEWS_OUT=$(TOP_VIEWS) VIEWS_DB=$< \
	  VIEWS_SDC=flow/constraints/sdm.sdc VIEWS_SPEF=$(SIGNOFF_OUT)/sdm/parasitics/$*.spef \
	  VIEWS_MACRO_LIBS="$(SRAM_LIB) $(PARTITION_VIEWS)/sdm_partition_$*.lib" \
	  /usr/bin/time -f 'Elapsed time: %E' $(VIEW_SESSION) > $(VIEWS_OUT)/logs/sdm_$*.log 2>&1 \
	  || { tail -20 $(VIEWS_OUT)/logs/sdm_$*.log; exit 1; }
	tail -1 $(VIEWS_OUT)/logs/sdm_$*.log

clean:
	rm -rf build/flow build/signoff
