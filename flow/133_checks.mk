# RELEASE 1.3 LAYOUT FILES
# The checks read what make r133-layout writes. As for release 1.2, a change to any input of the flow
# hands the work to the flow's own make, and these rules stay out of that make.
R133_PLACED := $(R133_LAYOUT_DIR)/nuc_placed.def
R133_FINAL := $(R133_LAYOUT)/nuc.def $(R133_LAYOUT)/nuc.gds $(R133_LAYOUT_DIR)/6_final.odb $(R133_LAYOUT_DIR)/6_final.v
R133_PLACE_INPUTS := $(LAYOUT_DIR)/floorplan.tcl $(LAYOUT_DIR)/floorplan.mk $(R133_SYNTH_NETLIST) $(R133_FUNC_SDC) \
	flow/config.mk flow/make_tracks.tcl flow/fastroute.tcl flow/keep_registers.tcl flow/scan_swap.tcl \
	flow/unit_regions.tcl flow/pdn.tcl flow/scan_stitch.tcl flow/release_regions.tcl flow/write_def.tcl \
	$(R133_LAYOUT_CONFIG) $(R133_STAGE_DEPS)
R133_ROUTE_INPUTS := $(R133_SHIFT_SDC) flow/config_route.mk flow/modes.tcl flow/sram_clock_detach.tcl \
	flow/sram_clock_attach.tcl flow/post_cts.tcl flow/pre_global_route.tcl tools/layout.mk tools/layout_settings.tcl \
	$(R133_CTS_DEPS)

ifneq ($(LAYOUT_DIR),$(R133_LAYOUT_DIR))
$(R133_PLACED): $(R133_PLACE_INPUTS)
	+$(R133_MAKE) $@

# Routing starts once the placed DEF is written, since both read the placement in the flow's work folder
$(R133_FINAL) &: $(R133_PLACE_INPUTS) $(R133_ROUTE_INPUTS) | $(R133_PLACED)
	+$(R133_MAKE) finish

$(R133_LAYOUT_DIR)/3_scan_chains.rpt: $(R133_PLACED)
endif

# The flow's own runs wait for these rules, so that make -j never runs two flows in one folder
r133-place: $(R133_PLACED)

r133-layout r133-picture: $(R133_FINAL)

# PLACEMENT CHECKS
# The placed design against release 1.0's floorplan, and the early sign-off on it
.PHONY: r133-floorplan-check r133-early-place

r133-floorplan-check: $(R133_PLACED) $(LAYOUT_DIR)/floorplan.json
	+$(R133_MAKE) floorplan-check

r133-early-place: $(R133_PLACED)
	signoff run $(R133_CONFIG) --early $(R133_PLACED) --out $(R133_DIR)/signoff-early-place -j 4

# ROUTED DESIGN
# The routed netlist against the patched RTL with scan held off, its fanout, its chains shifting, and
# the TopMetal2 spacing. The RTL is release 1.1's, so the four-state reset check is release 1.1's.
.PHONY: r133-equivalence r133-fanout r133-scan-shift r133-tm2-spacing r133-layout-checks r133-checks

r133-equivalence: $(R133_LAYOUT_DIR)/6_final.v $(R133_SYNTH_NETLIST) $(ECO_SRC)/applied
	$(MAKE) --no-print-directory equivalence EQ_NETLIST=$(R133_LAYOUT_DIR)/6_final.v EQ_NAME=r133-final \
		EQ_RTL="$(ECO_RTL_FILES)" $(R133_EQ_SETTINGS)

r133-fanout: $(R133_LAYOUT)/nuc.def
	$(MAKE) --no-print-directory fanout FANOUT_NETLIST=$(R133_LAYOUT)/nuc.def CHECKS_DIR=$(R133_DIR)/checks

r133-scan-shift: $(R133_LAYOUT)/nuc.def $(R133_LAYOUT_DIR)/3_scan_chains.rpt
	$(MAKE) --no-print-directory scan-shift SCAN_DEF=$(R133_LAYOUT)/nuc.def SCAN_DIR=$(R133_DIR)/scan \
		SCAN_REPORT=$(R133_LAYOUT_DIR)/3_scan_chains.rpt

