# EQUIVALENCE
# eqcheck refuses paths through links and inputs in its own folder, so it runs
# in the real folder behind build/ with its inputs one folder below.
EQ_NETLIST ?= $(SYNTH_NETLIST)
EQ_HINTS ?= $(SYNTH_DIR)/hints
EQ_NAME ?= synth
EQ_RTL ?= $(RTL_FILES)
# A netlist whose clock gates already have their test enable on test_mode needs test_mode: 0 as well
EQ_CONSTANTS ?= {scan_en: 0}
comma := ,
empty :=
space := $(empty) $(empty)
EQ_LIBERTY := $(subst $(space),$(comma)$(space),$(foreach lib,$(SLOW_LIBS),'$(lib)'))

equivalence: $(EQ_NETLIST) tools/eqcheck_job.yaml tools/eqcheck_netlist.py | build
	rm -rf build/equivalence/$(EQ_NAME)
	mkdir -p build/equivalence/$(EQ_NAME)/in
	$(GATESYN) ref --top nuc -G STAGES=$(STAGES) $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
		-o build/equivalence/$(EQ_NAME)/in/ref.v --findings build/equivalence/$(EQ_NAME)/in/ref.findings $(EQ_RTL) \
		> build/equivalence/$(EQ_NAME)/ref.log 2>&1 || { tail -n 20 build/equivalence/$(EQ_NAME)/ref.log; exit 1; }
	python3 tools/eqcheck_netlist.py --top nuc --remove-port scan_out $(EQ_NETLIST) build/equivalence/$(EQ_NAME)/in/net.v
	cp -r $(EQ_HINTS) build/equivalence/$(EQ_NAME)/in/hints
	sed -e "s|@LIBERTY@|$(EQ_LIBERTY)|" -e "s|@CONSTANTS@|$(EQ_CONSTANTS)|" tools/eqcheck_job.yaml \
		> build/equivalence/$(EQ_NAME)/job.yaml
	cd $$(cd build/equivalence/$(EQ_NAME) && pwd -P) && $(EQCHECK) --config job.yaml
