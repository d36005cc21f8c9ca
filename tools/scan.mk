# SCAN SHIFT SIMULATION
# The bench runs twice on the same netlist: in poppy's four states with the
# kit's cell models, from unknown flops, and in Verilator with cell models that
# Yosys writes from the cells' Liberty view, with random flops. That view gives
# the clock gate as a state table, which Yosys leaves out, so the bench's own
# model stands in for it. Both take the kit's functional SRAM models.
SCAN_VERILATOR ?= verilator
SCAN_YOSYS ?= yosys
SCAN_NETLIST_SHELL ?= openroad
SCAN_SEED ?= 1
SCAN_LIBERTY := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SCAN_KIT_CELLS = $(addprefix $(KIT)/sg13g2_stdcell/verilog/, sg13g2_udp.v sg13g2_stdcell.v)
SCAN_SRAM_MODELS = $(addprefix $(KIT)/sg13g2_sram/verilog/, \
	RM_IHPSG13_1P_1024x64_c2_bm_bist.v RM_IHPSG13_1P_1024x32_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v)
SCAN_BINARY := $(SCAN_DIR)/obj/scan_shift_tb

SCAN_FOURSTATE_RUN = $(POPPY) sim --threads 2 --build-threads 2 -DFUNCTIONAL -nospecify --top scan_shift_tb \
	tb/scan_shift_tb.sv $(SCAN_DIR)/nuc_scan.v $(SCAN_KIT_CELLS) $(SCAN_SRAM_MODELS)
SCAN_TWOSTATE_RUN = $(SCAN_BINARY) +verilator+rand+reset+2 +verilator+seed+$(SCAN_SEED)

.PHONY: scan-netlist-source

scan-netlist-source:

# The netlist keeps its date while the DEF gives the same one, so the bench is not rebuilt
$(SCAN_DIR)/nuc_scan.v: $(SCAN_DEF) scan-netlist-source | build
	mkdir -p $(SCAN_DIR)
	SCAN_DEF=$(SCAN_DEF) SCAN_NETLIST=$(SCAN_DIR)/nuc_scan.new.v \
		$(SCAN_NETLIST_SHELL) -no_init -threads 3 -exit scripts/scan_netlist.tcl > $(SCAN_DIR)/netlist.log 2>&1 \
		&& grep -q '^scan netlist: [0-9]* instances written' $(SCAN_DIR)/netlist.log \
		|| { tail -n 20 $(SCAN_DIR)/netlist.log; rm -f $(SCAN_DIR)/nuc_scan.new.v; exit 1; }
	cmp -s $(SCAN_DIR)/nuc_scan.new.v $@ && rm $(SCAN_DIR)/nuc_scan.new.v || mv $(SCAN_DIR)/nuc_scan.new.v $@

$(SCAN_DIR)/cells.v: $(SCAN_LIBERTY) | build
	mkdir -p $(SCAN_DIR)
	$(SCAN_YOSYS) -q -p "read_liberty -ignore_miss_func $(SCAN_LIBERTY); write_verilog -noattr $@" > $(SCAN_DIR)/cells.log 2>&1 \
		|| { rm -f $@; tail -n 20 $(SCAN_DIR)/cells.log; exit 1; }

$(SCAN_BINARY): tb/scan_shift_tb.sv tb/sg13g2_slgcp_1.sv $(SCAN_DIR)/cells.v $(SCAN_DIR)/nuc_scan.v
	$(SCAN_VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
		--x-initial unique --x-assign unique -j 3 --Mdir $(SCAN_DIR)/obj --top-module scan_shift_tb -o scan_shift_tb \
		tb/scan_shift_tb.sv tb/sg13g2_slgcp_1.sv $(SCAN_DIR)/cells.v $(SCAN_DIR)/nuc_scan.v $(SCAN_SRAM_MODELS) \
		> $(SCAN_DIR)/build.log 2>&1 || { grep -m 20 '%Error' $(SCAN_DIR)/build.log; exit 1; }
