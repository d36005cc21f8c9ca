# RELEASE 1.2
# Release 1.1's function, synthesized as for ECO 1, laid out anew on release 1.0's floorplan with the
# clock tree of flow/lp
LP_DIR := build/lp
LP_CONFIG := signoff/nuc_lp.toml
LP_LAYOUT_DIR := $(LP_DIR)/flow
LP_LAYOUT := $(LP_DIR)/layout
LP_LAYOUT_CONFIG := flow/lp/config.mk
LP_STAGE_DEPS := flow/lp/config.mk flow/lp/gate_merge.tcl $(ECO_SYNTH_NETLIST)
LP_CTS_DEPS := $(LP_STAGE_DEPS) tools/lp.mk flow/lp/post_cts.tcl flow/lp/trunk.tcl flow/lp/spares.tcl

LP_MAKE = $(MAKE) --no-print-directory LAYOUT_DIR=$(LP_LAYOUT_DIR) FLOORPLAN_DIR=$(LAYOUT_DIR) \
	LAYOUT_CONFIG=$(abspath $(LP_LAYOUT_CONFIG)) SYNTH_NETLIST=$(ECO_SYNTH_NETLIST) LAYOUT_FINAL=$(LP_LAYOUT) \
	UNIT_AREA=$(ECO_SYNTH_DIR)/reports/unit_area.rst LAYOUT_FLOORPLAN_DEPS="$(LP_STAGE_DEPS)" \
	LAYOUT_PLACE_DEPS="$(LP_STAGE_DEPS)" LAYOUT_CTS_DEPS="$(LP_CTS_DEPS)" LAYOUT_ROUTE_DEPS="$(LP_CTS_DEPS)" \
	LAYOUT_CTS_ARGS="$(LP_CTS_ARGS)" LAYOUT_SETTINGS=$(LP_SETTINGS)

.PHONY: lp-place lp-cts lp-grt lp-layout

lp-place: $(LAYOUT_DIR)/floorplan.tcl $(ECO_SYNTH_NETLIST)
	$(LP_MAKE) place

lp-cts: $(LAYOUT_DIR)/floorplan.tcl $(ECO_SYNTH_NETLIST)
	$(LP_MAKE) cts

lp-grt: $(LAYOUT_DIR)/floorplan.tcl $(ECO_SYNTH_NETLIST)
	$(LP_MAKE) grt

lp-layout: $(LAYOUT_DIR)/floorplan.tcl $(ECO_SYNTH_NETLIST)
	$(LP_MAKE) finish

lp-picture: $(LAYOUT_DIR)/floorplan.tcl $(ECO_SYNTH_NETLIST)
	$(LP_MAKE) route-picture

# POWER ESTIMATE
# The clock tree's power before routing, with the activity of release 1.1's sign-off run applied by name.
# The routed layout's power is sign-off's.
LP_ACTIVITY ?= build/signoff/nuc_eco1/activity/activity.tcl
LP_ESTIMATE_DB ?= $(LP_LAYOUT_DIR)/4_cts.odb

.PHONY: lp-estimate

lp-estimate: lp-cts scripts/power_estimate.tcl scripts/power_breakdown.py
	test -f $(LP_ACTIVITY) || { echo "lp-estimate: no activity in $(LP_ACTIVITY); run the sign-off of nuc_eco1 first"; exit 1; }
	mkdir -p $(LP_DIR)/estimate
	POWER_DB=$(abspath $(LP_ESTIMATE_DB)) POWER_ACTIVITY=$(abspath $(LP_ACTIVITY)) POWER_STAGE=place \
		POWER_SDC=$(abspath $(LAYOUT_SDC)) POWER_TABLE=$(abspath $(LP_DIR)/estimate/instances.tsv) \
		POWER_DEF=$(abspath $(LP_DIR)/estimate/design.def) \
		$(LAYOUT_EXE) -threads 4 -exit scripts/power_estimate.tcl > $(LP_DIR)/estimate/power.log 2>&1 \
		|| { tail -n 20 $(LP_DIR)/estimate/power.log; exit 1; }
	python3 scripts/power_breakdown.py --def $(LP_DIR)/estimate/design.def --lef $(CELL_LEF) $(SRAM_LEFS) \
		--instances $(LP_DIR)/estimate/instances.tsv --activity $(LP_ACTIVITY) > $(LP_DIR)/estimate/breakdown.txt
	head -n 20 $(LP_DIR)/estimate/breakdown.txt

# CLOCK PICTURE
# The clock gates and clock buffers of release 1.2 in red, over the die and its SRAMs
.PHONY: lp-clock-picture

lp-clock-picture: $(LP_DIR)/clock_cells.png

$(LP_DIR)/clock_cells.png: $(LP_LAYOUT)/nuc.def scripts/eco_picture.py
	awk '/^COMPONENTS/,/^END COMPONENTS/' $< | awk '$$1 == "-" && ($$3 == "sg13g2_slgcp_1" || $$2 ~ /^clkbuf_/) {print $$2}' \
		> $(LP_DIR)/clock_cells.txt
	python3 scripts/eco_picture.py --def $< --added $(LP_DIR)/clock_cells.txt --png $@ --lef $(SRAM_LEFS)
