# ECO SYNTHESIS
# The patched RTL of ECO 1 goes through gatesyn with release 1.0's script, settings and constraints
$(ECO_SYNTH_NETLIST): tools/synth.tcl $(SYNTH_SDC) $(ECO_SRC)/applied | build
	rm -rf $(ECO_SYNTH_DIR)
	mkdir -p $(ECO_SYNTH_DIR)/reports
	$(GATESYN) tools/synth.tcl $(ECO_SYNTH_DIR) $(STAGES) $(SYNTH_SDC) $(ECO_RTL_FILES) > $(ECO_SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -n 40 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
