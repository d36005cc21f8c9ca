# DERIVATIVE NUC_640 LAYOUT
# The derivative's netlist on a floorplan of its own, with release 1.2's flow and clock tree plan and
# the SRAM clocks of flow/640
D640_CONFIG ?= signoff/nuc_640.toml
D640_LAYOUT_DIR := $(D640_DIR)/flow
D640_LAYOUT := $(D640_DIR)/layout
D640_LAYOUT_CONFIG := flow/640/config.mk
D640_WIDE_SRAM := RM_IHPSG13_1P_512x64_c2_bm_bist
D640_NARROW_SRAM := RM_IHPSG13_1P_512x32_c2_bm_bist
D640_SRAM_LEFS := $(KIT)/sg13g2_sram/lef/$(D640_WIDE_SRAM).lef $(KIT)/sg13g2_sram/lef/$(D640_NARROW_SRAM).lef
D640_STAGE_DEPS := flow/640/config.mk flow/640/pdn.tcl flow/lp/config.mk flow/lp/gate_merge.tcl \
	$(D640_SYNTH_NETLIST)
D640_CTS_DEPS := $(D640_STAGE_DEPS) tools/lp.mk tools/d640.mk flow/640/post_cts.tcl flow/133/sram_clock_attach.tcl \
	flow/lp/trunk.tcl flow/lp/spares.tcl

include flow/640/outline.mk

D640_MAKE = $(MAKE) --no-print-directory LAYOUT_DIR=$(D640_LAYOUT_DIR) FLOORPLAN_DIR=$(D640_LAYOUT_DIR) \
	LAYOUT_CONFIG=$(abspath $(D640_LAYOUT_CONFIG)) SYNTH_NETLIST=$(D640_SYNTH_NETLIST) LAYOUT_FINAL=$(D640_LAYOUT) \
	UNIT_AREA=$(D640_UNIT_AREA) SRAM_LEFS="$(D640_SRAM_LEFS)" LAYOUT_FLOORPLAN_DEPS="$(D640_STAGE_DEPS)" \
	LAYOUT_PLACE_DEPS="$(D640_STAGE_DEPS)" LAYOUT_CTS_DEPS="$(D640_CTS_DEPS)" LAYOUT_ROUTE_DEPS="$(D640_CTS_DEPS)" \
	LAYOUT_CTS_ARGS="$(D640_CTS_ARGS)" LAYOUT_SETTINGS=$(D640_SETTINGS)

.PHONY: d640-floorplan d640-place d640-cts d640-grt d640-grt-timing d640-route d640-layout d640-place-picture \
	d640-picture d640-early-place

# FLOORPLAN
# The stage columns share the logic at one density, and the end columns are as wide as that density
# and their pin rows need (the specification, Floorplan and RTL freeze)
$(D640_LAYOUT_DIR)/floorplan.tcl $(D640_LAYOUT_DIR)/floorplan.mk $(D640_LAYOUT_DIR)/floorplan.json &: \
		flow/floorplan.py flow/nuc.pin_order flow/640/outline.mk $(D640_SYNTH_NETLIST) $(D640_UNIT_AREA)
	mkdir -p $(D640_LAYOUT_DIR)
	python3 flow/floorplan.py --areas $(D640_UNIT_AREA) --netlist $(D640_SYNTH_NETLIST) \
		--cell-lef $(CELL_LEF) --sram-lef $(D640_SRAM_LEFS) --wide-sram $(D640_WIDE_SRAM) \
		--narrow-sram $(D640_NARROW_SRAM) --core $(D640_CORE) --end-columns pins --out $(D640_LAYOUT_DIR) \
		> $(D640_LAYOUT_DIR)/floorplan.txt || { cat $(D640_LAYOUT_DIR)/floorplan.txt; exit 1; }
	cat $(D640_LAYOUT_DIR)/floorplan.txt

d640-floorplan: $(D640_LAYOUT_DIR)/floorplan.tcl
	$(D640_MAKE) floorplan

# STAGES
d640-place: $(D640_LAYOUT_DIR)/floorplan.tcl
	$(D640_MAKE) place

d640-cts: $(D640_LAYOUT_DIR)/floorplan.tcl
	$(D640_MAKE) cts

d640-grt: $(D640_LAYOUT_DIR)/floorplan.tcl
	$(D640_MAKE) grt

d640-route: $(D640_LAYOUT_DIR)/floorplan.tcl
	$(D640_MAKE) route

# Slack at every mode and corner on the global routes, with wires estimated from the placement, as the
# tree's report does
d640-grt-timing: d640-grt flow/report_timing.tcl flow/modes.tcl
	$(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(D640_LAYOUT_CONFIG)) \
		WORK_HOME=$(abspath $(D640_LAYOUT_DIR)/work) NUM_CORES=$(LAYOUT_CORES) OPENROAD_EXE=$(LAYOUT_EXE) \
		LAYOUT_SETTINGS_TCL=$(D640_SETTINGS) LAYOUT_CTS_ARGS="$(D640_CTS_ARGS)" run \
		RUN_SCRIPT=$(abspath flow/report_timing.tcl) STAGE_DB=5_1_grt.odb STAGE_SDC=5_1_grt.sdc \
		REPORT_FILE=$(abspath $(D640_LAYOUT_DIR)/5_1_grt_timing.rpt) > $(D640_LAYOUT_DIR)/5_1_grt_timing.log 2>&1
	head -n 11 $(D640_LAYOUT_DIR)/5_1_grt_timing.rpt

d640-layout: $(D640_LAYOUT_DIR)/floorplan.tcl
	$(D640_MAKE) finish

# PICTURES
# Without the power grid and its pins, which would hide the cells
define d640_picture
	awk '/^SPECIALNETS/,/^END SPECIALNETS/ {next} /^    - (VDD|VSS) \+ NET/ {skip = 1} \
		skip {if ($$0 ~ /;[ \t]*$$/) skip = 0; next} {print}' $(1) > $(basename $(2))_picture.def
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(basename $(2))_picture.def PICTURE_FILE=$(2) \
		PICTURE_LEFS="$(D640_SRAM_LEFS)" openroad -no_init -exit flow/640/picture.tcl > $(basename $(2))_picture.log 2>&1
endef

d640-place-picture: d640-place flow/640/picture.tcl
	$(call d640_picture,$(D640_LAYOUT_DIR)/nuc_placed.def,$(D640_LAYOUT_DIR)/3_place.png)

d640-picture: d640-layout flow/640/picture.tcl
	$(call d640_picture,$(D640_LAYOUT)/nuc.def,$(D640_LAYOUT_DIR)/nuc_routed.png)

# EARLY SIGN-OFF
# The placed design carries the scan ports and chains that the shift mode names
d640-early-place: d640-place
	signoff run $(D640_CONFIG) --early $(D640_LAYOUT_DIR)/nuc_placed.def --out $(D640_DIR)/signoff-early-place -j 4
