# LAYOUT
# Each stage starts from the database that the stage before saved in build/flow
LAYOUT_DIR := build/flow
FLOORPLAN_DIR ?= $(LAYOUT_DIR)
LAYOUT_WORK := $(abspath $(LAYOUT_DIR)/work)
LAYOUT_RESULTS := $(LAYOUT_WORK)/results/ihp-sg13g2/nuc/base
LAYOUT_REPORTS := $(LAYOUT_WORK)/reports/ihp-sg13g2/nuc/base
LAYOUT_CORES := 8
LAYOUT_CONFIG := $(abspath flow/config.mk)
LAYOUT_SDC := constraints/nuc_func.sdc
SHIFT_SDC := constraints/nuc_shift.sdc
LAYOUT_FINAL := build/layout
UNIT_AREA ?= build/synth/reports/unit_area.rst
SYNTH_NETLIST ?= build/synth/nuc_synth.v
CELL_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
SRAM_LEFS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/, \
	RM_IHPSG13_1P_1024x64_c2_bm_bist.lef RM_IHPSG13_1P_1024x32_c2_bm_bist.lef)

include tools/layout.mk

# The flow's stages on one command line must run in order, also under make -j
LAYOUT_MAKE = $(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(LAYOUT_CONFIG) \
	WORK_HOME=$(LAYOUT_WORK) NUM_CORES=$(LAYOUT_CORES) OPENROAD_EXE=$(LAYOUT_EXE) \
	LAYOUT_SETTINGS_TCL=$(LAYOUT_SETTINGS) LAYOUT_CTS_ARGS="$(LAYOUT_CTS_ARGS)"
STAGE_DEF = $(LAYOUT_MAKE) run RUN_SCRIPT=$(abspath flow/write_def.tcl)

.PHONY: floorplan place place-picture floorplan-check cts grt route finish route-picture route-slack

floorplan: $(LAYOUT_DIR)/2_floorplan.def

place: $(LAYOUT_DIR)/nuc_placed.def $(LAYOUT_DIR)/3_place_timing.rpt $(LAYOUT_DIR)/3_place_check.rpt

place-picture: $(LAYOUT_DIR)/3_place.png

floorplan-check: $(LAYOUT_DIR)/3_place_check.rpt

cts: $(LAYOUT_DIR)/4_cts.def $(LAYOUT_DIR)/4_cts_timing.rpt

grt: $(LAYOUT_DIR)/5_1_grt.odb

route: $(LAYOUT_DIR)/5_route.def $(LAYOUT_DIR)/5_route_timing.rpt

finish: $(LAYOUT_FINAL)/nuc.def $(LAYOUT_FINAL)/nuc.gds

route-picture: $(LAYOUT_DIR)/nuc_routed.png

route-slack: $(LAYOUT_FINAL)/nuc.def $(LAYOUT_FINAL)/nuc.gds
	signoff run $(SIGNOFF_CONFIG) --only slack,electrical --out build/signoff-slack

# FLOORPLAN
$(LAYOUT_DIR)/floorplan.tcl $(LAYOUT_DIR)/floorplan.mk $(LAYOUT_DIR)/floorplan.json &: \
		flow/floorplan.py flow/nuc.pin_order $(SYNTH_NETLIST) $(UNIT_AREA)
	mkdir -p $(LAYOUT_DIR)
	python3 flow/floorplan.py --areas $(UNIT_AREA) --netlist $(SYNTH_NETLIST) \
		--cell-lef $(CELL_LEF) --sram-lef $(SRAM_LEFS) --out $(LAYOUT_DIR)

$(LAYOUT_DIR)/2_floorplan.odb: $(FLOORPLAN_DIR)/floorplan.tcl $(LAYOUT_SDC) flow/config.mk flow/make_tracks.tcl \
		flow/fastroute.tcl flow/keep_registers.tcl flow/scan_swap.tcl flow/unit_regions.tcl flow/pdn.tcl \
		$(LAYOUT_FLOORPLAN_DEPS)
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
$(LAYOUT_DIR)/3_place.odb: $(LAYOUT_DIR)/2_floorplan.odb flow/config.mk flow/scan_stitch.tcl flow/release_regions.tcl \
		$(LAYOUT_PLACE_DEPS)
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

$(LAYOUT_DIR)/3_place_check.rpt: $(LAYOUT_DIR)/3_place.def $(FLOORPLAN_DIR)/floorplan.json scripts/check_floorplan.py
	python3 scripts/check_floorplan.py --def $< --floorplan $(FLOORPLAN_DIR)/floorplan.json --config flow/config.mk \
		--lef $(CELL_LEF) $(SRAM_LEFS) --report $@ > /dev/null || { tail -n 20 $@; exit 1; }
	tail -n 1 $@

# The picture leaves out the power grid and its pins, which would hide the cells
$(LAYOUT_DIR)/3_place.png: $(LAYOUT_DIR)/3_place.def flow/picture.tcl
	awk '/^SPECIALNETS/,/^END SPECIALNETS/ {next} /^    - (VDD|VSS) \+ NET/ {skip = 1} \
		skip {if ($$0 ~ /;[ \t]*$$/) skip = 0; next} {print}' $< > $(LAYOUT_DIR)/picture.def
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(LAYOUT_DIR)/picture.def PICTURE_FILE=$@ \
		openroad -no_init -exit flow/picture.tcl > $(LAYOUT_DIR)/picture.log 2>&1

# CLOCK TREE
$(LAYOUT_DIR)/4_cts.odb: $(LAYOUT_DIR)/3_place.odb $(LAYOUT_SDC) $(SHIFT_SDC) flow/config_route.mk flow/modes.tcl \
		flow/sram_clock_detach.tcl flow/sram_clock_attach.tcl flow/post_cts.tcl tools/layout.mk tools/layout_settings.tcl \
		$(LAYOUT_CTS_DEPS)
	mkdir -p $(LAYOUT_RESULTS)
	rm -f $(LAYOUT_RESULTS)/4_* $(LAYOUT_RESULTS)/5_* $(LAYOUT_RESULTS)/6_*
	cp $(LAYOUT_DIR)/3_place.odb $(LAYOUT_DIR)/3_place.sdc $(LAYOUT_RESULTS)/
	$(LAYOUT_MAKE) do-cts > $(LAYOUT_DIR)/cts.log 2>&1 || { tail -n 30 $(LAYOUT_DIR)/cts.log; exit 1; }
	cp $(LAYOUT_RESULTS)/4_cts.sdc $(LAYOUT_DIR)/4_cts.sdc
	cp $(LAYOUT_RESULTS)/4_cts.odb $@

$(LAYOUT_DIR)/4_cts.def: $(LAYOUT_DIR)/4_cts.odb flow/write_def.tcl
	$(STAGE_DEF) STAGE_DB=4_cts.odb DEF_FILE=$(abspath $@) > /dev/null

$(LAYOUT_DIR)/4_cts_timing.rpt: $(LAYOUT_DIR)/4_cts.odb flow/report_timing.tcl flow/modes.tcl
	$(LAYOUT_MAKE) run RUN_SCRIPT=$(abspath flow/report_timing.tcl) STAGE_DB=4_cts.odb STAGE_SDC=4_cts.sdc \
		REPORT_FILE=$(abspath $@) > $(LAYOUT_DIR)/4_cts_timing.log 2>&1
	head -n 6 $@

# GLOBAL ROUTE
$(LAYOUT_DIR)/5_1_grt.odb: $(LAYOUT_DIR)/4_cts.odb $(LAYOUT_SDC) $(SHIFT_SDC) flow/config_route.mk flow/modes.tcl \
		flow/pre_global_route.tcl $(LAYOUT_ROUTE_DEPS)
	mkdir -p $(LAYOUT_RESULTS)
	rm -f $(LAYOUT_RESULTS)/5_* $(LAYOUT_RESULTS)/6_* $(LAYOUT_RESULTS)/route.guide
	cp $(LAYOUT_DIR)/4_cts.odb $(LAYOUT_DIR)/4_cts.sdc $(LAYOUT_RESULTS)/
	$(LAYOUT_MAKE) do-5_1_grt > $(LAYOUT_DIR)/grt.log 2>&1 || { tail -n 30 $(LAYOUT_DIR)/grt.log; exit 1; }
	cp $(LAYOUT_RESULTS)/5_1_grt.sdc $(LAYOUT_DIR)/5_1_grt.sdc
	cp $(LAYOUT_RESULTS)/route.guide $(LAYOUT_DIR)/route.guide
	cp $(LAYOUT_RESULTS)/5_1_grt.odb $@

# DETAILED ROUTE
# Fill cells go in after routing, within the same stage
$(LAYOUT_DIR)/5_route.odb: $(LAYOUT_DIR)/5_1_grt.odb flow/config_route.mk $(LAYOUT_ROUTE_DEPS)
	mkdir -p $(LAYOUT_RESULTS)
	rm -f $(LAYOUT_RESULTS)/5_2_* $(LAYOUT_RESULTS)/5_3_* $(LAYOUT_RESULTS)/5_route.* $(LAYOUT_RESULTS)/6_*
	cp $(LAYOUT_DIR)/5_1_grt.odb $(LAYOUT_DIR)/5_1_grt.sdc $(LAYOUT_DIR)/route.guide $(LAYOUT_RESULTS)/
	$(LAYOUT_MAKE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc > $(LAYOUT_DIR)/route.log 2>&1 \
		|| { tail -n 30 $(LAYOUT_DIR)/route.log; exit 1; }
	cp $(LAYOUT_RESULTS)/5_route.sdc $(LAYOUT_DIR)/5_route.sdc
	cp $(LAYOUT_RESULTS)/5_route.odb $@

$(LAYOUT_DIR)/5_route.def: $(LAYOUT_DIR)/5_route.odb flow/write_def.tcl
	$(STAGE_DEF) STAGE_DB=5_route.odb DEF_FILE=$(abspath $@) > /dev/null

$(LAYOUT_DIR)/5_route_timing.rpt: $(LAYOUT_DIR)/5_route.odb flow/report_timing.tcl flow/modes.tcl
	$(LAYOUT_MAKE) run RUN_SCRIPT=$(abspath flow/report_timing.tcl) STAGE_DB=5_route.odb STAGE_SDC=5_route.sdc \
		REPORT_FILE=$(abspath $@) > $(LAYOUT_DIR)/5_route_timing.log 2>&1
	head -n 6 $@

# FINISH
# The final report writes the DEF before extraction, so the router's patches stay in it. KLayout merges
# the cells' and SRAMs' layouts into the GDS.
$(LAYOUT_DIR)/6_final.odb: $(LAYOUT_DIR)/5_route.odb flow/config_route.mk $(LAYOUT_ROUTE_DEPS)
	mkdir -p $(LAYOUT_RESULTS)
	rm -f $(LAYOUT_RESULTS)/6_*
	cp $(LAYOUT_DIR)/5_route.odb $(LAYOUT_DIR)/5_route.sdc $(LAYOUT_RESULTS)/
	$(LAYOUT_MAKE) do-finish do-gds > $(LAYOUT_DIR)/finish.log 2>&1 || { tail -n 30 $(LAYOUT_DIR)/finish.log; exit 1; }
	cp $(LAYOUT_RESULTS)/6_final.def $(LAYOUT_RESULTS)/6_final.gds $(LAYOUT_RESULTS)/6_final.v $(LAYOUT_DIR)/
	cp $(LAYOUT_RESULTS)/6_final.odb $@

$(LAYOUT_FINAL)/nuc.def $(LAYOUT_FINAL)/nuc.gds &: $(LAYOUT_DIR)/6_final.odb
	mkdir -p $(LAYOUT_FINAL)
	cp $(LAYOUT_DIR)/6_final.def $(LAYOUT_FINAL)/nuc.def
	cp $(LAYOUT_DIR)/6_final.gds $(LAYOUT_FINAL)/nuc.gds

$(LAYOUT_DIR)/nuc_routed.png: $(LAYOUT_FINAL)/nuc.def flow/picture.tcl
	awk '/^SPECIALNETS/,/^END SPECIALNETS/ {next} /^    - (VDD|VSS) \+ NET/ {skip = 1} \
		skip {if ($$0 ~ /;[ \t]*$$/) skip = 0; next} {print}' $< > $(LAYOUT_DIR)/picture_routed.def
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(LAYOUT_DIR)/picture_routed.def PICTURE_FILE=$@ \
		openroad -no_init -exit flow/picture.tcl > $(LAYOUT_DIR)/picture_routed.log 2>&1
