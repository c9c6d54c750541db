# Oudtshoorn-SDM settings common to both levels

export SDM_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export SDM_FLOW := $(SDM_ROOT)/flow
export SDM_VIEWS := $(SDM_ROOT)/build/flow/views

export PLATFORM = asap7

# Sources
# SDM_RTL may name a frozen copy of rtl/, so that edits elsewhere don't
# restart a run from synthesis.
export SDM_RTL ?= $(SDM_ROOT)/rtl
export VERILOG_FILES = $(sort $(wildcard $(SDM_RTL)/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDM_MODE = flow

# Libraries
# LVT first gives LVT flops and clock buffers; SLVT is for the critical paths.
export ASAP7_USE_VT = LVT RVT SLVT
# Synthesis maps at the slow corner, where the platform's default is the fast one.
export CORNER = WC
export CORNERS = slow fast
export SRAM_LIB = $(SDM_VIEWS)/fakeregfile_128x64.lib
export SRAM_LEF = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(SRAM_LIB)
export ADDITIONAL_LEFS = $(SRAM_LEF)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIB)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(SRAM_LIB)
export GDS_ALLOW_EMPTY = fake.*

# Synthesis
export SYNTH_SCRIPT = $(SDM_FLOW)/scripts/synth.tcl
export ABC_CLOCK_PERIOD_IN_PS = 1000
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Floorplan
export SDM_FLOORPLAN = $(SDM_FLOW)/scripts/floorplan.py
export PRE_FLOORPLAN_TCL = $(SDM_FLOW)/scripts/floorplan_size.tcl
export FOOTPRINT_TCL = $(SDM_FLOW)/scripts/floorplan_place.tcl
export POST_FLOORPLAN_TCL = $(SDM_FLOW)/scripts/scan_swap.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# Placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(SDM_FLOW)/scripts/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(SDM_FLOW)/scripts/place_repair.tcl

# Wire estimates, clock wires on M5
export LAYER_PARASITICS_FILE = $(SDM_FLOW)/scripts/rc.tcl

# Clock tree
# Timing is repaired in POST_CTS_TCL, once the SDC has been read again with
# the built tree. The flow unsets SDC_FILE by then, so it goes as SDM_SDC.
export SDM_SDC = $(SDC_FILE)
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = $(SDM_FLOW)/scripts/cts_pre.tcl
export POST_CTS_TCL = $(SDM_FLOW)/scripts/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# Timing repair
# Hold is repaired with a 10 ps margin, because the flow sees both corners in
# one session and sign-off times them one at a time.
export HOLD_SLACK_MARGIN = 10

# Routed ECO margins
# The hold rounds on the routed databases work to the same 10 ps. Flat timing
# read hold inside a partition 2.4 ps worse than the partition alone, and the
# flow read it up to 0.5 ps kinder than sign-off at SS.
export SDM_ECO_HOLD_MARGIN = 10
