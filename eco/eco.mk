# Release 1.3 ECO: the patched copy of the design and its synthesis
# The frozen design's rtl/, tb/, model/ and tests/cases stay those of release 1.2. The ECO's
# patches in eco/ are applied, in name order, to a copy of them in ECO_SOURCE, whose own
# design.json names the copied files. The ECO's sign-off configuration reads that design.
ECO_SOURCE  := build/eco
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED  := design.json eco/copy_design.py $(RTL_FILES) $(wildcard tb/*.sv model/*.py) \
  $(shell find tests/cases -type f 2>/dev/null)
ECO_SYNTH_DIR ?= $(BUILD)/eco_synth

.PHONY: eco-source eco-synth
eco-source: $(ECO_SOURCE)/design.json

$(ECO_SOURCE)/design.json: $(call content,$(ECO_COPIED) $(ECO_PATCHES))
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)/tests
	cp -r rtl tb model $(ECO_SOURCE)/
	cp -r tests/cases $(ECO_SOURCE)/tests/
	for patch in $(ECO_PATCHES); do \
	    echo "applying $$patch"; \
	    patch --quiet --forward --no-backup-if-mismatch -p1 -d $(ECO_SOURCE) < $$patch || exit 1; \
	done
	python3 eco/copy_design.py design.json $(ECO_SOURCE) > $@.tmp
	mv $@.tmp $@

# The patched RTL through the same synthesis recipe as the frozen design. The inner make redoes
# it when the copy's files are newer than its netlist.
eco-synth: $(ECO_SOURCE)/design.json
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_SYNTH_DIR) \
	  RTL_FILES="$$(ls $(ECO_SOURCE)/rtl/*.v | sort | tr '\n' ' ')"
