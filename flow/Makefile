# Oudtshoorn-SDM physical flow

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD := $(ROOT)/build/flow
VIEWS := $(BUILD)/views
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3

# Every stage runs on eleven threads, beside a sign-off run on four. Results
# repeat exactly only at one thread count, so the count is fixed here.
override NUM_CORES := 11

# The platform overwrites DONT_USE_CELLS, so it goes on the command line.
# DFFHQx4 has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) -j 1 -C $(FLOW_HOME) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)'
PARTITION = $(ORFS) DESIGN_CONFIG=$(ROOT)/flow/sdm_partition/config.mk WORK_HOME=$(BUILD)/sdm_partition
TOP = $(ORFS) DESIGN_CONFIG=$(ROOT)/flow/sdm/config.mk WORK_HOME=$(BUILD)/sdm
PARTITION_RESULTS = $(BUILD)/sdm_partition/results/asap7/sdm_partition/base
PARTITION_LOGS = $(BUILD)/sdm_partition/logs/asap7/sdm_partition/base
TOP_LOGS = $(BUILD)/sdm/logs/asap7/sdm/base
TOP_RESULTS = $(BUILD)/sdm/results/asap7/sdm/base

# Stages rerun when the content of their inputs changes, not their dates
KEYS = $(PYTHON) $(ROOT)/flow/scripts/stage_keys.py

# Run a flow target of a level, PARTITION or TOP, and record the keys of the
# stages it finished, also when it fails
flow_step = $($(1)) $(2); status=$$?; $(KEYS) record; exit $$status

# Run a script in a level's flow, PARTITION or TOP, under a log name, and
# append its run time to the log, which the flow leaves untimed
run_timed = /usr/bin/time -a -f 'Elapsed time: %E[h:]min:sec.' -o $($(1)_LOGS)/$(2).log \
  $($(1)) run RUN_LOG_NAME_STEM=$(2) $(3)

