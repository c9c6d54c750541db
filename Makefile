# Oudtshoorn-SDM

PYTHON ?= python3
JOBS ?= 4
SIGNOFF_OUT := build/signoff
FLOW := $(MAKE) -C flow
PARTITION_PLACED := build/flow/sdm_partition/results/asap7/sdm_partition/base/3_place.odb
TOP_SYNTH := build/flow/sdm/results/asap7/sdm/base/1_2_yosys.v

.PHONY: all ci cases model-test bench mutants xcheck place views early floorplan-check clean

all: place

# Reference model and bench cases
cases:
	$(PYTHON) model/gen_cases.py

model-test:
	$(PYTHON) -m pytest -q model/test_model.py

# Bench, coverage and mutants on both levels
bench:
	signoff run signoff/sdm.toml --only lock,design,bench,coverage -j $(JOBS) --out $(SIGNOFF_OUT)/bench-sdm
	signoff run signoff/sdm_partition.toml --only lock,design,bench -j $(JOBS) --out $(SIGNOFF_OUT)/bench-sdm_partition

mutants:
	signoff run signoff/sdm.toml --only mutants -j $(JOBS) --out $(SIGNOFF_OUT)/mutants-sdm

# Four-state reset check in Icarus
xcheck:
	scripts/xcheck.sh

# Physical flow through placement
place:
	$(FLOW) place

views:
	$(FLOW) partition-views

# Constraints and taps before routing
early: place
	signoff run signoff/sdm_partition.toml --early $(PARTITION_PLACED) -j $(JOBS) --out $(SIGNOFF_OUT)/early-sdm_partition
	signoff run signoff/sdm.toml --early $(TOP_SYNTH) -j $(JOBS) --out $(SIGNOFF_OUT)/early-sdm

floorplan-check: place
	$(PYTHON) scripts/check_floorplan.py

# Checks of every landing
ci: model-test bench mutants xcheck early floorplan-check

clean:
	rm -rf build/flow build/signoff
