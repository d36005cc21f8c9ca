# DERIVATIVE NUC_640 SYNTHESIS
# The derivative's patched RTL through gatesyn with release 1.2's settings and constraints, on the
# 512-word SRAM views
D640_SYNTH_DIR := $(D640_DIR)/synth
D640_SYNTH_NETLIST := $(D640_SYNTH_DIR)/nuc_synth.v
D640_UNIT_AREA := $(D640_SYNTH_DIR)/reports/unit_area.rst
D640_SLOW_LIBS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
	$(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib

.PHONY: d640-synth d640-area

d640-synth: $(D640_SYNTH_NETLIST) $(D640_UNIT_AREA)

$(D640_SYNTH_NETLIST): tools/synth_640.tcl $(SYNTH_SDC) $(D640_SRC)/rtl.applied | build
	rm -rf $(D640_SYNTH_DIR)
	mkdir -p $(D640_SYNTH_DIR)/reports
	$(GATESYN) tools/synth_640.tcl $(D640_SYNTH_DIR) $(STAGES) $(SYNTH_SDC) $(D640_RTL_FILES) \
		> $(D640_SYNTH_DIR)/synth.log 2>&1 || { tail -n 40 $(D640_SYNTH_DIR)/synth.log; exit 1; }

$(D640_UNIT_AREA): $(D640_SYNTH_NETLIST) scripts/unit_area.py
	python3 scripts/unit_area.py $(addprefix --liberty ,$(D640_SLOW_LIBS)) $(D640_SYNTH_NETLIST) > $@

d640-area: $(D640_UNIT_AREA)
	cat $(D640_UNIT_AREA)

# DERIVATIVE LAYOUT
# Release 1.2's bounds on the clock tree and its settings after the tree
D640_CTS_ARGS = $(LP_CTS_ARGS)
D640_SETTINGS = $(LP_SETTINGS)
