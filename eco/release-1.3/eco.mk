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

# The ECO stage
# The routed layout of release 1.2 (6_final of the base variant) is the ECO's start. Its DEF must
# be the one that release 1.2 signed off, so a change anywhere upstream stops here. The stage
# writes 6_1_fill of the eco variant, from which the flow's own steps make 6_final and the GDS.
RELEASE_1_2_DEF_MD5 := b723cf6ff726cb65722c554fbb1e33d7
ECO_RESULTS    := $(PNR_DIR)/results/$(PLATFORM)/$(DESIGN)/eco
ECO_PATCH      := $(abspath $(BUILD))/eco/patch.tcl
ECO_REGISTERS  := u_symbol_stage.closing$$*
ECO_INPUTS     := eco/payload_last.tcl flow/fastroute.tcl flow/route_capacity.tcl \
  constraints/cssrx_ranging.sdc constraints/cssrx_data.sdc constraints/cssrx_shift.sdc
ECO_THREADS    ?= 8
ECO_ITERATIONS ?= 64
KIT_LIBS       := $(PDK_ROOT)/ihp-sg13g2/libs.ref
ECO_LEFS       := $(KIT_LIBS)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $(foreach macro,RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist,\
    $(KIT_LIBS)/sg13g2_sram/lef/$(macro).lef)

ECO_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) \
  WORK_HOME=$(PNR_DIR) FLOW_VARIANT=eco OPENROAD_EXE=$(OPENROAD_EXE) \
  CSSRX_NETLIST=$(abspath $(NETLIST)) CSSRX_FLOW_SDC=$(abspath constraints/cssrx_flow.sdc)

.PHONY: eco start-check eco-patch
eco: $(ECO_RESULTS)/6_final.odb
eco-patch: $(ECO_PATCH)

start-check: $(RESULTS)/6_final.odb
	@sum=$$(md5sum < $(RESULTS)/6_final.def | cut -d' ' -f1); \
	if [ "$$sum" != "$(RELEASE_1_2_DEF_MD5)" ]; then \
	  echo "ECO start $(RESULTS)/6_final.def has md5 $$sum, not the release 1.2 layout's $(RELEASE_1_2_DEF_MD5)"; \
	  exit 1; \
	fi; \
	echo "ECO start is the release 1.2 layout (6_final.def md5 $$sum)"

# Cell list of the functional change, from the frozen and the patched synthesis
$(ECO_PATCH): eco-synth $(call content,$(NETLIST) eco/cone_patch.py)
	mkdir -p $(dir $@)
	python3 eco/cone_patch.py $(NETLIST) $(ECO_SYNTH_DIR)/cssrx.v \
	  $(FLOW_HOME)/platforms/$(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(ECO_LEFS) \
	  --registers '$(ECO_REGISTERS)' --out $@.tmp --report $(dir $@)/patch.rpt
	mv $@.tmp $@

$(call content,$(ECO_PATCH)): $(ECO_PATCH)

$(ECO_RESULTS)/6_1_fill.odb: $(RESULTS)/6_final.odb $(call content,$(ECO_PATCH) $(ECO_INPUTS))
	$(MAKE) --no-print-directory start-check
	mkdir -p $(ECO_RESULTS) $(REPORTS)
	rm -f $@
	START_DB=$(RESULTS)/6_final.odb ECO_DB=$@ PATCH_TCL=$(ECO_PATCH) PROJECT_DIR=$(CURDIR) \
	  ECO_REPORT=$(REPORTS)/eco_changes.rpt ECO_DRC_REPORT=$(REPORTS)/eco_route_drc.rpt \
	  DETAILED_ROUTE_END_ITERATION=$(ECO_ITERATIONS) \
	  FILL_CELLS="$$(sed -n 's/^export FILL_CELLS *= *//p' flow/config.mk)" \
	  MIN_ROUTING_LAYER=$$(sed -n 's/^export MIN_ROUTING_LAYER *= *//p' flow/config.mk) \
	  MAX_ROUTING_LAYER=$$(sed -n 's/^export MAX_ROUTING_LAYER *= *//p' flow/config.mk) \
	  $(OPENROAD_EXE) -exit -threads $(ECO_THREADS) $(CURDIR)/eco/payload_last.tcl > $(REPORTS)/eco.log 2>&1 \
	  || { tail -n 30 $(REPORTS)/eco.log; exit 1; }
	cp constraints/cssrx_flow_eco.sdc $(ECO_RESULTS)/6_1_fill.sdc
	tail -n 1 $(REPORTS)/eco_changes.rpt

$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_FLOW) do-6_report
	ODB_FILE=$@ DEF_FILE=$(ECO_RESULTS)/6_final.def \
	  $(OPENROAD_EXE) -no_init -exit $(FLOW_HOME)/scripts/write_def.tcl > $(PNR_DIR)/eco_6_final_def.log 2>&1
