STAGES ?= 4
RTL_FILES := $(sort $(wildcard rtl/*.sv))
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SLOW_LIBS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib \
	$(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_1024x32_c2_bm_bist_slow_1p08V_125C.lib
SIGNOFF_CONFIG := signoff/nuc.toml

.PHONY: all model rom lint bench synth area early early-place equivalence equivalence-final fanout-routed scan-shift-routed \
	layout-checks clock-tree-routed drc-extra signoff ci ci-rtl ci-derivative ci-layout ci-synth-checks ci-layout-build ci-routed-checks clean
.DELETE_ON_ERROR:

all: lint synth

# BUILD FOLDER
# In a fresh checkout build/ is a link into a cache that is not there, so it becomes a plain folder
build:
	test -d build || { rm -f build; mkdir build; }

# SOURCE TIMES
# Make judges stages by dates, and a checkout dates every file anew. Each committed file whose content
# was seen before gets that earlier date back, so only stages whose inputs changed are redone.
ifeq ($(MAKELEVEL),0)
$(shell test -d build || { rm -f build; mkdir build; }; python3 scripts/source_times.py --state build/source_times.json)
endif

include tools/tools.mk
include tools/equivalence.mk
include scripts/checks.mk
-include scripts/verify.mk
include tests/proofs/proofs.mk

# MODEL
model:
	python3 -m pytest -q -p no:cacheprovider model

# Regenerates the reciprocal square root ROM and compares it with the committed one
rom: | build
	mkdir -p build/rom
	python3 model/rsqrt_table.py --rom build/rom/nuc_rsqrt_rom.sv > build/rom/table.txt
	diff -u rtl/nuc_rsqrt_rom.sv build/rom/nuc_rsqrt_rom.sv

# RTL
SRAM_MODELS := $(addprefix $(KIT)/sg13g2_sram/verilog/, \
	RM_IHPSG13_1P_1024x64_c2_bm_bist.v RM_IHPSG13_1P_1024x32_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v)

lint:
	verilator --lint-only -Wno-SPECIFYIGN --top-module nuc $(RTL_FILES) $(SRAM_MODELS)

BENCH_CORES ?= 3

# Release 1.0's RTL and bench are frozen, so its mutants and coverage go with the ECO's RTL (eco-bench)
bench: | build
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff-bench -j $(BENCH_CORES)

# SYNTHESIS
UNIT_AREA := $(SYNTH_DIR)/reports/unit_area.rst

synth: $(SYNTH_NETLIST) $(UNIT_AREA)

$(UNIT_AREA): $(SYNTH_NETLIST) scripts/unit_area.py
	python3 scripts/unit_area.py $(addprefix --liberty ,$(SLOW_LIBS)) $(SYNTH_NETLIST) > $@

area: $(UNIT_AREA)
	cat $(UNIT_AREA)

early: $(SYNTH_NETLIST)
	signoff run $(SIGNOFF_CONFIG) --early $(SYNTH_NETLIST) --out build/signoff-early -j 4

# The placed design carries the scan ports and chains that the shift mode names
early-place: build/flow/nuc_placed.def
	signoff run $(SIGNOFF_CONFIG) --early build/flow/nuc_placed.def --out build/signoff-early-place -j 4

# LAYOUT
SIGNOFF_STEPS := model rom lint mutant-proofs synth equivalence checks
-include flow/flow.mk
include tools/views.mk
include scripts/views.mk
include eco/eco.mk
include d640/d640.mk
include tools/eco.mk
include tools/lp.mk
include flow/lp.mk
include flow/lp_checks.mk
include tools/r133.mk
include flow/133.mk
include flow/133_checks.mk
include tools/d640.mk
include flow/640.mk
include flow/640_checks.mk
include scripts/speed.mk

# Files that a stage writes beside its database, which later rules read
$(LAYOUT_DIR)/3_scan_chains.rpt: $(LAYOUT_DIR)/3_place.odb
$(LAYOUT_DIR)/5_route.sdc: $(LAYOUT_DIR)/5_route.odb
$(LAYOUT_DIR)/6_final.v: $(LAYOUT_DIR)/6_final.odb

# ROUTED DESIGN
# The routed netlist against the RTL, with scan held off, and the stage registers' fanout
equivalence-final: finish
	$(MAKE) --no-print-directory equivalence EQ_NETLIST=build/flow/6_final.v EQ_NAME=final \
		EQ_CONSTANTS='{scan_en: 0, test_mode: 0}'

# The synthesized netlist's check writes the same report, so it runs first
fanout-routed: finish fanout
	$(MAKE) --no-print-directory fanout FANOUT_NETLIST=build/layout/nuc.def

# Constraints, macros, supplies, wiring, router rules and slack of the routed design, by the sign-off
# command, with the open items of signoff/pending
layout-checks: finish
	signoff run $(SIGNOFF_CONFIG) --only sdc,constrained,exceptions,placement,macros,grid,routing,slack \
		--out build/signoff-layout -j 4

# Every chain of the routed layout shifts its own pattern through
scan-shift-routed: finish
	$(MAKE) --no-print-directory scan-shift SCAN_DEF=build/layout/nuc.def

# Insertion delay and skew of the routed tree, on the parasitics that the views extract
clock-tree-routed: $(VIEWS_DIR)/nuc_$(SLOW_CORNER).spef $(VIEWS_DIR)/nuc_$(FAST_CORNER).spef
	$(MAKE) --no-print-directory clock-tree CLOCK_TREE_SPEF_SLOW=$(VIEWS_DIR)/nuc_$(SLOW_CORNER).spef \
		CLOCK_TREE_SPEF_FAST=$(VIEWS_DIR)/nuc_$(FAST_CORNER).spef

# EXTRA DRC RULES
# Sign-off leaves the kit's extra rules out at this size. This runs its drc check with them, on a copy of the
# configuration that gives every tool twenty times its usual time. Two of the six parts run for hours.
drc-extra: finish
	mkdir -p build/drc-extra
	sed -e 's/^extra_rules = false$$/extra_rules = true/' -e '1a patience = 20' $(SIGNOFF_CONFIG) > build/drc-extra/nuc.toml
	grep -q '^extra_rules = true$$' build/drc-extra/nuc.toml
	signoff run build/drc-extra/nuc.toml --only drc -j 6 --out build/drc-extra/out

# CONTINUOUS INTEGRATION
# Three lanes side by side: the RTL lane (model, ROM, lint, the mutant proofs, release 1.0's bench and ECO
# 1's bench and coverage), the derivative's lane (lint, then the bench, mutants and coverage of nuc_640),
# each on three cores, and the layout lane. Releases 1.0 to 1.3 are frozen and make signoff rebuilds them,
# so the layout lane places and routes the derivative nuc_640, the layout that changes. Release 1.0's
# synthesis and the derivative's come first. Release 1.0's netlist checks then run beside the derivative's
# placement (with its floorplan check and the early sign-off) and routing (eight threads), and the routed
# design's checks run side by side at the end. Every lane reads the patched copies, so they are made before
# the lanes start. Each sub-make runs its own list in order, so no step waits on a sibling's output.
CI_RTL := model rom lint mutant-proofs-quick bench eco-lint eco-bench
CI_DERIVATIVE := d640-lint d640-bench

ci:
	$(MAKE) --no-print-directory eco-src d640-src
	$(MAKE) --no-print-directory -j 3 ci-rtl ci-derivative ci-layout

ci-rtl:
	$(MAKE) --no-print-directory -j 1 $(CI_RTL)

ci-derivative:
	$(MAKE) --no-print-directory -j 1 $(CI_DERIVATIVE)

ci-layout:
	$(MAKE) --no-print-directory -j 1 synth $(D640_SYNTH_NETLIST) $(D640_LAYOUT_DIR)/floorplan.tcl
	$(MAKE) --no-print-directory -j 2 ci-synth-checks ci-layout-build
	$(MAKE) --no-print-directory -j 4 ci-routed-checks

ci-synth-checks:
	$(MAKE) --no-print-directory -j 1 equivalence checks

ci-layout-build:
	$(MAKE) --no-print-directory -j 1 d640-floorplan-check d640-early-place d640-layout

ci-routed-checks: d640-equivalence d640-fanout d640-scan-shift d640-tm2-spacing d640-layout-checks d640-views

SIGNOFF_STEPS += equivalence-final fanout-routed scan-shift-routed tm2-spacing longtest views clock-tree-routed

# SIGN-OFF
# Rebuilds every step, runs the project's own checks, then the whole sign-off
SIGNOFF_CORES ?= 7
SIGNOFF_FLAGS ?=

# Release 1.0 first, then ECO 1 on its routed layout (release 1.1), then releases 1.2 and 1.3 on release
# 1.0's floorplan and the derivative nuc_640 on its own, each with its own configuration
ECO_SIGNOFF_STEPS := eco-lint eco-mutant-proofs eco-layout eco-checks eco-views eco-longtest eco-clock-tree

# Releases 1.2 and 1.3 have release 1.1's RTL and bench, so eco-longtest, eco-reset-x and eco-mutant-proofs
# cover their RTL
LP_SIGNOFF_STEPS := lp-layout lp-floorplan-check lp-checks lp-views lp-clock-tree
R133_SIGNOFF_STEPS := r133-layout r133-floorplan-check r133-checks r133-views r133-clock-tree
D640_SIGNOFF_STEPS := d640-lint d640-mutant-proofs d640-control-proofs d640-longtest d640-layout d640-floorplan-check d640-checks d640-views d640-clock-tree

# The sign-off runs go in three rounds with nothing beside them: two side by side, each with its own cores
# and log, then the next two, then the derivative's alone on the cores of both. A run's own process holds
# about 10 GB, and three side by side ran out of memory. The last lines of each log follow.
signoff: $(SIGNOFF_STEPS) $(ECO_SIGNOFF_STEPS) $(LP_SIGNOFF_STEPS) $(R133_SIGNOFF_STEPS) $(D640_SIGNOFF_STEPS)
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) > build/signoff-nuc_eco1.log 2>&1 & eco_run=$$!; \
	signoff run $(LP_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) > build/signoff-nuc_lp.log 2>&1; lp=$$?; \
	wait $$eco_run; eco=$$?; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) > build/signoff-nuc.log 2>&1 & nuc_run=$$!; \
	signoff run $(R133_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) > build/signoff-nuc_133.log 2>&1; r133=$$?; \
	wait $$nuc_run; nuc=$$?; \
	signoff run $(D640_CONFIG) -j $$(( 2 * $(SIGNOFF_CORES) )) $(SIGNOFF_FLAGS) > build/signoff-nuc_640.log 2>&1; d640=$$?; \
	for config in nuc nuc_eco1 nuc_lp nuc_133 nuc_640; do grep -a -v '^        note' build/signoff-$$config.log | tail -n 40; done; \
	test $$nuc -eq 0 && test $$eco -eq 0 && test $$lp -eq 0 && test $$r133 -eq 0 && test $$d640 -eq 0

clean:
	rm -rf $(SYNTH_DIR) build/rom build/equivalence build/signoff-bench build/signoff-early