# Copy of the RTL for runs that must not follow edits in rtl/
rtl-snapshot:
	rm -rf $(BUILD)/rtl
	mkdir -p $(BUILD)/rtl
	cp $(ROOT)/rtl/*.sv $(BUILD)/rtl/
	@echo "rtl-snapshot: run with SDM_RTL=$(BUILD)/rtl"

# Stage of the partition that the top's views come from: 6_final once routed
PARTITION_VIEW_STAGE ?= 3_place

.PHONY: keys rtl-snapshot sram-views partition-synth partition-floorplan partition-place partition-report \
	partition-cts partition-grt partition-route partition-finish partition-hold-eco partition-scan-trace partition-from-cts \
	top-cts top-grt top-finish top-hold-eco top-hold-eco-run top-slew-eco partition-hold-eco-run top-scan-trace \
	partition-views top-synth top-floorplan top-place top-report place clean-partition clean-top \
	partition-from-floorplan partition-from-place top-from-floorplan top-from-place top-from-cts

# Remove the stages whose inputs changed and date the others
keys:
	$(KEYS) prepare

# SRAM Liberty without its power
sram-views: keys $(VIEWS)/fakeregfile_128x64.lib

$(VIEWS)/fakeregfile_128x64.lib: $(ROOT)/flow/scripts/sram_views.py
	$(PYTHON) $< --out $(VIEWS)
	$(KEYS) record

# Partition
partition-synth: sram-views
	$(call flow_step,PARTITION,synth)

partition-floorplan: partition-synth
	$(call flow_step,PARTITION,floorplan)

partition-place: partition-floorplan
	$(call flow_step,PARTITION,place)
	$(MAKE) -f $(lastword $(MAKEFILE_LIST)) partition-report

# Stage report, at the flow's corners and then the clock slew at typical
REPORT_STAGE ?= 3_place

partition-report:
	$(call run_timed,PARTITION,report_$(REPORT_STAGE),RUN_SCRIPT=$(ROOT)/flow/scripts/report_stage.tcl SDM_STAGE=$(REPORT_STAGE))
	case $(REPORT_STAGE) in [456]_*) \
	  $(call run_timed,PARTITION,report_$(REPORT_STAGE)_typical,RUN_SCRIPT=$(ROOT)/flow/scripts/report_stage.tcl \
	    SDM_STAGE=$(REPORT_STAGE) SDM_CORNER=typical) ;; \
	esac

# Clock tree, routing and the final layout
partition-cts: sram-views
	$(call flow_step,PARTITION,cts)
	$(MAKE) -f $(lastword $(MAKEFILE_LIST)) partition-report REPORT_STAGE=4_cts

partition-grt: partition-cts
	$(call flow_step,PARTITION,grt)

partition-route: partition-grt
	$(call flow_step,PARTITION,route)

partition-finish: partition-route
	$(call flow_step,PARTITION,finish)
	$(MAKE) -f $(lastword $(MAKEFILE_LIST)) partition-report REPORT_STAGE=6_final

# Scan chains of a stage traced against their list
partition-scan-trace:
	$(call run_timed,PARTITION,scan_trace_$(REPORT_STAGE),RUN_SCRIPT=$(ROOT)/flow/scripts/scan_trace.tcl SDM_STAGE=$(REPORT_STAGE))

# Hold ECO on the routed partition by Vt swaps, then its final report and GDS.
# An ECO that did not finish starts again from the routed database.
partition-hold-eco: keys
	test -f $(PARTITION_RESULTS)/6_eco.done || $(MAKE) -f $(lastword $(MAKEFILE_LIST)) partition-hold-eco-run

partition-hold-eco-run:
	if [ -f $(PARTITION_RESULTS)/6_1_fill_before_eco.odb ]; then \
	  cp $(PARTITION_RESULTS)/6_1_fill_before_eco.odb $(PARTITION_RESULTS)/6_1_fill.odb; fi
	$(call run_timed,PARTITION,6_hold_vt_eco,RUN_SCRIPT=$(ROOT)/flow/scripts/hold_vt_eco.tcl)
	$(PARTITION) do-6_report do-gds
	$(MAKE) -f $(lastword $(MAKEFILE_LIST)) partition-report REPORT_STAGE=6_final
	touch $(PARTITION_RESULTS)/6_eco.done

# Partition abstract for the top, stamped with the stage it was written from
# One corner a session, or the fast view gets the slow clock-to-output.
partition-views: keys $(VIEWS)/sdm_partition_$(PARTITION_VIEW_STAGE).stamp

$(VIEWS)/sdm_partition_$(PARTITION_VIEW_STAGE).stamp: $(PARTITION_RESULTS)/$(PARTITION_VIEW_STAGE).odb
	mkdir -p $(VIEWS)
	rm -f $(VIEWS)/sdm_partition_*.stamp
	for corner in slow fast typical; do \
	  $(call run_timed,PARTITION,views_$$corner,RUN_SCRIPT=$(ROOT)/flow/scripts/write_views.tcl \
	    SDM_STAGE=$(PARTITION_VIEW_STAGE) SDM_CORNER=$$corner SDM_VIEWS_OUT=$(VIEWS)) || exit 1; \
	done
	touch $@
	$(KEYS) record

# Top
top-synth: sram-views partition-views
	$(call flow_step,TOP,synth)

top-floorplan: top-synth
	$(call flow_step,TOP,floorplan)

top-place: top-floorplan
	$(call flow_step,TOP,place)
	$(MAKE) -f $(lastword $(MAKEFILE_LIST)) top-report

top-report:
	$(call run_timed,TOP,report_$(REPORT_STAGE),RUN_SCRIPT=$(ROOT)/flow/scripts/report_stage.tcl SDM_STAGE=$(REPORT_STAGE))

top-cts: sram-views partition-views
	$(call flow_step,TOP,cts)
	$(MAKE) -f $(lastword $(MAKEFILE_LIST)) top-report REPORT_STAGE=4_cts

top-grt: top-cts
	$(call flow_step,TOP,grt)

top-finish: top-grt
	$(call flow_step,TOP,finish)
	$(MAKE) -f $(lastword $(MAKEFILE_LIST)) top-report REPORT_STAGE=6_final

top-scan-trace:
	$(call run_timed,TOP,scan_trace_$(REPORT_STAGE),RUN_SCRIPT=$(ROOT)/flow/scripts/scan_trace.tcl SDM_STAGE=$(REPORT_STAGE))

# Port skew, setup, slew and hold ECO on the routed top by Vt swaps, then
# its final report and GDS. Each round times the swaps of the one before in
# a session of its own. The clock rounds come first, since they move the
# registers' clocks that the data rounds time against. On route C's
# database two setup rounds took setup at SS from -15.8 ps to -0.8 ps.
# Ahead of them, loads whose wire makes them miss the slew limit get a
# buffer, and so do endpoints under the hold margin on paths from a port or
# a partition's output, in the flow's mode or a test mode (hold_plan.tcl).
# That routes the design again, and the report extracts it anew.
top-hold-eco: keys
	test -f $(TOP_RESULTS)/6_eco.done || $(MAKE) -f $(lastword $(MAKEFILE_LIST)) top-hold-eco-run

top-hold-eco-run:
	if [ -f $(TOP_RESULTS)/6_1_fill_before_eco.odb ]; then \
	  cp $(TOP_RESULTS)/6_1_fill_before_eco.odb $(TOP_RESULTS)/6_1_fill.odb; fi
	for mode in flow shift capture; do \
	  $(call run_timed,TOP,6_hold_plan_$$mode,RUN_SCRIPT=$(ROOT)/flow/scripts/hold_plan.tcl SDM_PLAN_MODE=$$mode) || exit 1; \
	done
	$(call run_timed,TOP,6_slew_buffer_eco,RUN_SCRIPT=$(ROOT)/flow/scripts/slew_buffer_eco.tcl)
	$(TOP) do-6_report
	for round in 1 2 3; do \
	  $(call run_timed,TOP,6_clock_vt_eco_$$round,RUN_SCRIPT=$(ROOT)/flow/scripts/clock_vt_eco.tcl) || exit 1; \
	done
	for round in 1 2 3; do \
	  $(call run_timed,TOP,6_setup_vt_eco_$$round,RUN_SCRIPT=$(ROOT)/flow/scripts/setup_vt_eco.tcl) || exit 1; \
	done
	$(MAKE) -f $(lastword $(MAKEFILE_LIST)) top-slew-eco
	touch $(TOP_RESULTS)/6_eco.done

# Slew and hold rounds alone, for a database whose setup rounds have run.
# Nets driven straight from an input port are buffered first.
top-slew-eco:
	$(call run_timed,TOP,6_port_slew_eco,RUN_SCRIPT=$(ROOT)/flow/scripts/port_slew_eco.tcl)
	$(call run_timed,TOP,6_slew_vt_eco,RUN_SCRIPT=$(ROOT)/flow/scripts/slew_vt_eco.tcl)
	$(call run_timed,TOP,6_hold_vt_eco,RUN_SCRIPT=$(ROOT)/flow/scripts/hold_vt_eco.tcl)
	$(TOP) do-6_report do-gds
	$(MAKE) -f $(lastword $(MAKEFILE_LIST)) top-report REPORT_STAGE=6_final

place: partition-place partition-views top-place

# Restart a level from a stage whose scripts changed; earlier databases stay
partition-from-floorplan:
	$(PARTITION) clean_floorplan clean_place
	$(MAKE) -f $(lastword $(MAKEFILE_LIST)) partition-place

partition-from-place:
	$(PARTITION) clean_place
	$(MAKE) -f $(lastword $(MAKEFILE_LIST)) partition-place

partition-from-cts:
	$(PARTITION) clean_cts clean_route clean_finish
	$(MAKE) -f $(lastword $(MAKEFILE_LIST)) partition-cts

top-from-floorplan:
	$(TOP) clean_floorplan clean_place
	$(MAKE) -f $(lastword $(MAKEFILE_LIST)) top-place

top-from-cts:
	$(TOP) clean_cts clean_route clean_finish
	$(MAKE) -f $(lastword $(MAKEFILE_LIST)) top-cts

top-from-place:
	$(TOP) clean_place
	$(MAKE) -f $(lastword $(MAKEFILE_LIST)) top-place

clean-partition:
	rm -rf $(BUILD)/sdm_partition

clean-top:
	rm -rf $(BUILD)/sdm
