# Oudtshoorn-SDM top

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export DESIGN_NAME = sdm
export DESIGN_NICKNAME = sdm
export SDC_FILE = $(SDM_FLOW)/constraints/sdm.sdc

# Partition views
export SDM_PARTITION = $(SDM_VIEWS)/sdm_partition
export SYNTH_BLACKBOXES = sdm_partition
export ADDITIONAL_LEFS += $(SDM_PARTITION).lef
export SLOW_LIB_FILES += $(SDM_PARTITION)_slow.lib
export FAST_LIB_FILES += $(SDM_PARTITION)_fast.lib
export TYPICAL_LIB_FILES += $(SDM_PARTITION)_typical.lib

# Floorplan
export SDM_LEVEL = top
export PDN_TCL = $(SDM_FLOW)/scripts/pdn_top.tcl

# Placement: the spine's standard cells fill 30% of its free area. At the
# partition's target density of 0.62 the global placer packed them into
# clusters and left stretches of the spine empty, and the west edge's
# cluster reached 22.4 signal pins per um2 over 8 um at global route,
# where the router left its last violations (runs/place-density.rst). At
# 0.40 the densest 8 um window at global route read 15.0.
export PLACE_DENSITY = 0.40

# Routing
export MAX_ROUTING_LAYER = M7

# Clock tree: register trees from the tree builder, trunks built and
# balanced by script
export PRE_CTS_TCL = $(SDM_FLOW)/scripts/cts_top_pre.tcl
export SDM_CLOCK_BALANCE = $(SDM_FLOW)/scripts/cts_balance.tcl
export SDM_PORT_BALANCE = $(SDM_FLOW)/scripts/cts_ports.tcl
# Hold repair at the ports needs more buffers than the flow's default
# share: each input carries the tree's 5% derates on both edges. With plain
# buffers alone, 14,300 of them overflowed global routing at the west end of
# the spine, so the platform's hold buffers are freed for this repair.
export SDM_MAX_BUFFER_PERCENT = 60
export SDM_HOLD_CELLS = HB*xp67_ASAP7_75t_*

# Global route: a smaller layer adjustment than the platform's
export PRE_GLOBAL_ROUTE_TCL = $(SDM_FLOW)/scripts/grt_pre.tcl

# Global route: the flow's own repair ran 50 minutes on plain buffers
# without converging, and its incremental step fails on any overflow
# (runs/rebuild.rst), so it is skipped. A bounded repair of slew, setup and
# hold runs after the route instead.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(SDM_FLOW)/scripts/grt_post.tcl
# Cells within this distance of the input edge are padded at the
# legalization after the global route's slew repair (grt_post.tcl)
export SDM_PORT_BAND_UM = 16

# Detailed route: the rebuild's router held five violations in one spot
# from pass 39 to pass 53, at 25 to over 40 minutes a pass. The route stops
# after pass 40 and leaves what is left to be listed (runs/port-skew.rst).
export DETAILED_ROUTE_END_ITERATION = 40

# The flow's metrics reports at global route did not end within 15 minutes
# (report_checks from inputs whose clocks pass the test-mode muxes), so they
# are skipped; the stage reports come from report_stage.tcl.
export SKIP_REPORT_METRICS = 1

# Final report: resistance for the M8 and M9 mesh
export PRE_FINAL_REPORT_TCL = $(SDM_FLOW)/scripts/final_rc.tcl

# GDS: the routed partition's layout goes into the merge
export ADDITIONAL_GDS = $(SDM_ROOT)/build/flow/sdm_partition/results/asap7/sdm_partition/base/6_final.gds

# Routed slew ECO: its rounds work to 290 ps against the 320 ps limit, and
# the hold round swaps no cell whose output would then pass it. The flow's
# routed parasitics equal sign-off's, so the 30 ps are kept for a rebuild's
# spread and for slews that the Vt rounds time on stale timing.
export SDM_ECO_SLEW_TARGET = 290
