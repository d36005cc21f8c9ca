# RELEASE 1.2'S FLOW
include $(dir $(lastword $(MAKEFILE_LIST)))../lp/config.mk

# CONSTRAINTS
export SDC_FILE = $(NUC_ROOT)/constraints/nuc_133_func.sdc
export FUNC_SDC_FILE = $(NUC_ROOT)/constraints/nuc_133_func.sdc
export SHIFT_SDC_FILE = $(NUC_ROOT)/constraints/nuc_133_shift.sdc

# CLOCK TREE
# The first levels below the root are moved to split their long wires (flow/133/trunk.tcl)
export CLOCK_TRUNK_LEVELS ?= 3
export POST_CTS_TCL = $(NUC_ROOT)/flow/133/post_cts.tcl

# SRAM CLOCKS
# Each SRAM clock aims at this lead over the registers' mean arrival at the slow corner, through a chain
# with a buffer every SRAM_CHAIN_SPAN um at most. The registers that read an SRAM get a later clock where
# the chain falls short of SRAM_READ_LEAD.
export SRAM_CLOCK_LEAD ?= 1.0
export SRAM_CHAIN_SPAN ?= 1000
export SRAM_READ_LEAD ?= 1.15
