# Equivalence of the synthesized and the routed netlist with the RTL, included by tools.mk

EQCHECK_DIR     ?= build/cssrx/eqcheck
EQCHECK_THREADS ?= 4
EQCHECK_WALL_S  ?= 1800
FINAL_DEF       ?= build/cssrx/final/cssrx.def

EQUIV_MACROS  := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
EQUIV_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(foreach macro,$(EQUIV_MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

equiv_comma := ,
equiv_space := $(subst ,, )
EQUIV_LIBERTY_LIST = [$(subst $(equiv_space),$(equiv_comma)$(equiv_space),$(strip $(patsubst %,'%',$(EQUIV_LIBERTY))))]

# The routed netlist is NETLIST when it is given on the command line, and otherwise the one
# written from the final database.
ROUTED_NETLIST = $(if $(filter command line,$(origin NETLIST)),$(NETLIST),$(EQCHECK_DIR)/final/cssrx.v)

# One job: $(1) names its folder, $(2) is the netlist, $(3) is set for a netlist with scan, $(4)
# lists the RTL and $(5) is the synthesis folder whose stages guide the proof.
# eqcheck refuses a path through a symbolic link (build/ is one) and inputs in its working folder,
# so the job runs in the resolved folder with every input copied one level below it.
# With scan, scan_en is held low and scan_out, which the RTL ties off, leaves both designs.
define equiv_job
	rm -rf $(EQCHECK_DIR)/$(1)/in $(EQCHECK_DIR)/$(1)/report.json $(EQCHECK_DIR)/$(1)/eqcheck.log
	mkdir -p $(EQCHECK_DIR)/$(1)/in
	$(EQUIV_REF) --top cssrx $(addprefix --lib ,$(EQUIV_LIBERTY)) -G NUM_LANES=$(NUM_LANES) \
	    $(if $(3),--remove-port scan_out) --findings $(EQCHECK_DIR)/$(1)/in/ref.found \
	    -o $(EQCHECK_DIR)/$(1)/in/ref.v $(4) > $(EQCHECK_DIR)/$(1)/ref.log 2>&1 \
	    || { tail -n 20 $(EQCHECK_DIR)/$(1)/ref.log; exit 1; }
	$(if $(3),python3 tools/drop_ports.py cssrx $(2) $(EQCHECK_DIR)/$(1)/in/cssrx.v scan_out,cp $(2) $(EQCHECK_DIR)/$(1)/in/cssrx.v)
	cp -r $(5)/stages $(EQCHECK_DIR)/$(1)/in/stages
	sed -e "s|@LIBERTY@|$(EQUIV_LIBERTY_LIST)|" -e "s|@THREADS@|$(EQCHECK_THREADS)|" \
	    -e "s|@WALL@|$(EQCHECK_WALL_S)|" tools/eqcheck.yaml > $(EQCHECK_DIR)/$(1)/job.yaml
	$(if $(3),echo "constants: {scan_en: 0}" >> $(EQCHECK_DIR)/$(1)/job.yaml)
	@cd "$$(realpath $(EQCHECK_DIR)/$(1))" && $(EQUIV) job.yaml > eqcheck.out 2>&1; status=$$?; \
	    grep -h "Verdict" eqcheck.out || tail -n 20 eqcheck.out; \
	    echo "eqcheck exit $$status, log in $(EQCHECK_DIR)/$(1)/eqcheck.out"; exit $$status
endef

.PHONY: equivalence-synth equivalence

equivalence-synth: $(SYNTH_DIR)/cssrx.v
	$(call equiv_job,synth,$(SYNTH_DIR)/cssrx.v,,$(RTL_FILES),$(SYNTH_DIR))

equivalence: $(ROUTED_NETLIST) $(SYNTH_DIR)/cssrx.v
	$(call equiv_job,routed,$(ROUTED_NETLIST),scan,$(RTL_FILES),$(SYNTH_DIR))

$(EQCHECK_DIR)/final/cssrx.v: $(FINAL_DEF) flow/reports/netlist.tcl
	mkdir -p $(dir $@)
	DEF_FILE=$(FINAL_DEF) NETLIST_FILE=$@ openroad -no_init -no_splash -exit flow/reports/netlist.tcl \
	    > $(EQCHECK_DIR)/final/netlist.log 2>&1 || { tail -n 20 $(EQCHECK_DIR)/final/netlist.log; exit 1; }
