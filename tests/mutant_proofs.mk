# Property proofs of mutants: each tests/cases/mutants/NUMBER.sby with its NUMBER.patch
# make mutant-proofs runs all of them, MUTANT_PROOFS="91" picks some.

MUTANT_PROOF_DIR   ?= build/cssrx/mutant_proofs
MUTANT_PROOF_CASES := tests/cases/mutants
MUTANT_PROOFS      ?= $(sort $(basename $(notdir $(wildcard $(MUTANT_PROOF_CASES)/*.sby))))

.PHONY: mutant-proofs
mutant-proofs: $(foreach mutant,$(MUTANT_PROOFS),$(MUTANT_PROOF_DIR)/$(mutant)/verdict)
	@cat $^
	@! grep -h -v "as expected" $^ | grep .

# Task proof must pass, free (without the property that the testbench asserts) must find a
# difference and reach must cover its target. Any other status, a time-out included, fails.
$(MUTANT_PROOF_DIR)/%/verdict: $(MUTANT_PROOF_CASES)/%.sby $(MUTANT_PROOF_CASES)/%.patch \
        $(wildcard $(MUTANT_PROOF_CASES)/*_*.sv) $(RTL_FILES)
	rm -rf $(dir $@)
	mkdir -p $(dir $@)/mutated
	cp rtl/*.v $(dir $@)
	cp -r rtl $(dir $@)/mutated/
	patch --quiet --forward --no-backup-if-mismatch -p1 -d $(dir $@)/mutated < $(MUTANT_PROOF_CASES)/$*.patch
	for file in $$(cd $(dir $@)/mutated/rtl && ls *.v); do \
	    cmp -s rtl/$$file $(dir $@)/mutated/rtl/$$file || \
	        sed -E 's/^module ([A-Za-z_0-9]+)/module \1_mutant/' $(dir $@)/mutated/rtl/$$file \
	            > $(dir $@)/$${file%.v}_mutant.v; \
	done
	cp $< $(wildcard $(MUTANT_PROOF_CASES)/$*_*.sv) $(dir $@)
	cd $(dir $@) && for task in proof free reach; do \
	    start=$$SECONDS; \
	    sby -f $*.sby $$task > $$task.log 2>&1; \
	    status=$$(awk 'NR == 1 {print $$1}' $*_$$task/status 2>/dev/null); \
	    case $$task:$$status in \
	        proof:PASS | free:FAIL | reach:PASS) word="as expected" ;; \
	        *) word="unexpected" ;; \
	    esac; \
	    echo "$* $$task: $${status:-no status} $$word ($$((SECONDS - start)) s)" >> verdict; \
	done
