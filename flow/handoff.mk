# Hand-off views of the routed block and their read-back, included by the top Makefile

HANDOFF_DIR     := $(CURDIR)/build/handoff
HANDOFF_WORK    := $(HANDOFF_DIR)/work
HANDOFF_CHECKS  := $(HANDOFF_DIR)/readback
HANDOFF_SCRIPTS := $(CURDIR)/flow/handoff
HANDOFF_THREADS ?= 4
HANDOFF_MODES   := ranging data
HANDOFF_CORNERS := slow fast
RC_CORNERS      := slow typ fast
SRAM_MACROS     := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist \
  RM_IHPSG13_1P_256x48_c2_bm_bist

# The views are written by the router from the final DEF and read back by the open tools that an
# integrator uses, so a view that only the router accepts fails here.
HANDOFF_WRITE   = $(OPENROAD_EXE) -threads $(HANDOFF_THREADS) -exit
HANDOFF_LAYOUT ?= openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit
HANDOFF_TIMER  ?= sta -no_init -no_splash -threads $(HANDOFF_THREADS) -exit

export SRAM_MACROS HANDOFF_DIR

# The views depend on the final DEF alone, which no rule makes, so they never start the flow.
# The GDS is written beside it by the same step.
HANDOFF_DEF := $(FINAL_DIR)/$(DESIGN).def
HANDOFF_GDS := $(FINAL_DIR)/$(DESIGN).gds

HANDOFF_VIEWS := $(HANDOFF_DIR)/$(DESIGN).gds $(HANDOFF_DIR)/$(DESIGN).lef \
  $(HANDOFF_DIR)/$(DESIGN).v $(HANDOFF_DIR)/$(DESIGN)_pg.v \
  $(foreach corner,$(RC_CORNERS),$(HANDOFF_DIR)/$(DESIGN)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
    $(HANDOFF_DIR)/$(DESIGN)_$(mode)_$(corner).lib)) \
  $(foreach mode,$(MODES),$(HANDOFF_DIR)/sdc/$(DESIGN)_$(mode).sdc)

HANDOFF_READBACK := \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
    $(HANDOFF_CHECKS)/block_$(mode)_$(corner).rpt)) \
  $(foreach mode,$(MODES),$(HANDOFF_CHECKS)/netlist_$(mode).rpt)

.PHONY: handoff handoff-views handoff-fails

