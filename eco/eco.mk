# ECO 1: THE WRITE STREAM BOUNDED TO THE PROGRAMMED FRAME
# Release 1.0's RTL and bench stay frozen. The ECO's RTL and bench are patches that make applies to a
# copy in build/eco1/src, which configuration nuc_eco1 names.
ECO_DIR := build/eco1
ECO_SRC := $(ECO_DIR)/src
ECO_CONFIG := signoff/nuc_eco1.toml
ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_TB_SOURCES := $(sort $(wildcard tb/*.sv tb/*.svh))

.PHONY: eco-src eco-lint eco-bench

eco-src: $(ECO_SRC)/applied

$(ECO_SRC)/applied: eco/rtl.patch eco/tb.patch $(RTL_FILES) $(ECO_TB_SOURCES) | build
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	patch -d $(ECO_SRC) -p1 -s --no-backup-if-mismatch < eco/rtl.patch
	test ! -s eco/tb.patch || patch -d $(ECO_SRC) -p1 -s --no-backup-if-mismatch < eco/tb.patch
	touch $@

$(ECO_RTL_FILES): $(ECO_SRC)/applied

eco-lint: $(ECO_SRC)/applied
	verilator --lint-only -Wno-SPECIFYIGN --top-module nuc $(ECO_RTL_FILES) $(SRAM_MODELS)

eco-bench: $(ECO_SRC)/applied | build
	signoff run $(ECO_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff-eco1-bench -j $(BENCH_CORES)
