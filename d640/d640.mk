# DERIVATIVE NUC_640
# Release 1.1's function for lines of at most 1024 pixels, on 512-word line memories. Its RTL and bench
# are release 1.1's patched copies with the derivative's own patches applied on top, in build/640/src.
D640_DIR := build/640
D640_SRC := $(D640_DIR)/src
D640_WRAPPERS := d640/rtl/nuc_sram_512x32.sv d640/rtl/nuc_sram_512x64.sv
D640_RTL_FILES := $(addprefix $(D640_SRC)/,$(sort $(filter-out rtl/nuc_sram_1024x32.sv rtl/nuc_sram_1024x64.sv,$(RTL_FILES)) \
	rtl/nuc_sram_512x32.sv rtl/nuc_sram_512x64.sv))
D640_TB_SOURCES := $(sort $(wildcard tb/*.sv tb/*.svh))
D640_SRAM_MODELS := $(addprefix $(KIT)/sg13g2_sram/verilog/, \
	RM_IHPSG13_1P_512x64_c2_bm_bist.v RM_IHPSG13_1P_512x32_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v)

.PHONY: d640-src d640-lint d640-reset-x

d640-src: $(D640_SRC)/rtl.applied $(D640_SRC)/tb.applied

# RTL and bench are copied apart, so that a change of the bench leaves the netlists built from the RTL.
# The 1024-word wrappers leave the copy, so that no file of it names the larger macros.
$(D640_SRC)/rtl.applied: eco/rtl.patch d640/rtl.patch $(D640_WRAPPERS) $(RTL_FILES) | build
	rm -rf $(D640_SRC)/rtl $@
	mkdir -p $(D640_SRC)
	cp -r rtl $(D640_SRC)/
	patch -d $(D640_SRC) -p1 -s --no-backup-if-mismatch < eco/rtl.patch
	patch -d $(D640_SRC) -p1 -s --no-backup-if-mismatch < d640/rtl.patch
	rm -f $(D640_SRC)/rtl/nuc_sram_1024x32.sv $(D640_SRC)/rtl/nuc_sram_1024x64.sv
	cp $(D640_WRAPPERS) $(D640_SRC)/rtl/
	touch $@

$(D640_SRC)/tb.applied: eco/tb.patch $(wildcard d640/tb.patch) $(D640_TB_SOURCES) | build
	rm -rf $(D640_SRC)/tb $@
	mkdir -p $(D640_SRC)
	cp -r tb $(D640_SRC)/
	test ! -s eco/tb.patch || patch -d $(D640_SRC) -p1 -s --no-backup-if-mismatch < eco/tb.patch
	test ! -s d640/tb.patch || patch -d $(D640_SRC) -p1 -s --no-backup-if-mismatch < d640/tb.patch
	touch $@

$(D640_RTL_FILES): $(D640_SRC)/rtl.applied
$(addprefix $(D640_SRC)/,$(D640_TB_SOURCES)): $(D640_SRC)/tb.applied

d640-lint: $(D640_SRC)/rtl.applied
	verilator --lint-only -Wno-SPECIFYIGN --top-module nuc $(D640_RTL_FILES) $(D640_SRAM_MODELS)

d640-reset-x: $(D640_SRC)/rtl.applied
	$(MAKE) --no-print-directory reset-x RTL_FILES="$(D640_RTL_FILES)" FOURSTATE_DIR=$(D640_DIR)/fourstate \
		FOURSTATE_SRAM_MODELS="$(D640_SRAM_MODELS)"

# LONG TEST
# Three whole 640x512 frames at the reset values of EXP_WIDTH and EXP_HEIGHT, latency on every pixel and beat.
# The bench opens build/longtest/ below the folder that it runs in, so it runs in run/, where that path
# leads back to the derivative's own folder.
.PHONY: d640-longtest

d640-longtest: $(D640_SRC)/rtl.applied $(D640_SRC)/tb.applied
	mkdir -p $(D640_DIR)/longtest/run/build
	ln -sfn ../.. $(D640_DIR)/longtest/run/build/longtest
	$(MAKE) --no-print-directory longtest LONGTEST_DIR=$(D640_DIR)/longtest LONGTEST_RUN_DIR=$(D640_DIR)/longtest/run \
		LONGTEST_TB_DIR=$(D640_SRC)/tb LONGTEST_RTL="$(D640_RTL_FILES)" LONGTEST_ARRAY=nuc_640 \
		LONGTEST_SRAM_MODELS="$(D640_SRAM_MODELS)"
