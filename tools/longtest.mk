# LONG TEST SIMULATION
# Built like the sign-off bench, with the kit's functional SRAM models
LONGTEST_VERILATOR ?= verilator
LONGTEST_SEED ?= 1
LONGTEST_SRAM_MODELS = $(addprefix $(KIT)/sg13g2_sram/verilog/, \
	RM_IHPSG13_1P_1024x64_c2_bm_bist.v RM_IHPSG13_1P_1024x32_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v)
LONGTEST_BINARY := $(LONGTEST_DIR)/obj/nuc_long_tb
LONGTEST_BENCH := $(LONGTEST_TB_DIR)/nuc_tb_pkg.sv $(LONGTEST_TB_DIR)/nuc_long_tb.sv
LONGTEST_RUN = $(abspath $(LONGTEST_BINARY)) +verilator+rand+reset+2 +verilator+seed+$(LONGTEST_SEED)

$(LONGTEST_BINARY): $(LONGTEST_BENCH) $(LONGTEST_RTL) | build
	mkdir -p $(LONGTEST_DIR)
	$(LONGTEST_VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
		--x-initial unique --x-assign unique -j 3 --Mdir $(LONGTEST_DIR)/obj --top-module nuc_long_tb -o nuc_long_tb \
		$(LONGTEST_SRAM_MODELS) $(LONGTEST_RTL) $(LONGTEST_BENCH) \
		> $(LONGTEST_DIR)/build.log 2>&1 || { grep -m 20 '%Error' $(LONGTEST_DIR)/build.log; exit 1; }
