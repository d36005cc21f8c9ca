# DERIVATIVE LAYOUT FILES
# The checks read what make d640-layout writes. As for releases 1.2 and 1.3, a change to any input of the
# flow hands the work to the flow's own make, and these rules stay out of that make.
D640_CONFIG ?= signoff/nuc_640.toml
D640_PLACED := $(D640_LAYOUT_DIR)/nuc_placed.def
D640_FINAL := $(D640_LAYOUT)/nuc.def $(D640_LAYOUT)/nuc.gds $(D640_LAYOUT_DIR)/6_final.odb $(D640_LAYOUT_DIR)/6_final.v
D640_PLACE_INPUTS := $(D640_LAYOUT_DIR)/floorplan.tcl $(D640_LAYOUT_DIR)/floorplan.mk $(D640_SYNTH_NETLIST) $(LAYOUT_SDC) \
	flow/config.mk flow/make_tracks.tcl flow/fastroute.tcl flow/keep_registers.tcl flow/scan_swap.tcl \
	flow/unit_regions.tcl flow/scan_stitch.tcl flow/release_regions.tcl flow/write_def.tcl \
	$(D640_LAYOUT_CONFIG) $(D640_STAGE_DEPS)
D640_ROUTE_INPUTS := $(SHIFT_SDC) flow/config_route.mk flow/modes.tcl flow/sram_clock_detach.tcl \
	flow/sram_clock_attach.tcl flow/post_cts.tcl flow/pre_global_route.tcl tools/layout.mk tools/layout_settings.tcl \
	$(D640_CTS_DEPS)

ifneq ($(LAYOUT_DIR),$(D640_LAYOUT_DIR))
$(D640_PLACED): $(D640_PLACE_INPUTS)
	+$(D640_MAKE) $@

# Routing starts once the placed DEF is written, since both read the placement in the flow's work folder
$(D640_FINAL) &: $(D640_PLACE_INPUTS) $(D640_ROUTE_INPUTS) | $(D640_PLACED)
	+$(D640_MAKE) finish

$(D640_LAYOUT_DIR)/3_scan_chains.rpt: $(D640_PLACED)
endif

# The flow's own runs wait for these rules, so that make -j never runs two flows in one folder
d640-place: $(D640_PLACED)

d640-layout d640-picture: $(D640_FINAL)

# PLACEMENT CHECK
# The placed design against the derivative's own floorplan and the outline fixed from its first synthesis
# (run d640-synth-1), with the 512-word SRAMs only
D640_OUTLINE := 4338.72 1084.86
D640_CHECKS := $(D640_DIR)/checks

.PHONY: d640-floorplan-check

d640-floorplan-check: $(D640_PLACED) $(D640_LAYOUT_DIR)/floorplan.json scripts/check_floorplan.py
	mkdir -p $(D640_CHECKS)
	python3 scripts/check_floorplan.py --def $(D640_PLACED) --floorplan $(D640_LAYOUT_DIR)/floorplan.json \
		--config flow/config.mk flow/lp/config.mk $(D640_LAYOUT_CONFIG) --lef $(CELL_LEF) $(D640_SRAM_LEFS) \
		--outline $(D640_OUTLINE) --macros $(D640_WIDE_SRAM) $(D640_NARROW_SRAM) \
		--report $(D640_CHECKS)/floorplan.rpt > /dev/null || { tail -n 20 $(D640_CHECKS)/floorplan.rpt; exit 1; }
	sed -n '1,2p;$$p' $(D640_CHECKS)/floorplan.rpt

# ROUTED DESIGN
# Both netlists against the derivative's RTL, the routed one with scan held off, then the routed design's
# fanout, its chains shifting and the TopMetal2 spacing. The shared rules name release 1.0's SRAMs, so
# the derivative's views, models and Liberty files are passed in.
D640_EQ_SETTINGS = EQ_RTL="$(D640_RTL_FILES)" EQ_HINTS=$(D640_SYNTH_DIR)/hints SLOW_LIBS="$(D640_SLOW_LIBS)"
D640_CHECK_LEFS := $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef $(D640_SRAM_LEFS)

.PHONY: d640-equivalence d640-equivalence-synth d640-equivalence-final d640-fanout d640-scan-shift d640-tm2-spacing \
	d640-layout-checks d640-checks

d640-equivalence-synth: $(D640_SYNTH_NETLIST) $(D640_SRC)/rtl.applied
	$(MAKE) --no-print-directory equivalence EQ_NETLIST=$(D640_SYNTH_NETLIST) EQ_NAME=d640-synth $(D640_EQ_SETTINGS)

d640-equivalence-final: $(D640_LAYOUT_DIR)/6_final.v $(D640_SYNTH_NETLIST) $(D640_SRC)/rtl.applied
	$(MAKE) --no-print-directory equivalence EQ_NETLIST=$(D640_LAYOUT_DIR)/6_final.v EQ_NAME=d640-final \
		$(D640_EQ_SETTINGS) EQ_CONSTANTS='{scan_en: 0, test_mode: 0}'

# One proof after the other, so that the check keeps to the job's four threads
d640-equivalence: $(D640_LAYOUT_DIR)/6_final.v $(D640_SYNTH_NETLIST) $(D640_SRC)/rtl.applied
	$(MAKE) --no-print-directory d640-equivalence-synth
	$(MAKE) --no-print-directory d640-equivalence-final