r133-tm2-spacing: $(R133_LAYOUT)/nuc.gds
	$(MAKE) --no-print-directory tm2-spacing TM2_GDS=$(R133_LAYOUT)/nuc.gds CHECKS_DIR=$(R133_DIR)/checks

# Constraints, macros, supplies, wiring, router rules and slack, by the sign-off command
r133-layout-checks: $(R133_FINAL)
	signoff run $(R133_CONFIG) --only sdc,constrained,exceptions,placement,macros,grid,routing,slack \
		--out $(R133_DIR)/signoff-layout -j 4

r133-checks: r133-equivalence r133-fanout r133-scan-shift r133-tm2-spacing eco-reset-x

# RELEASE 1.3 VIEWS
# Written from the routed layout by the same rules as release 1.0's, with the grade's constraints in
# both modes. make r133-views-update copies the LEF, both Liberty files and the pin list into views/133/
# once the views check has passed.
R133_VIEWS_OVERRIDES = VIEWS_DIR=$(R133_DIR)/views VIEWS_WORK=$(R133_DIR)/viewswork \
	VIEWS_DB=$(R133_LAYOUT_DIR)/6_final.odb VIEWS_DEF=$(R133_LAYOUT)/nuc.def VIEWS_GDS=$(R133_LAYOUT)/nuc.gds \
	LAYOUT_SDC=$(R133_FUNC_SDC) SHIFT_SDC=$(R133_SHIFT_SDC)

.PHONY: r133-views r133-views-update r133-clock-tree

r133-views: $(R133_FINAL)
	$(MAKE) --no-print-directory views $(R133_VIEWS_OVERRIDES)

r133-views-update: r133-views
	mkdir -p views/133
	cp $(patsubst views/%,$(R133_DIR)/views/%,$(VIEWS_COMMITTED)) views/133/

# CLOCK TREE
# The project's clock-tree report, with the parasitics of the release's views. The mean clk arrival at
# the port registers must stay within 50 ps of release 1.1's (run signoff-5: 1.677 ns slow, 0.760 ns
# fast), because the SoC's port timing was closed on that arrival.
R133_PORT_WINDOW_SLOW := 1.627 1.727
R133_PORT_WINDOW_FAST := 0.710 0.810

r133-clock-tree: r133-views
	$(MAKE) --no-print-directory clock-tree $(R133_VIEWS_OVERRIDES) CHECKS_DIR=$(R133_DIR)/checks \
		CLOCK_TREE_DEF=$(R133_LAYOUT)/nuc.def CLOCK_TREE_SDC=$(R133_FUNC_SDC) \
		CLOCK_TREE_SPEF_SLOW=$(R133_DIR)/views/nuc_$(SLOW_CORNER).spef \
		CLOCK_TREE_SPEF_FAST=$(R133_DIR)/views/nuc_$(FAST_CORNER).spef \
		CLOCK_TREE_PORT_WINDOW_SLOW="$(R133_PORT_WINDOW_SLOW)" CLOCK_TREE_PORT_WINDOW_FAST="$(R133_PORT_WINDOW_FAST)"

# EXTRA DRC RULES
# Sign-off's drc check with the kit's extra rules, on release 1.3's final layout, with every tool given
# twenty times its usual time. Some parts run on one core for hours, so it goes in the background on
# the cores that other runs leave.
.PHONY: r133-drc-extra

r133-drc-extra: $(R133_FINAL)
	mkdir -p $(R133_DIR)/drc-extra
	sed -e 's/^extra_rules = false$$/extra_rules = true/' -e '1a patience = 20' $(R133_CONFIG) \
		> $(R133_DIR)/drc-extra/nuc_133.toml
	grep -q '^extra_rules = true$$' $(R133_DIR)/drc-extra/nuc_133.toml
	signoff run $(R133_DIR)/drc-extra/nuc_133.toml --only drc -j 2 --out $(R133_DIR)/drc-extra/out