handoff: $(HANDOFF_VIEWS) $(HANDOFF_READBACK)
	@cd $(HANDOFF_DIR) && ls -l $(patsubst $(HANDOFF_DIR)/%,%,$(HANDOFF_VIEWS))
	@grep -h -E '^(abstract|model|parasitics):' $(HANDOFF_CHECKS)/*.rpt | sort | uniq -c
	@for report in $(HANDOFF_READBACK); do echo "passed: $$(basename $$report .rpt)"; done

handoff-views: $(HANDOFF_VIEWS)

$(HANDOFF_DEF):
	@echo "no finished layout in $(FINAL_DIR), so make final comes first"
	@exit 1

# The writer puts its name and build on the first line of the abstract and the models. That
# line is dropped, so that a view committed with a release reads the same from any build.
define drop_stamp
	sed -i '1{/generated-by: /d}' $(1)
endef

# Layout views
$(HANDOFF_DIR)/$(DESIGN).gds: $(HANDOFF_DEF)
	mkdir -p $(HANDOFF_DIR)
	cp $(HANDOFF_GDS) $@

$(HANDOFF_DIR)/$(DESIGN).lef $(HANDOFF_DIR)/$(DESIGN).v $(HANDOFF_DIR)/$(DESIGN)_pg.v &: \
    $(HANDOFF_DEF) flow/handoff/physical.tcl
	mkdir -p $(HANDOFF_WORK)
	DEF_FILE=$(HANDOFF_DEF) $(HANDOFF_WRITE) $(HANDOFF_SCRIPTS)/physical.tcl \
	  > $(HANDOFF_WORK)/physical.log 2>&1 || { tail -n 20 $(HANDOFF_WORK)/physical.log; exit 1; }
	$(call drop_stamp,$(HANDOFF_DIR)/$(DESIGN).lef)

$(foreach corner,$(RC_CORNERS),$(HANDOFF_DIR)/$(DESIGN)_$(corner).spef) &: \
    $(HANDOFF_DEF) flow/handoff/parasitics.tcl flow/spef_corners.tcl
	mkdir -p $(HANDOFF_WORK)
	DEF_FILE=$(HANDOFF_DEF) $(HANDOFF_WRITE) $(HANDOFF_SCRIPTS)/parasitics.tcl \
	  > $(HANDOFF_WORK)/parasitics.log 2>&1 || { tail -n 20 $(HANDOFF_WORK)/parasitics.log; exit 1; }

# Constraints
# The mode files go out with the reference pin of each mean clock arrival written out, so they
# read without the sign-off's sdc.tcl. The models are written from a copy without
# set_driving_cell, since a driver on the clock ports would be counted into every arc.
$(HANDOFF_DIR)/sdc/$(DESIGN)_%.sdc: constraints/$(DESIGN)_%.sdc $(HANDOFF_DIR)/$(DESIGN).v \
    $(HANDOFF_DIR)/$(DESIGN)_slow.spef flow/handoff/resolve_sdc.tcl
	mkdir -p $(dir $@) $(HANDOFF_WORK)
	MODE_SDC=$< RESOLVED_SDC=$@ $(HANDOFF_TIMER) $(HANDOFF_SCRIPTS)/resolve_sdc.tcl \
	  > $(HANDOFF_WORK)/resolve_$*.log 2>&1 || { rm -f $@; tail -n 20 $(HANDOFF_WORK)/resolve_$*.log; exit 1; }
	@grep '^resolved ' $(HANDOFF_WORK)/resolve_$*.log

$(HANDOFF_WORK)/$(DESIGN)_%_views.sdc: $(HANDOFF_DIR)/sdc/$(DESIGN)_%.sdc
	mkdir -p $(dir $@)
	grep -q '^ *set_driving_cell' $< || { echo "no set_driving_cell line in $<"; exit 1; }
	sed '/^ *set_driving_cell/d' $< > $@

# Timing models, one session for each mode and corner
define timing_model
$(HANDOFF_DIR)/$(DESIGN)_$(1)_$(2).lib: $(HANDOFF_WORK)/$(DESIGN)_$(1)_views.sdc \
    $(HANDOFF_DIR)/$(DESIGN)_$(2).spef $(HANDOFF_DEF) flow/handoff/timing_model.tcl
	DEF_FILE=$(HANDOFF_DEF) CORNER=$(2) SPEF_FILE=$(HANDOFF_DIR)/$(DESIGN)_$(2).spef \
	  VIEWS_SDC=$(HANDOFF_WORK)/$(DESIGN)_$(1)_views.sdc MODEL_NAME=$(DESIGN)_$(1)_$(2) MODEL_FILE=$$@ \
	  $(HANDOFF_WRITE) $(HANDOFF_SCRIPTS)/timing_model.tcl > $(HANDOFF_WORK)/model_$(1)_$(2).log 2>&1 \
	  || { rm -f $$@; tail -n 20 $(HANDOFF_WORK)/model_$(1)_$(2).log; exit 1; }
	$$(call drop_stamp,$$@)
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call timing_model,$(mode),$(corner)))))

# Read-back
# The abstract and each model go into a small top, and the netlist with the SPEF of every
# corner is timed under each mode's hand-off constraints.
define block_readback
$(HANDOFF_CHECKS)/block_$(1)_$(2).rpt: $(HANDOFF_DIR)/$(DESIGN).lef $(HANDOFF_DIR)/$(DESIGN).v \
    $(HANDOFF_DIR)/$(DESIGN)_$(1)_$(2).lib $(HANDOFF_DIR)/sdc/$(DESIGN)_$(1).sdc \
    flow/handoff/read_block.tcl flow/handoff/readback.sh
	mkdir -p $(HANDOFF_WORK)/top_$(1)_$(2)
	MODEL_FILE=$(HANDOFF_DIR)/$(DESIGN)_$(1)_$(2).lib MODE_SDC=$(HANDOFF_DIR)/sdc/$(DESIGN)_$(1).sdc \
	  WORK_DIR=$(HANDOFF_WORK)/top_$(1)_$(2) \
	  bash flow/handoff/readback.sh $(HANDOFF_WORK)/block_$(1)_$(2).log $$@ \
	  $(HANDOFF_LAYOUT) $(HANDOFF_SCRIPTS)/read_block.tcl
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call block_readback,$(mode),$(corner)))))

$(HANDOFF_CHECKS)/netlist_%.rpt: $(HANDOFF_DIR)/$(DESIGN).v \
    $(foreach corner,$(RC_CORNERS),$(HANDOFF_DIR)/$(DESIGN)_$(corner).spef) \
    $(HANDOFF_DIR)/sdc/$(DESIGN)_%.sdc flow/handoff/read_netlist.tcl flow/handoff/readback.sh
	CORNERS="$(RC_CORNERS)" MODE_SDC=$(HANDOFF_DIR)/sdc/$(DESIGN)_$*.sdc \
	  bash flow/handoff/readback.sh $(HANDOFF_WORK)/netlist_$*.log $@ \
	  $(HANDOFF_TIMER) $(HANDOFF_SCRIPTS)/read_netlist.tcl
	sed -n '/^corner /,/^fast /p' $@

# The read-back must fail on constraints that name a port the block does not have, on a
# netlist whose loaded nets have no parasitics (a typical SPEF with all net sections but the first cut out), and
# on a model whose pin differs from the netlist's port.
handoff-fails: $(HANDOFF_DIR)/$(DESIGN).v $(HANDOFF_DIR)/$(DESIGN)_typ.spef \
    $(HANDOFF_DIR)/sdc/$(DESIGN)_ranging.sdc $(HANDOFF_DIR)/$(DESIGN).lef \
    $(HANDOFF_DIR)/$(DESIGN)_ranging_slow.lib
	@CORNERS=typ MODE_SDC=$(HANDOFF_DIR)/sdc/$(DESIGN)_ranging.sdc \
	  EXTRA_SDC=$(CURDIR)/tests/cases/handoff_missing_port.sdc \
	  bash flow/handoff/readback.sh $(HANDOFF_WORK)/missing_port.log $(HANDOFF_WORK)/missing_port.rpt \
	  $(HANDOFF_TIMER) $(HANDOFF_SCRIPTS)/read_netlist.tcl \
	  && { echo "the read-back passed constraints that name a missing port"; exit 1; } \
	  || grep -q "port 'hsel_late' not found" $(HANDOFF_WORK)/missing_port.log
	@echo "the netlist read-back failed on the missing port, as it should"
	@mkdir -p $(HANDOFF_WORK)/no_parasitics
	@ln -sf $(HANDOFF_DIR)/$(DESIGN).v $(HANDOFF_WORK)/no_parasitics/$(DESIGN).v
	@awk '/^\*D_NET /{n++; cut=(n > 1)} !cut{print} /^\*END/{cut=0}' $(HANDOFF_DIR)/$(DESIGN)_typ.spef \
	  > $(HANDOFF_WORK)/no_parasitics/$(DESIGN)_typ.spef
	@HANDOFF_DIR=$(HANDOFF_WORK)/no_parasitics CORNERS=typ MODE_SDC=$(HANDOFF_DIR)/sdc/$(DESIGN)_ranging.sdc \
	  bash flow/handoff/readback.sh $(HANDOFF_WORK)/no_parasitics.log $(HANDOFF_WORK)/no_parasitics.rpt \
	  $(HANDOFF_TIMER) $(HANDOFF_SCRIPTS)/read_netlist.tcl \
	  && { echo "the read-back passed a netlist without parasitics"; exit 1; } \
	  || grep -q "whose net has a load" $(HANDOFF_WORK)/no_parasitics.log
	@echo "the netlist read-back failed on the nets without parasitics, as it should"
	@mkdir -p $(HANDOFF_WORK)/top_renamed_pin
	@sed 's/pin("irq")/pin("irq_late")/' $(HANDOFF_DIR)/$(DESIGN)_ranging_slow.lib \
	  > $(HANDOFF_WORK)/renamed_pin.lib
	@MODEL_FILE=$(HANDOFF_WORK)/renamed_pin.lib MODE_SDC=$(HANDOFF_DIR)/sdc/$(DESIGN)_ranging.sdc \
	  WORK_DIR=$(HANDOFF_WORK)/top_renamed_pin \
	  bash flow/handoff/readback.sh $(HANDOFF_WORK)/renamed_pin.log $(HANDOFF_WORK)/renamed_pin.rpt \
	  $(HANDOFF_LAYOUT) $(HANDOFF_SCRIPTS)/read_block.tcl \
	  && { echo "the read-back passed a model with a renamed pin"; exit 1; } \
	  || grep -q "the model's pins differ from the netlist's ports" $(HANDOFF_WORK)/renamed_pin.log
	@echo "the block read-back failed on the renamed pin, as it should"

# Views committed with a release
# The abstract, the models and the constraints are copied into views/, where the sign-off holds
# them equal to the ones just built. GDS, netlists and parasitics stay build products.
RELEASE_VIEWS := $(DESIGN).lef \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(DESIGN)_$(mode)_$(corner).lib)) \
  $(foreach mode,$(MODES),sdc/$(DESIGN)_$(mode).sdc)

.PHONY: views
views: $(addprefix $(HANDOFF_DIR)/,$(RELEASE_VIEWS))
	mkdir -p views/sdc
	$(foreach view,$(RELEASE_VIEWS),cp $(HANDOFF_DIR)/$(view) views/$(view);)
	cd views && md5sum $(RELEASE_VIEWS)
