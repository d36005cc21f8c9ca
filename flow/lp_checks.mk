# RELEASE 1.2 LAYOUT FILES
# The checks read what make lp-layout writes. A change to any input of the flow hands the work to the
# flow's own make, which redoes only the stages concerned. That make defines the same files with the
# flow's rules, so these rules stay out of it.
LP_PLACED := $(LP_LAYOUT_DIR)/nuc_placed.def
LP_FINAL := $(LP_LAYOUT)/nuc.def $(LP_LAYOUT)/nuc.gds $(LP_LAYOUT_DIR)/6_final.odb $(LP_LAYOUT_DIR)/6_final.v
LP_PLACE_INPUTS := $(LAYOUT_DIR)/floorplan.tcl $(LAYOUT_DIR)/floorplan.mk $(ECO_SYNTH_NETLIST) $(LAYOUT_SDC) \
	flow/config.mk flow/make_tracks.tcl flow/fastroute.tcl flow/keep_registers.tcl flow/scan_swap.tcl \
	flow/unit_regions.tcl flow/pdn.tcl flow/scan_stitch.tcl flow/release_regions.tcl flow/write_def.tcl \
	$(LP_LAYOUT_CONFIG) $(LP_STAGE_DEPS)
LP_ROUTE_INPUTS := $(SHIFT_SDC) flow/config_route.mk flow/modes.tcl flow/sram_clock_detach.tcl \
	flow/sram_clock_attach.tcl flow/post_cts.tcl flow/pre_global_route.tcl tools/layout.mk tools/layout_settings.tcl \
	$(LP_CTS_DEPS)

ifneq ($(LAYOUT_DIR),$(LP_LAYOUT_DIR))
$(LP_PLACED): $(LP_PLACE_INPUTS)
	+$(LP_MAKE) $@

# Routing starts once the placed DEF is written, since both read the placement in the flow's work folder
$(LP_FINAL) &: $(LP_PLACE_INPUTS) $(LP_ROUTE_INPUTS) | $(LP_PLACED)
	+$(LP_MAKE) finish

$(LP_LAYOUT_DIR)/3_scan_chains.rpt: $(LP_PLACED)
endif

# The flow's own runs wait for these rules, so that make -j never runs two flows in one folder
lp-place: $(LP_PLACED)

lp-layout lp-picture: $(LP_FINAL)

# PLACEMENT CHECKS
# The placed design against release 1.0's floorplan, and the early sign-off on it
.PHONY: lp-floorplan-check lp-early-place

lp-floorplan-check: $(LP_PLACED) $(LAYOUT_DIR)/floorplan.json
	+$(LP_MAKE) floorplan-check

lp-early-place: $(LP_PLACED)
	signoff run $(LP_CONFIG) --early $(LP_PLACED) --out $(LP_DIR)/signoff-early-place -j 4

# ROUTED DESIGN
# The routed netlist against the patched RTL with scan held off, its fanout, its chains shifting, and
# the TopMetal2 spacing. The RTL is release 1.1's, so the four-state reset check is release 1.1's.
.PHONY: lp-equivalence lp-fanout lp-scan-shift lp-tm2-spacing lp-layout-checks lp-checks

lp-equivalence: $(LP_LAYOUT_DIR)/6_final.v $(ECO_SYNTH_NETLIST) $(ECO_SRC)/applied
	$(MAKE) --no-print-directory equivalence EQ_NETLIST=$(LP_LAYOUT_DIR)/6_final.v EQ_NAME=lp-final \
		EQ_RTL="$(ECO_RTL_FILES)" $(LP_EQ_SETTINGS)

lp-fanout: $(LP_LAYOUT)/nuc.def
	$(MAKE) --no-print-directory fanout FANOUT_NETLIST=$(LP_LAYOUT)/nuc.def CHECKS_DIR=$(LP_DIR)/checks

lp-scan-shift: $(LP_LAYOUT)/nuc.def $(LP_LAYOUT_DIR)/3_scan_chains.rpt
	$(MAKE) --no-print-directory scan-shift SCAN_DEF=$(LP_LAYOUT)/nuc.def SCAN_DIR=$(LP_DIR)/scan \
		SCAN_REPORT=$(LP_LAYOUT_DIR)/3_scan_chains.rpt

lp-tm2-spacing: $(LP_LAYOUT)/nuc.gds
	$(MAKE) --no-print-directory tm2-spacing TM2_GDS=$(LP_LAYOUT)/nuc.gds CHECKS_DIR=$(LP_DIR)/checks

# Constraints, macros, supplies, wiring, router rules and slack, by the sign-off command
lp-layout-checks: $(LP_FINAL)
	signoff run $(LP_CONFIG) --only sdc,constrained,exceptions,placement,macros,grid,routing,slack \
		--out $(LP_DIR)/signoff-layout -j 4

lp-checks: lp-equivalence lp-fanout lp-scan-shift lp-tm2-spacing eco-reset-x

# RELEASE 1.2 VIEWS
# Written from the routed layout by the same rules as release 1.0's. make lp-views-update copies the
# LEF, both Liberty files and the pin list into views/lp/ once the views check has passed.
LP_VIEWS_OVERRIDES = VIEWS_DIR=$(LP_DIR)/views VIEWS_WORK=$(LP_DIR)/viewswork VIEWS_DB=$(LP_LAYOUT_DIR)/6_final.odb \
	VIEWS_DEF=$(LP_LAYOUT)/nuc.def VIEWS_GDS=$(LP_LAYOUT)/nuc.gds

.PHONY: lp-views lp-views-update lp-clock-tree lp-picture

lp-views: $(LP_FINAL)
	$(MAKE) --no-print-directory views $(LP_VIEWS_OVERRIDES)

lp-views-update: lp-views
	mkdir -p views/lp
	cp $(patsubst views/%,$(LP_DIR)/views/%,$(VIEWS_COMMITTED)) views/lp/

# CLOCK TREE
# The project's clock-tree report, with the parasitics of the release's views
lp-clock-tree: lp-views
	$(MAKE) --no-print-directory clock-tree $(LP_VIEWS_OVERRIDES) CHECKS_DIR=$(LP_DIR)/checks \
		CLOCK_TREE_DEF=$(LP_LAYOUT)/nuc.def CLOCK_TREE_SPEF_SLOW=$(LP_DIR)/views/nuc_$(SLOW_CORNER).spef \
		CLOCK_TREE_SPEF_FAST=$(LP_DIR)/views/nuc_$(FAST_CORNER).spef
