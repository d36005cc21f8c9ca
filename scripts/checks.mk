# PROJECT CHECKS
CHECKS_DIR := build/checks
CHECK_LEFS := $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	$(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef \
	$(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_1024x32_c2_bm_bist.lef
STA_SHELL ?= openroad

include tools/fourstate.mk

.PHONY: checks fanout clock-tree tm2-spacing ir-feeds

checks: fanout reset-x

# FANOUT
# Reads a Verilog netlist or a DEF; the limit applies to the routed design
FANOUT_NETLIST ?= $(SYNTH_NETLIST)

fanout: $(FANOUT_NETLIST) | build
	mkdir -p $(CHECKS_DIR)
	python3 scripts/check_fanout.py $(FANOUT_NETLIST) --lef $(CHECK_LEFS) > $(CHECKS_DIR)/fanout.txt; \
		status=$$?; cat $(CHECKS_DIR)/fanout.txt; exit $$status

# CLOCK TREE
# Figures only, but for an optional window ("min max" in ns) for each corner on the mean clk arrival at
# the port registers; give both SPEF files for extracted wires
CLOCK_TREE_DEF ?= build/layout/nuc.def
CLOCK_TREE_SDC ?= constraints/nuc_func.sdc
CLOCK_TREE_SPEF_SLOW ?=
CLOCK_TREE_SPEF_FAST ?=
CLOCK_TREE_PORT_WINDOW_SLOW ?=
CLOCK_TREE_PORT_WINDOW_FAST ?=

clock-tree: $(CLOCK_TREE_DEF) $(CLOCK_TREE_SDC) $(CLOCK_TREE_SPEF_SLOW) $(CLOCK_TREE_SPEF_FAST) | build
	mkdir -p $(CHECKS_DIR)
	CLOCK_TREE_DEF=$(CLOCK_TREE_DEF) CLOCK_TREE_SDC=$(CLOCK_TREE_SDC) \
		CLOCK_TREE_SPEF_SLOW=$(CLOCK_TREE_SPEF_SLOW) CLOCK_TREE_SPEF_FAST=$(CLOCK_TREE_SPEF_FAST) \
		CLOCK_TREE_PORT_WINDOW_SLOW="$(CLOCK_TREE_PORT_WINDOW_SLOW)" CLOCK_TREE_PORT_WINDOW_FAST="$(CLOCK_TREE_PORT_WINDOW_FAST)" \
		$(STA_SHELL) -no_init -threads 2 -exit scripts/check_clock_tree.tcl > $(CHECKS_DIR)/clock_tree.log 2>&1 \
		&& grep -q '^clock tree report: done' $(CHECKS_DIR)/clock_tree.log \
		|| { grep -v '^\[INFO' $(CHECKS_DIR)/clock_tree.log | tail -n 20; exit 1; }
	sed -n '/^clock tree report on/,$$p' $(CHECKS_DIR)/clock_tree.log

# TOPMETAL2 SPACING
# The kit's recommended rule TM2.bR, which the sign-off decks leave out, on the final GDS
TM2_GDS ?= build/layout/nuc.gds
LAYER_MAP := $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map

tm2-spacing: $(TM2_GDS) | build
	mkdir -p $(CHECKS_DIR)
	python3 scripts/check_tm2_spacing.py $(TM2_GDS) --layer-map $(LAYER_MAP) --report $(CHECKS_DIR)/tm2_spacing.txt

# IR DROP BY FEED
# Figures for the integration notes, with no limit of their own: the drop under four ways of feeding
# the TopMetal1 pins, at the typical corner with the flow's parasitics and default activity
IR_FEEDS := pins crossings-100 crossings-200 ends

ir-feeds: | build
	for feed in $(IR_FEEDS); do \
		mkdir -p $(CHECKS_DIR)/ir/$$feed; \
		IR_FEED=$${feed%%-*} IR_PITCH=$$(echo $$feed | sed -n 's/.*-//p') IR_DEF=build/layout/nuc.def \
		IR_CORNER=typ_1p20V_25C IR_SDC=constraints/nuc_func.sdc IR_SPEF=$(LAYOUT_RESULTS)/6_final.spef \
		IR_VOLTS=1.2 IR_OUT=$(CHECKS_DIR)/ir/$$feed \
		$(STA_SHELL) -no_init -threads 4 -exit scripts/ir_sources.tcl > $(CHECKS_DIR)/ir/$$feed/run.log 2>&1 \
		&& grep -q '^ir sources: done' $(CHECKS_DIR)/ir/$$feed/run.log \
		|| { tail -n 20 $(CHECKS_DIR)/ir/$$feed/run.log; exit 1; }; \
		grep '^ir sources: \(corner\|feed\)' $(CHECKS_DIR)/ir/$$feed/run.log; \
	done
