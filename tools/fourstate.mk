# FOUR-STATE RESET SIMULATION
# poppy simulates in four states by default, so registers and SRAM words start at X.
# The run must end on its pass line, so a simulator that stops early fails too.
FOURSTATE_DIR := build/fourstate
FOURSTATE_OPTIONS := sim --threads 2 --build-threads 2 -DFUNCTIONAL --top reset_x_tb
FOURSTATE_SRAM_MODELS := $(addprefix $(KIT)/sg13g2_sram/verilog/, \
	RM_IHPSG13_1P_1024x64_c2_bm_bist.v RM_IHPSG13_1P_1024x32_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v)
FOURSTATE_CELL_MODELS := $(addprefix $(KIT)/sg13g2_stdcell/verilog/, sg13g2_udp.v sg13g2_stdcell.v)
RESET_X_NETLIST ?= $(SYNTH_NETLIST)

.PHONY: reset-x reset-x-netlist

reset-x: | build
	mkdir -p $(FOURSTATE_DIR)
	$(POPPY) $(FOURSTATE_OPTIONS) tb/reset_x_tb.sv $(RTL_FILES) $(FOURSTATE_SRAM_MODELS) \
		> $(FOURSTATE_DIR)/rtl.log 2>&1 && grep -q '^RESET X PASS' $(FOURSTATE_DIR)/rtl.log \
		|| { tail -n 30 $(FOURSTATE_DIR)/rtl.log; exit 1; }
	grep '^RESET X' $(FOURSTATE_DIR)/rtl.log

# Cell timing is left out, as the check is about values after reset
reset-x-netlist: | build
	mkdir -p $(FOURSTATE_DIR)
	test -f $(RESET_X_NETLIST)
	$(POPPY) $(FOURSTATE_OPTIONS) -nospecify tb/reset_x_tb.sv $(RESET_X_NETLIST) $(FOURSTATE_CELL_MODELS) $(FOURSTATE_SRAM_MODELS) \
		> $(FOURSTATE_DIR)/netlist.log 2>&1 && grep -q '^RESET X PASS' $(FOURSTATE_DIR)/netlist.log \
		|| { tail -n 30 $(FOURSTATE_DIR)/netlist.log; exit 1; }
	grep '^RESET X' $(FOURSTATE_DIR)/netlist.log
