# Oudtshoorn-SDM partition

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export DESIGN_NAME = sdm_partition
export DESIGN_NICKNAME = sdm_partition
export SDC_FILE = $(SDM_FLOW)/constraints/sdm_partition.sdc

# Floorplan
export SDM_LEVEL = partition
export SDM_UTILIZATION = 54
export PDN_TCL = $(SDM_FLOW)/scripts/pdn_partition.tcl

# Routing
export MAX_ROUTING_LAYER = M6
