# ECO 1: THE WRITE STREAM BOUNDED TO THE PROGRAMMED FRAME
# Release 1.0's RTL and bench stay frozen. The ECO's RTL and bench are patches that make applies to a
# copy in build/eco1/src, which configuration nuc_eco1 names.
ECO_DIR := build/eco1
ECO_SRC := $(ECO_DIR)/src
ECO_CONFIG := signoff/nuc_eco1.toml
ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_TB_SOURCES := $(sort $(wildcard tb/*.sv tb/*.svh))
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/nuc_synth.v

.PHONY: eco-src eco-lint eco-bench

eco-src: $(ECO_SRC)/applied

$(ECO_SRC)/applied: eco/rtl.patch eco/tb.patch $(RTL_FILES) $(ECO_TB_SOURCES) | build
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	patch -d $(ECO_SRC) -p1 -s --no-backup-if-mismatch < eco/rtl.patch
	test ! -s eco/tb.patch || patch -d $(ECO_SRC) -p1 -s --no-backup-if-mismatch < eco/tb.patch
	touch $@

$(ECO_RTL_FILES) $(addprefix $(ECO_SRC)/,$(ECO_TB_SOURCES)): $(ECO_SRC)/applied

eco-lint: $(ECO_SRC)/applied
	verilator --lint-only -Wno-SPECIFYIGN --top-module nuc $(ECO_RTL_FILES) $(SRAM_MODELS)

# ECO 1's mutants run in make signoff; CI's bench lane runs the derivative's in their place
eco-bench: $(ECO_SRC)/applied | build
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage --out build/signoff-eco1-bench -j $(BENCH_CORES)

# ECO LAYOUT
# The patch plan lists what the routed layout of release 1.0 must take from the resynthesized netlist.
# The ECO stage applies it to that layout's database, places, repairs and routes the change and fills
# the rows again; the flow's finishing steps then write the database, DEF and GDS.
ECO_PLAN := $(ECO_DIR)/patch/plan.tcl
ECO_WORK := $(abspath $(ECO_DIR)/flow/work)
ECO_RESULTS := $(ECO_WORK)/results/ihp-sg13g2/nuc/base
ECO_REPORTS := $(ECO_WORK)/reports/ihp-sg13g2/nuc/base
ECO_LAYOUT_DIR := $(ECO_DIR)/flow
ECO_LAYOUT := $(ECO_DIR)/layout
ECO_SPARE_COLUMNS := 20
ECO_SPARE_ROWS := 3
ECO_LAYOUT_MAKE = $(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(LAYOUT_CONFIG) \
	WORK_HOME=$(ECO_WORK) NUM_CORES=$(LAYOUT_CORES) OPENROAD_EXE=$(LAYOUT_EXE) \
	LAYOUT_SETTINGS_TCL=$(LAYOUT_SETTINGS) LAYOUT_CTS_ARGS="$(LAYOUT_CTS_ARGS)"

.PHONY: eco-plan eco-layout

eco-plan: $(ECO_PLAN)

eco-layout: $(ECO_LAYOUT)/nuc.def $(ECO_LAYOUT)/nuc.gds

$(ECO_PLAN): scripts/eco_patch.py $(LAYOUT_DIR)/6_final.odb $(ECO_SYNTH_NETLIST) $(LAYOUT_FINAL)/nuc.def
	mkdir -p $(dir $@)
	python3 scripts/eco_patch.py $(addprefix --liberty ,$(SLOW_LIBS)) --start $(LAYOUT_DIR)/6_final.v \
		--layout $(LAYOUT_FINAL)/nuc.def --inserted-port 'scan_out\[' \
		--new $(ECO_SYNTH_NETLIST) --prefix eco1 --plan $(ECO_DIR)/patch/plan.json --plan-tcl $@ \
		| tee $(ECO_DIR)/patch/plan.log

$(ECO_LAYOUT_DIR)/5_route.odb $(ECO_LAYOUT_DIR)/scan_chains.rpt &: $(LAYOUT_DIR)/6_final.odb $(LAYOUT_DIR)/5_route.sdc \
		$(ECO_PLAN) flow/eco/eco.tcl flow/eco/patch.tcl flow/eco/clock.tcl flow/eco/scan_enable.tcl flow/eco/spares.tcl flow/modes.tcl flow/config_route.mk
	rm -rf $(ECO_WORK)
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LAYOUT_DIR)
	cp $(LAYOUT_DIR)/6_final.odb $(ECO_RESULTS)/6_final.odb
	cp $(LAYOUT_DIR)/5_route.sdc $(ECO_RESULTS)/6_final.sdc
	cp $(LAYOUT_DIR)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	ECO_PLAN=$(abspath $(ECO_PLAN)) ECO_PREFIX=eco1 ECO_SPARE_COLUMNS=$(ECO_SPARE_COLUMNS) ECO_SPARE_ROWS=$(ECO_SPARE_ROWS) \
		NUC_FLOW=$(abspath flow) ECO_SCAN_REPORT=$(abspath $(ECO_LAYOUT_DIR)/scan_chains.rpt) \
		$(ECO_LAYOUT_MAKE) run RUN_SCRIPT=$(abspath flow/eco/eco.tcl) > $(ECO_LAYOUT_DIR)/eco.log 2>&1 \
		|| { tail -n 30 $(ECO_LAYOUT_DIR)/eco.log; exit 1; }
	cp $(ECO_RESULTS)/5_route.odb $(ECO_LAYOUT_DIR)/5_route.odb

$(ECO_LAYOUT_DIR)/6_final.odb: $(ECO_LAYOUT_DIR)/5_route.odb
	rm -f $(ECO_RESULTS)/6_*
	$(ECO_LAYOUT_MAKE) do-finish > $(ECO_LAYOUT_DIR)/finish.log 2>&1 \
		|| { tail -n 30 $(ECO_LAYOUT_DIR)/finish.log; exit 1; }
	$(ECO_LAYOUT_MAKE) do-gds > $(ECO_LAYOUT_DIR)/gds.log 2>&1 \
		|| { tail -n 30 $(ECO_LAYOUT_DIR)/gds.log; exit 1; }
	cp $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.gds $(ECO_RESULTS)/6_final.v $(ECO_LAYOUT_DIR)/
	cp $(ECO_RESULTS)/6_final.odb $@

$(ECO_LAYOUT_DIR)/6_final.v: $(ECO_LAYOUT_DIR)/6_final.odb

$(ECO_LAYOUT)/nuc.def $(ECO_LAYOUT)/nuc.gds &: $(ECO_LAYOUT_DIR)/6_final.odb
	mkdir -p $(ECO_LAYOUT)
	cp $(ECO_LAYOUT_DIR)/6_final.def $(ECO_LAYOUT)/nuc.def
	cp $(ECO_LAYOUT_DIR)/6_final.gds $(ECO_LAYOUT)/nuc.gds

# ECO CHECKS
# The routed ECO netlist against the patched RTL with scan held off, its fanout, its chains shifting,
# and the TopMetal2 spacing
.PHONY: eco-equivalence eco-fanout eco-scan-shift eco-tm2-spacing eco-reset-x eco-checks

eco-equivalence: $(ECO_LAYOUT_DIR)/6_final.odb $(ECO_SYNTH_NETLIST)
	$(MAKE) --no-print-directory equivalence EQ_NETLIST=$(ECO_LAYOUT_DIR)/6_final.v EQ_NAME=eco1-final \
		EQ_RTL="$(ECO_RTL_FILES)" EQ_HINTS=$(ECO_SYNTH_DIR)/hints EQ_CONSTANTS='{scan_en: 0, test_mode: 0}'

eco-fanout: $(ECO_LAYOUT)/nuc.def
	$(MAKE) --no-print-directory fanout FANOUT_NETLIST=$(ECO_LAYOUT)/nuc.def CHECKS_DIR=$(ECO_DIR)/checks

eco-scan-shift: $(ECO_LAYOUT)/nuc.def $(ECO_LAYOUT_DIR)/scan_chains.rpt
	$(MAKE) --no-print-directory scan-shift SCAN_DEF=$(ECO_LAYOUT)/nuc.def SCAN_DIR=$(ECO_DIR)/scan \
		SCAN_REPORT=$(ECO_LAYOUT_DIR)/scan_chains.rpt

eco-tm2-spacing: $(ECO_LAYOUT)/nuc.gds
	$(MAKE) --no-print-directory tm2-spacing TM2_GDS=$(ECO_LAYOUT)/nuc.gds CHECKS_DIR=$(ECO_DIR)/checks

eco-reset-x: $(ECO_SRC)/applied
	$(MAKE) --no-print-directory reset-x RTL_FILES="$(ECO_RTL_FILES)" FOURSTATE_DIR=$(ECO_DIR)/fourstate

eco-checks: eco-equivalence eco-fanout eco-scan-shift eco-tm2-spacing eco-reset-x eco-except

# LONG TEST ON THE PATCHED RTL
# Release 1.0's long test on the patched RTL and bench. The bench opens build/longtest/ below the folder
# that it runs in, so it runs in run/, where that path leads back to the ECO's own folder.
ECO_LONGTEST_DIR := $(ECO_DIR)/longtest

.PHONY: eco-longtest

eco-longtest: $(ECO_SRC)/applied
	mkdir -p $(ECO_LONGTEST_DIR)/run/build
	ln -sfn ../.. $(ECO_LONGTEST_DIR)/run/build/longtest
	$(MAKE) --no-print-directory longtest LONGTEST_DIR=$(ECO_LONGTEST_DIR) LONGTEST_RUN_DIR=$(ECO_LONGTEST_DIR)/run \
		LONGTEST_TB_DIR=$(ECO_SRC)/tb LONGTEST_RTL="$(ECO_RTL_FILES)"

# RELEASE 1.1 VIEWS
# Written from the ECO's routed layout by the same rules as release 1.0's. make eco-views-update copies
# the LEF, both Liberty files and the pin list into views/eco1/ once the views check has passed.
ECO_VIEWS_OVERRIDES = VIEWS_DIR=$(ECO_DIR)/views VIEWS_WORK=$(ECO_DIR)/viewswork VIEWS_DB=$(ECO_LAYOUT_DIR)/6_final.odb \
	VIEWS_DEF=$(ECO_LAYOUT)/nuc.def VIEWS_GDS=$(ECO_LAYOUT)/nuc.gds

.PHONY: eco-views eco-views-update

eco-views: $(ECO_LAYOUT_DIR)/6_final.odb $(ECO_LAYOUT)/nuc.def $(ECO_LAYOUT)/nuc.gds
	$(MAKE) --no-print-directory views $(ECO_VIEWS_OVERRIDES)

eco-views-update: eco-views
	mkdir -p views/eco1
	cp $(patsubst views/%,$(ECO_DIR)/views/%,$(VIEWS_COMMITTED)) views/eco1/

# CLOCK TREE
# The project's clock-tree report on the ECO layout, with the parasitics of its views
.PHONY: eco-clock-tree

eco-clock-tree: eco-views
	$(MAKE) --no-print-directory clock-tree $(ECO_VIEWS_OVERRIDES) CHECKS_DIR=$(ECO_DIR)/checks \
		CLOCK_TREE_DEF=$(ECO_LAYOUT)/nuc.def CLOCK_TREE_SPEF_SLOW=$(ECO_DIR)/views/nuc_$(SLOW_CORNER).spef \
		CLOCK_TREE_SPEF_FAST=$(ECO_DIR)/views/nuc_$(FAST_CORNER).spef

# PICTURE
# The cells that the ECO added, in red, and its spare cells, in blue, over the die and its SRAMs
.PHONY: eco-picture

eco-picture: $(ECO_DIR)/eco_routed.png

$(ECO_DIR)/eco_routed.png: $(LAYOUT_FINAL)/nuc.def $(ECO_LAYOUT)/nuc.def scripts/eco_added.py scripts/eco_picture.py
	python3 scripts/eco_added.py $(LAYOUT_FINAL)/nuc.def $(ECO_LAYOUT)/nuc.def > $(ECO_DIR)/added.txt
	python3 scripts/eco_picture.py --def $(ECO_LAYOUT)/nuc.def --added $(ECO_DIR)/added.txt --png $@ --lef $(SRAM_LEFS)

# The cells of release 1.0 that the ECO removed, which configuration nuc_eco1 must list under
# [frozen] except, and a check that it lists exactly these
.PHONY: eco-except

$(ECO_DIR)/removed.txt: $(LAYOUT_FINAL)/nuc.def $(ECO_LAYOUT)/nuc.def scripts/eco_added.py
	python3 scripts/eco_added.py $(ECO_LAYOUT)/nuc.def $(LAYOUT_FINAL)/nuc.def > $@

eco-except: $(ECO_DIR)/removed.txt
	sed -n '/^except = \[/,/^\]/p' $(ECO_CONFIG) | sed -n 's/^ *"\(.*\)",$$/\1/p' | sort > $(ECO_DIR)/excepted.txt
	sort $< | diff - $(ECO_DIR)/excepted.txt && echo "frozen except list: $$(wc -l < $<) names, as removed"

# MUTANT PROOFS ON THE PATCHED RTL
# The ECO's mutant draw has release 1.0's survivors; the same proofs run on the patched copy
.PHONY: eco-mutant-proofs

eco-mutant-proofs: $(ECO_SRC)/applied
	NUC_PROOF_RTL=$(ECO_SRC)/rtl python3 tests/proofs/mutant_proofs.py --work $(ECO_DIR)/proofs
