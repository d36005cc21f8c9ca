# SLACK BY PATH CLASS
# Tables for a run record from a sign-off timing run: slack by class from its timing folder, then the
# worst path of each class timed again on the same layout and parasitics, with the SRAM read leads and
# clock chains at the slow corner. The defaults are release 1.2's layout under the 133 MHz limits.
SPEED_DIR ?= build/speed1
SPEED_TIMING ?= $(SPEED_DIR)/out/timing
SPEED_PARASITICS ?= $(SPEED_DIR)/out/parasitics
SPEED_DEF ?= build/lp/layout/nuc.def
SPEED_SDC ?= constraints/nuc_133_func.sdc
SPEED_CTS_LOG ?= build/lp/flow/cts.log
SPEED_STA ?= openroad
SPEED_THREADS ?= 4
SPEED_PATHS := $(SPEED_DIR)/paths

.PHONY: speed-timing speed-power speed-classes speed-paths

# Sign-off's power check on release 1.2's layout with the bench's workload at 7.5 ns
speed-power: $(SPEED_DIR)/nuc_133.toml
	signoff run $(SPEED_DIR)/nuc_133.toml --only power --out $(SPEED_DIR)/power -j 4 > $(SPEED_DIR)/power.log 2>&1
	grep -a 'power_mw=' $(SPEED_DIR)/power.log

# Release 1.3's configuration pointed at release 1.2's synthesized netlist and layout
$(SPEED_DIR)/nuc_133.toml: signoff/nuc_133.toml | build
	mkdir -p $(SPEED_DIR)
	sed -e 's#build/133/synth/#build/eco1/synth/#' -e 's#build/133/layout/#build/lp/layout/#g' $< > $@
	grep -q '^def = "build/lp/layout/nuc.def"$$' $@

# Sign-off's timing check on release 1.2's layout. The check fails on setup; the run is kept when its
# timing tables are there.
speed-timing: $(SPEED_DIR)/nuc_133.toml
	signoff run $(SPEED_DIR)/nuc_133.toml --only timing --out $(SPEED_DIR)/out -j 4 > $(SPEED_DIR)/timing.log 2>&1; \
		grep -a '^PASS  slack\|^FAIL  slack' $(SPEED_DIR)/timing.log \
		&& test -s $(SPEED_TIMING)/func/slow_1p08V_125C/sta.tsv

speed-classes: | build
	mkdir -p $(SPEED_PATHS)
	python3 scripts/slack_classes.py $(SPEED_TIMING) --srams --paths $(SPEED_PATHS)/worst_paths.tsv \
		> $(SPEED_PATHS)/classes.rst
	cat $(SPEED_PATHS)/classes.rst

# The SRAM chains' fitted stage and wire delays are the ones that the clock tree step printed
speed-paths: speed-classes
	fit=$$(sed -n 's/^sram clock: chains take \([0-9.]*\) ns a stage and \([0-9.]*\) ns a millimetre$$/\1 \2/p' \
		$(SPEED_CTS_LOG)); \
	test -n "$$fit" || { echo "speed paths: no chain fit in $(SPEED_CTS_LOG)"; exit 1; }; \
	for corner in slow fast; do \
		SPEED_CORNER=$$corner SPEED_DEF=$(SPEED_DEF) SPEED_SDC=$(SPEED_SDC) \
		SPEED_SPEF=$$(ls $(SPEED_PARASITICS)/$${corner}_*.spef) SPEED_PATHS=$(SPEED_PATHS)/worst_paths.tsv \
		SPEED_CHAIN_STAGE=$${fit% *} SPEED_CHAIN_WIRE=$${fit#* } \
		$(SPEED_STA) -no_init -threads $(SPEED_THREADS) -exit scripts/class_paths.tcl \
			> $(SPEED_PATHS)/class_paths_$$corner.log 2>&1 \
		&& grep -q '^class paths: done' $(SPEED_PATHS)/class_paths_$$corner.log \
		|| { grep -v '^\[INFO' $(SPEED_PATHS)/class_paths_$$corner.log | tail -n 20; exit 1; }; \
		sed -n '/^class paths: /,$$p' $(SPEED_PATHS)/class_paths_$$corner.log | grep -v '^\[INFO'; \
	done

# CLOCK ARRIVAL SPLIT
# The mean clk arrival over the registers, split into the tree's cell and wire delays and the wire by
# depth, at both corners, on a routed DEF with sign-off's parasitics
SPLIT_DEF ?= build/133/layout/nuc.def
SPLIT_PARASITICS ?= build/signoff/nuc_133/parasitics
SPLIT_SDC ?= constraints/nuc_133_func.sdc
SPLIT_DIR ?= build/133/split

.PHONY: clock-split

clock-split: | build
	mkdir -p $(SPLIT_DIR)
	for corner in slow fast; do \
		SPLIT_CORNER=$$corner SPLIT_DEF=$(SPLIT_DEF) SPLIT_SDC=$(SPLIT_SDC) \
		SPLIT_SPEF=$$(ls $(SPLIT_PARASITICS)/$${corner}_*.spef) \
		$(SPEED_STA) -no_init -threads 2 -exit scripts/clock_split.tcl > $(SPLIT_DIR)/$$corner.log 2>&1 \
		&& grep -q '^clock split: done' $(SPLIT_DIR)/$$corner.log \
		|| { grep -v '^\[INFO' $(SPLIT_DIR)/$$corner.log | tail -n 5; exit 1; }; \
		grep '^clock split: ' $(SPLIT_DIR)/$$corner.log; \
	done
