# RELEASE 1.3
# Release 1.1's function, synthesized at the 133 MHz grade's period and laid out on release 1.0's
# floorplan with release 1.2's clock tree plan and the SRAM clocks of flow/133
R133_DIR := build/133
R133_CONFIG := signoff/nuc_133.toml
R133_LAYOUT_DIR := $(R133_DIR)/flow
R133_LAYOUT := $(R133_DIR)/layout
R133_LAYOUT_CONFIG := flow/133/config.mk
R133_FUNC_SDC := constraints/nuc_133_func.sdc
R133_SHIFT_SDC := constraints/nuc_133_shift.sdc
R133_STAGE_DEPS := flow/133/config.mk flow/lp/config.mk flow/lp/gate_merge.tcl $(R133_SYNTH_NETLIST) \
	$(R133_FUNC_SDC) $(R133_SHIFT_SDC)
R133_CTS_DEPS := $(R133_STAGE_DEPS) tools/lp.mk tools/r133.mk flow/133/post_cts.tcl flow/133/sram_clock_attach.tcl \
	flow/133/trunk.tcl flow/133/read_delay.tcl flow/lp/spares.tcl

R133_MAKE = $(MAKE) --no-print-directory LAYOUT_DIR=$(R133_LAYOUT_DIR) FLOORPLAN_DIR=$(LAYOUT_DIR) \
	LAYOUT_CONFIG=$(abspath $(R133_LAYOUT_CONFIG)) SYNTH_NETLIST=$(R133_SYNTH_NETLIST) LAYOUT_FINAL=$(R133_LAYOUT) \
	LAYOUT_SDC=$(R133_FUNC_SDC) SHIFT_SDC=$(R133_SHIFT_SDC) \
	UNIT_AREA=$(R133_SYNTH_DIR)/reports/unit_area.rst LAYOUT_FLOORPLAN_DEPS="$(R133_STAGE_DEPS)" \
	LAYOUT_PLACE_DEPS="$(R133_STAGE_DEPS)" LAYOUT_CTS_DEPS="$(R133_CTS_DEPS)" LAYOUT_ROUTE_DEPS="$(R133_CTS_DEPS)" \
	LAYOUT_CTS_ARGS="$(R133_CTS_ARGS)" LAYOUT_SETTINGS=$(R133_SETTINGS)

.PHONY: r133-place r133-cts r133-grt r133-layout r133-picture

r133-place: $(LAYOUT_DIR)/floorplan.tcl $(R133_SYNTH_NETLIST)
	$(R133_MAKE) place

r133-cts: $(LAYOUT_DIR)/floorplan.tcl $(R133_SYNTH_NETLIST)
	$(R133_MAKE) cts

r133-grt: $(LAYOUT_DIR)/floorplan.tcl $(R133_SYNTH_NETLIST)
	$(R133_MAKE) grt

r133-layout: $(LAYOUT_DIR)/floorplan.tcl $(R133_SYNTH_NETLIST)
	$(R133_MAKE) finish

r133-picture: $(LAYOUT_DIR)/floorplan.tcl $(R133_SYNTH_NETLIST)
	$(R133_MAKE) route-picture
