# LAYOUT
# Each stage starts from the database that the stage before saved in build/flow
LAYOUT_DIR := build/flow
LAYOUT_WORK := $(abspath $(LAYOUT_DIR)/work)
LAYOUT_RESULTS := $(LAYOUT_WORK)/results/ihp-sg13g2/nuc/base
LAYOUT_REPORTS := $(LAYOUT_WORK)/reports/ihp-sg13g2/nuc/base
LAYOUT_CORES := 8
LAYOUT_CONFIG := $(abspath flow/config.mk)
LAYOUT_SDC := constraints/nuc_func.sdc
UNIT_AREA ?= build/synth/reports/unit_area.rst
SYNTH_NETLIST ?= build/synth/nuc_synth.v
CELL_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
SRAM_LEFS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/, \
	RM_IHPSG13_1P_1024x64_c2_bm_bist.lef RM_IHPSG13_1P_1024x32_c2_bm_bist.lef)

include tools/layout.mk

LAYOUT_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(LAYOUT_CONFIG) \
	WORK_HOME=$(LAYOUT_WORK) NUM_CORES=$(LAYOUT_CORES) OPENROAD_EXE=$(LAYOUT_EXE)
STAGE_DEF = $(LAYOUT_MAKE) run RUN_SCRIPT=$(abspath flow/write_def.tcl)

.PHONY: floorplan place place-picture floorplan-check

floorplan: $(LAYOUT_DIR)/2_floorplan.def

place: $(LAYOUT_DIR)/nuc_placed.def $(LAYOUT_DIR)/3_place_timing.rpt $(LAYOUT_DIR)/3_place_check.rpt

place-picture: $(LAYOUT_DIR)/3_place.png

floorplan-check: $(LAYOUT_DIR)/3_place_check.rpt

# FLOORPLAN
$(LAYOUT_DIR)/floorplan.tcl $(LAYOUT_DIR)/floorplan.mk $(LAYOUT_DIR)/floorplan.json &: \
		flow/floorplan.py $(SYNTH_NETLIST) $(UNIT_AREA)
	mkdir -p $(LAYOUT_DIR)
	python3 flow/floorplan.py --areas $(UNIT_AREA) --netlist $(SYNTH_NETLIST) \
		--cell-lef $(CELL_LEF) --sram-lef $(SRAM_LEFS) --out $(LAYOUT_DIR)

$(LAYOUT_DIR)/2_floorplan.odb: $(LAYOUT_DIR)/floorplan.tcl $(LAYOUT_SDC) flow/config.mk flow/make_tracks.tcl \
		flow/fastroute.tcl flow/keep_registers.tcl flow/scan_swap.tcl flow/unit_regions.tcl flow/pdn.tcl
	rm -rf $(LAYOUT_WORK)
	mkdir -p $(LAYOUT_RESULTS)
	cp $(SYNTH_NETLIST) $(LAYOUT_RESULTS)/1_2_yosys.v
	cp $(LAYOUT_SDC) $(LAYOUT_RESULTS)/1_2_yosys.sdc
	$(LAYOUT_MAKE) do-1_synth do-floorplan > $(LAYOUT_DIR)/floorplan.log 2>&1 \
		|| { tail -n 30 $(LAYOUT_DIR)/floorplan.log; exit 1; }
	cp $(LAYOUT_RESULTS)/2_floorplan.sdc $(LAYOUT_DIR)/2_floorplan.sdc
	cp $(LAYOUT_RESULTS)/2_floorplan.odb $@

$(LAYOUT_DIR)/2_floorplan.def: $(LAYOUT_DIR)/2_floorplan.odb flow/write_def.tcl
	$(STAGE_DEF) STAGE_DB=2_floorplan.odb DEF_FILE=$(abspath $@) > /dev/null

# PLACE
$(LAYOUT_DIR)/3_place.odb: $(LAYOUT_DIR)/2_floorplan.odb flow/config.mk flow/scan_stitch.tcl flow/release_regions.tcl
	mkdir -p $(LAYOUT_RESULTS)
	rm -f $(LAYOUT_RESULTS)/3_*
	cp $(LAYOUT_DIR)/2_floorplan.odb $(LAYOUT_DIR)/2_floorplan.sdc $(LAYOUT_RESULTS)/
	$(LAYOUT_MAKE) do-place > $(LAYOUT_DIR)/place.log 2>&1 \
		|| { tail -n 30 $(LAYOUT_DIR)/place.log; exit 1; }
	cp $(LAYOUT_REPORTS)/3_scan_chains.rpt $(LAYOUT_DIR)/3_scan_chains.rpt
	cp $(LAYOUT_RESULTS)/3_place.sdc $(LAYOUT_DIR)/3_place.sdc
	cp $(LAYOUT_RESULTS)/3_place.odb $@

$(LAYOUT_DIR)/3_place.def: $(LAYOUT_DIR)/3_place.odb flow/write_def.tcl
	$(STAGE_DEF) STAGE_DB=3_place.odb DEF_FILE=$(abspath $@) > /dev/null

$(LAYOUT_DIR)/nuc_placed.def: $(LAYOUT_DIR)/3_place.def
	cp $< $@

$(LAYOUT_DIR)/3_place_timing.rpt: $(LAYOUT_DIR)/3_place.odb flow/report_place.tcl
	$(LAYOUT_MAKE) run RUN_SCRIPT=$(abspath flow/report_place.tcl) STAGE_DB=3_place.odb STAGE_SDC=3_place.sdc \
		REPORT_FILE=$(abspath $@) > $(LAYOUT_DIR)/3_place_timing.log 2>&1
	head -n 3 $@

$(LAYOUT_DIR)/3_place_check.rpt: $(LAYOUT_DIR)/3_place.def $(LAYOUT_DIR)/floorplan.json scripts/check_floorplan.py
	python3 scripts/check_floorplan.py --def $< --floorplan $(LAYOUT_DIR)/floorplan.json --config flow/config.mk \
		--lef $(CELL_LEF) $(SRAM_LEFS) --report $@ > /dev/null || { tail -n 20 $@; exit 1; }
	tail -n 1 $@

# The picture leaves out the power grid and its pins, which would hide the cells
$(LAYOUT_DIR)/3_place.png: $(LAYOUT_DIR)/3_place.def flow/picture.tcl
	awk '/^SPECIALNETS/,/^END SPECIALNETS/ {next} /^    - (VDD|VSS) \+ NET/ {skip = 1} \
		skip {if ($$0 ~ /;[ \t]*$$/) skip = 0; next} {print}' $< > $(LAYOUT_DIR)/picture.def
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(LAYOUT_DIR)/picture.def PICTURE_FILE=$@ \
		openroad -no_init -exit flow/picture.tcl > $(LAYOUT_DIR)/picture.log 2>&1
