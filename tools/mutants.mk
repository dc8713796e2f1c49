# Equivalence of mutated RTL with the frozen RTL, included by tools.mk
# make mutant-equivalence proves every numbered patch of tests/cases/mutants, and
# make mutant-equivalence MUTANTS=name takes any other patch of that folder, and MUTANT_UNIT
# proves another unit than the patch names (give MUTANT_DIR too, to keep both verdicts).

MUTANT_DIR     ?= build/cssrx/mutants
MUTANT_THREADS ?= 2
MUTANT_WALL_S  ?= 1800
MUTANT_CASES   := tests/cases/mutants
MUTANTS        ?= $(sort $(basename $(notdir $(wildcard $(MUTANT_CASES)/[0-9]*.patch))))

.PHONY: mutant-equivalence
mutant-equivalence: $(foreach mutant,$(MUTANTS),$(MUTANT_DIR)/$(mutant)/verdict)
	@for mutant in $(MUTANTS); do printf '%-16s %s\n' "$$mutant" "$$(cat $(MUTANT_DIR)/$$mutant/verdict)"; done
	@! grep -L "^equivalent" $(foreach mutant,$(MUTANTS),$(MUTANT_DIR)/$(mutant)/verdict) | grep .

# The verdict is kept whatever it is, and the summary above fails on any but equivalent.
$(MUTANT_DIR)/%/verdict: $(MUTANT_CASES)/%.patch $(RTL_FILES) tools/synth_unit.tcl tools/mutant_proof.sh
	MUTANT_THREADS=$(MUTANT_THREADS) MUTANT_WALL_S=$(MUTANT_WALL_S) NUM_LANES=$(NUM_LANES) MUTANT_UNIT="$(MUTANT_UNIT)" \
	    bash tools/mutant_proof.sh $< $(MUTANT_DIR)/$* || test -s $@
