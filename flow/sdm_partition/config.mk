# Oudtshoorn-SDM partition

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export DESIGN_NAME = sdm_partition
export DESIGN_NICKNAME = sdm_partition
export SDC_FILE = $(SDM_FLOW)/constraints/sdm_partition.sdc

# Floorplan
export SDM_LEVEL = partition
export SDM_UTILIZATION = 54
export PDN_TCL = $(SDM_FLOW)/scripts/pdn_partition.tcl

# Hold repair after the tree may use the platform's hold buffers, as at the
# top. One HB4xp67 stands in for about two BUFx2 in 1.4 times the area of
# one, which keeps the routed partition within the plan's 54%
# (runs/partition-scan-hold.rst).
export SDM_HOLD_CELLS = HB*xp67_ASAP7_75t_*

# Routing
export MAX_ROUTING_LAYER = M6
