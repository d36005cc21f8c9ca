# RELEASE 1.3 SYNTHESIS
# The patched RTL of ECO 1 through gatesyn at the grade's period, with the SRAM clocks' lead
R133_SYNTH_DIR := build/133/synth
R133_SYNTH_NETLIST := $(R133_SYNTH_DIR)/nuc_synth.v

$(R133_SYNTH_NETLIST): tools/synth_133.tcl constraints/nuc_133_func.sdc $(ECO_SRC)/applied | build
	rm -rf $(R133_SYNTH_DIR)
	mkdir -p $(R133_SYNTH_DIR)/reports
	$(GATESYN) tools/synth_133.tcl $(R133_SYNTH_DIR) $(STAGES) constraints/nuc_133_func.sdc $(ECO_RTL_FILES) \
		> $(R133_SYNTH_DIR)/synth.log 2>&1 || { tail -n 40 $(R133_SYNTH_DIR)/synth.log; exit 1; }

# RELEASE 1.3 LAYOUT
# The router's own bounds on the clock tree and its settings after the tree, as release 1.2's
R133_CTS_ARGS = $(LP_CTS_ARGS)
R133_SETTINGS = $(LP_SETTINGS)

# RELEASE 1.3 EQUIVALENCE
# As release 1.2's, with the hints that synthesis wrote at the grade's period
R133_EQ_SETTINGS = EQ_HINTS=$(R133_SYNTH_DIR)/hints EQ_CONSTANTS='{scan_en: 0, test_mode: 0}'
