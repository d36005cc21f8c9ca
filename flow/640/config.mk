# The derivative's build folder holds its netlist and floorplan under the names that the shared
# settings read
NUC_BUILD := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../../build/640)

# RELEASE 1.2'S FLOW
include $(dir $(lastword $(MAKEFILE_LIST)))../lp/config.mk

# LIBRARIES
SRAM_MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist

# CONSTRAINTS
export SDC_FILE = $(NUC_ROOT)/constraints/nuc_func.sdc
export FUNC_SDC_FILE = $(NUC_ROOT)/constraints/nuc_func.sdc
export SHIFT_SDC_FILE = $(NUC_ROOT)/constraints/nuc_shift.sdc

# FLOORPLAN
export PDN_TCL = $(NUC_ROOT)/flow/640/pdn.tcl

# PLACE
# The smaller SRAMs leave more of the core to logic, so the stage regions fill to about 56%
export PLACE_DENSITY = 0.62

# CLOCK TREE
export POST_CTS_TCL = $(NUC_ROOT)/flow/640/post_cts.tcl

# SRAM CLOCKS
# Each SRAM clock aims at this lead over the registers' mean arrival at the slow corner, through a chain
# with a buffer every SRAM_CHAIN_SPAN um at most
export SRAM_CLOCK_LEAD ?= 1.0
export SRAM_CHAIN_SPAN ?= 1000
