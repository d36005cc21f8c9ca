# MUTANT PROOFS
# Mutants that no input tells from the RTL, each shown equal by a sequential equivalence
# proof on its own unit, beside a control change that the same proof must catch. CI runs
# the quick set, which leaves out the parts that take minutes.
PROOF_DIR := build/proofs

.PHONY: mutant-proofs mutant-proofs-quick

mutant-proofs: | build
	python3 tests/proofs/mutant_proofs.py --work $(PROOF_DIR)

mutant-proofs-quick: | build
	python3 tests/proofs/mutant_proofs.py --work $(PROOF_DIR)-quick --quick
