# TOOLS
GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
OPENROAD_EXE ?= $(LAYPNR)
POPPY ?= poppy
EQCHECK ?= eqcheck

# SYNTHESIS
# The script sets eight threads and reads the SDC helper from the sign-off install
SYNTH_DIR := build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/nuc_synth.v
SYNTH_SDC := constraints/nuc_func.sdc

$(SYNTH_NETLIST): tools/synth.tcl $(SYNTH_SDC) $(RTL_FILES) | build
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)/reports
	$(GATESYN) tools/synth.tcl $(SYNTH_DIR) $(STAGES) $(SYNTH_SDC) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -n 40 $(SYNTH_DIR)/synth.log; exit 1; }
