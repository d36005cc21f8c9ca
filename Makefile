STAGES ?= 4
RTL_FILES := $(sort $(wildcard rtl/*.sv))
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SLOW_LIBS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib \
	$(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_1024x32_c2_bm_bist_slow_1p08V_125C.lib
SIGNOFF_CONFIG := signoff/nuc.toml

.PHONY: all model rom lint bench synth area early early-place eqcheck eqcheck-final fanout-routed scan-shift-routed layout-checks signoff ci clean
.DELETE_ON_ERROR:

all: lint synth

# BUILD FOLDER
# In a fresh checkout build/ is a link into a cache that is not there, so it becomes a plain folder
build:
	test -d build || { rm -f build; mkdir build; }

include tools/tools.mk
include tools/eqcheck.mk
include scripts/checks.mk
-include scripts/verify.mk

# MODEL
model:
	python3 -m pytest -q -p no:cacheprovider model

# Regenerates the reciprocal square root ROM and compares it with the committed one
rom: | build
	mkdir -p build/rom
	python3 model/rsqrt_table.py --rom build/rom/nuc_rsqrt_rom.sv > build/rom/table.txt
	diff -u rtl/nuc_rsqrt_rom.sv build/rom/nuc_rsqrt_rom.sv

# RTL
SRAM_MODELS := $(addprefix $(KIT)/sg13g2_sram/verilog/, \
	RM_IHPSG13_1P_1024x64_c2_bm_bist.v RM_IHPSG13_1P_1024x32_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v)

lint:
	verilator --lint-only -Wno-SPECIFYIGN --top-module nuc $(RTL_FILES) $(SRAM_MODELS)

bench: | build
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff-bench -j 4

# SYNTHESIS
UNIT_AREA := $(SYNTH_DIR)/reports/unit_area.rst

synth: $(SYNTH_NETLIST) $(UNIT_AREA)

$(UNIT_AREA): $(SYNTH_NETLIST) scripts/unit_area.py
	python3 scripts/unit_area.py $(addprefix --liberty ,$(SLOW_LIBS)) $(SYNTH_NETLIST) > $@

area: $(UNIT_AREA)
	cat $(UNIT_AREA)

early: $(SYNTH_NETLIST)
	signoff run $(SIGNOFF_CONFIG) --early $(SYNTH_NETLIST) --out build/signoff-early -j 4

# The placed design carries the scan ports and chains that the shift mode names
early-place: build/flow/nuc_placed.def
	signoff run $(SIGNOFF_CONFIG) --early build/flow/nuc_placed.def --out build/signoff-early-place -j 4

# LAYOUT
SIGNOFF_STEPS := model rom lint synth eqcheck checks
-include flow/flow.mk

# ROUTED DESIGN
# The routed netlist against the RTL, with scan held off, and the stage registers' fanout
eqcheck-final: finish
	$(MAKE) --no-print-directory eqcheck EQ_NETLIST=build/flow/6_final.v EQ_NAME=final \
		EQ_CONSTANTS='{scan_en: 0, test_mode: 0}'

fanout-routed: finish
	$(MAKE) --no-print-directory fanout FANOUT_NETLIST=build/layout/nuc.def

# Constraints, macros, supplies, wiring, router rules and slack of the routed design, by the sign-off
# command, with the open items of signoff/pending
layout-checks: finish
	signoff run $(SIGNOFF_CONFIG) --only sdc,constrained,exceptions,placement,macros,grid,routing,slack \
		--out build/signoff-layout -j 4

# CONTINUOUS INTEGRATION
# Bench, mutants and lock on the RTL, then the full-size flow through routing, with its checks
CI_STEPS := model rom lint bench synth eqcheck checks place floorplan-check early-place \
	finish eqcheck-final fanout-routed scan-shift-routed layout-checks

# Every chain of the routed layout shifts its own pattern through
scan-shift-routed: finish
	$(MAKE) --no-print-directory scan-shift SCAN_DEF=build/layout/nuc.def

ci: $(CI_STEPS)

SIGNOFF_STEPS += eqcheck-final fanout-routed scan-shift-routed longtest clock-tree

# SIGN-OFF
# Rebuilds every step, runs the project's own checks, then the whole sign-off
signoff: $(SIGNOFF_STEPS)
	signoff run $(SIGNOFF_CONFIG) -j 4

clean:
	rm -rf $(SYNTH_DIR) build/rom build/eqcheck build/signoff-bench build/signoff-early
