# LONG TEST AND SCAN SHIFT
# Both run outside the sign-off bench. The rules that name the simulator are in tools/.
LONGTEST_DIR := build/longtest
LONGTEST_FRAMES ?= 3
LONGTEST_ARRAY ?= 1.0
LONGTEST_BLANKING ?= 240
LONGTEST_RTL ?= $(RTL_FILES)
LONGTEST_TB_DIR ?= tb
LONGTEST_RUN_DIR ?= .

SCAN_DIR := build/scan
SCAN_DEF ?= build/flow/3_place.def
SCAN_REPORT ?= build/flow/3_scan_chains.rpt

include tools/longtest.mk
include tools/scan.mk

.PHONY: longtest longtest-vectors scan-shift

# LONG TEST
# Full 1280x1024 frames at the nominal line period, each reading what the one before wrote.
# LONGTEST_ARRAY=nuc_640 gives the derivative's 640x512 frames at the reset bounds.
# The model's data is written at every run and never committed.
longtest-vectors: | build
	mkdir -p $(LONGTEST_DIR)
	python3 scripts/longtest_vectors.py --out $(LONGTEST_DIR) --frames $(LONGTEST_FRAMES) --array $(LONGTEST_ARRAY) \
		> $(LONGTEST_DIR)/vectors.log
	cat $(LONGTEST_DIR)/vectors.log

# The bench reads its vectors from build/longtest/ below the folder that it runs in
longtest: longtest-vectors $(LONGTEST_BINARY)
	start=$$(date +%s); \
	(cd $(LONGTEST_RUN_DIR) && $(LONGTEST_RUN) +blanking=$(LONGTEST_BLANKING)) > $(LONGTEST_DIR)/run.log 2>&1; \
	echo "long test: $$(( $$(date +%s) - start )) s of simulation"
	grep -v '^-' $(LONGTEST_DIR)/run.log | tail -n 8
	test "$$(grep -v '^-' $(LONGTEST_DIR)/run.log | tail -n 1)" = "LONG TEST PASS"

# SCAN SHIFT
# The bench compares the lengths that it measures with the stitching report's, written one a line.
# Each run must end on its pass line, so a simulator that stops early fails.
scan-shift: $(SCAN_DIR)/nuc_scan.v $(SCAN_BINARY) $(SCAN_REPORT)
	awk 'NR > 1 && NF { printf "%x\n", $$2 }' $(SCAN_REPORT) > $(SCAN_DIR)/chain_lengths.hex
	test "$$(wc -l < $(SCAN_DIR)/chain_lengths.hex)" -eq 16 || { echo "$(SCAN_REPORT) does not list 16 chains"; exit 1; }
	start=$$(date +%s); \
	$(SCAN_FOURSTATE_RUN) +lengths=$(SCAN_DIR)/chain_lengths.hex > $(SCAN_DIR)/fourstate.log 2>&1; \
	middle=$$(date +%s); \
	$(SCAN_TWOSTATE_RUN) +lengths=$(SCAN_DIR)/chain_lengths.hex > $(SCAN_DIR)/twostate.log 2>&1; \
	echo "scan shift: $$(( middle - start )) s in four states, $$(( $$(date +%s) - middle )) s in two states"
	for run in fourstate twostate; do echo "$$run:"; grep -v '^-' $(SCAN_DIR)/$$run.log | grep -v 'warning'; done
	test "$$(tail -n 1 $(SCAN_DIR)/fourstate.log)" = "SCAN SHIFT PASS"
	test "$$(grep -v '^-' $(SCAN_DIR)/twostate.log | tail -n 1)" = "SCAN SHIFT PASS"