d640-fanout: $(D640_LAYOUT)/nuc.def
	$(MAKE) --no-print-directory fanout FANOUT_NETLIST=$(D640_LAYOUT)/nuc.def CHECKS_DIR=$(D640_CHECKS) \
		CHECK_LEFS="$(D640_CHECK_LEFS)"

d640-scan-shift: $(D640_LAYOUT)/nuc.def $(D640_LAYOUT_DIR)/3_scan_chains.rpt
	$(MAKE) --no-print-directory scan-shift SCAN_DEF=$(D640_LAYOUT)/nuc.def SCAN_DIR=$(D640_DIR)/scan \
		SCAN_REPORT=$(D640_LAYOUT_DIR)/3_scan_chains.rpt SCAN_MACROS="$(D640_WIDE_SRAM) $(D640_NARROW_SRAM)" \
		SCAN_SRAM_MODELS="$(D640_SRAM_MODELS)"

d640-tm2-spacing: $(D640_LAYOUT)/nuc.gds
	$(MAKE) --no-print-directory tm2-spacing TM2_GDS=$(D640_LAYOUT)/nuc.gds CHECKS_DIR=$(D640_CHECKS)

# Constraints, macros, supplies, wiring, router rules and slack, by the sign-off command
d640-layout-checks: $(D640_FINAL)
	signoff run $(D640_CONFIG) --only sdc,constrained,exceptions,placement,macros,grid,routing,slack \
		--out $(D640_DIR)/signoff-layout -j 4

d640-checks: d640-equivalence d640-fanout d640-scan-shift d640-tm2-spacing d640-reset-x

# VIEWS
# Written from the routed layout by the same rules as release 1.0's, on the derivative's SRAM views and
# against its own floorplan. The flow's own make writes them, so that nothing of release 1.0's flow is
# remade for them. make d640-views-update copies the LEF, both Liberty files and the pin list into
# views/640/ once the views check has passed.
D640_VIEWS_OVERRIDES = VIEWS_DIR=$(D640_DIR)/views VIEWS_WORK=$(D640_DIR)/viewswork VIEWS_DB=$(D640_LAYOUT_DIR)/6_final.odb \
	VIEWS_DEF=$(D640_LAYOUT)/nuc.def VIEWS_GDS=$(D640_LAYOUT)/nuc.gds VIEWS_SRAMS="$(D640_WIDE_SRAM) $(D640_NARROW_SRAM)"

.PHONY: d640-views d640-views-update d640-clock-tree

d640-views: $(D640_FINAL)
	+$(D640_MAKE) views $(D640_VIEWS_OVERRIDES)

d640-views-update: d640-views
	mkdir -p views/640
	cp $(patsubst views/%,$(D640_DIR)/views/%,$(VIEWS_COMMITTED)) views/640/

# CLOCK TREE
# The project's clock-tree report, with the parasitics of the derivative's views. No port window is set:
# the derivative's slot has no earlier arrival to keep, and its figures go to the integration notes.
d640-clock-tree: d640-views
	+$(D640_MAKE) clock-tree $(D640_VIEWS_OVERRIDES) CHECKS_DIR=$(D640_CHECKS) \
		CLOCK_TREE_DEF=$(D640_LAYOUT)/nuc.def CLOCK_TREE_MACROS="$(D640_WIDE_SRAM) $(D640_NARROW_SRAM)" \
		CLOCK_TREE_SPEF_SLOW=$(D640_DIR)/views/nuc_$(SLOW_CORNER).spef \
		CLOCK_TREE_SPEF_FAST=$(D640_DIR)/views/nuc_$(FAST_CORNER).spef

# MUTANT PROOFS ON THE DERIVATIVE'S RTL
# The derivative's draw has release 1.0's six survivors and survivor 31. The proofs of five of the six and
# of survivor 31 run on its RTL as on release 1.0's, with boxes for the 512-word wrappers that it holds.
.PHONY: d640-mutant-proofs

d640-mutant-proofs: $(D640_SRC)/rtl.applied
	NUC_PROOF_RTL=$(D640_SRC)/rtl python3 tests/proofs/mutant_proofs.py --work $(D640_DIR)/proofs

# CONTROL MUTANT PROOFS
# The derivative's control survivors 94, 97 and 101, each shown equal within the specification's input limits
# beside controls that the same proofs must reject. About twelve minutes on one thread, so only make signoff
# runs them.
.PHONY: d640-control-proofs

d640-control-proofs: $(D640_SRC)/rtl.applied
	NUC_PROOF_RTL=$(D640_SRC)/rtl TMPDIR=/tmp python3 tests/proofs/control_proofs_640.py --work $(D640_DIR)/control-proofs

# BENCH AND MUTANTS
# The derivative's bench, mutants and coverage, as for ECO 1
.PHONY: d640-bench

d640-bench: $(D640_SRC)/rtl.applied $(D640_SRC)/tb.applied | build
	signoff run $(D640_CONFIG) --only lock,design,bench,mutants,coverage --out $(D640_DIR)/signoff-bench \
		-j $(BENCH_CORES)
