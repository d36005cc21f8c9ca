NUC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
NUC_BUILD ?= $(NUC_ROOT)/build
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist

# DESIGN
export DESIGN_NAME = nuc
export DESIGN_NICKNAME = nuc
export PLATFORM = ihp-sg13g2
export SYNTH_NETLIST_FILES = $(NUC_BUILD)/synth/nuc_synth.v
export SDC_FILE = $(NUC_ROOT)/constraints/nuc_func.sdc

# LIBRARIES
# Repair sees the slow and the fast corner at once, SRAM views included
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_GDS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds)

# FLOORPLAN
# Die, core, SRAM places, pins and unit regions come from the floorplan script
include $(NUC_BUILD)/flow/floorplan.mk
export MACRO_PLACEMENT_TCL = $(NUC_BUILD)/flow/floorplan.tcl
export MACRO_PLACE_HALO = 2 2  # the macro placer finds every SRAM fixed; its halo matches the rows' cut
export MAKE_TRACKS = $(NUC_ROOT)/flow/make_tracks.tcl
export FASTROUTE_TCL = $(NUC_ROOT)/flow/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_FLOORPLAN_TCL = $(NUC_ROOT)/flow/keep_registers.tcl
export POST_FLOORPLAN_TCL = $(NUC_ROOT)/flow/scan_swap.tcl
export PDN_TCL = $(NUC_ROOT)/flow/pdn.tcl

# PLACE
export PLACE_DENSITY = 0.55  # a little above the stage columns' logic density
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# The placer's own buffers would belong to no unit region; repair waits until the regions are gone
export GPL_KEEP_OVERFLOW = 0
export POST_GLOBAL_PLACE_TCL = $(NUC_ROOT)/flow/scan_stitch.tcl
export PRE_RESIZE_TCL = $(NUC_ROOT)/flow/release_regions.tcl

# Settings from the clock tree on, apart so that changing them keeps the placement
include $(NUC_ROOT)/flow/config_route.mk
