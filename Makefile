# cssrx: synthesis, layout stages, reports and checks

SHELL := /bin/bash
.DEFAULT_GOAL := place

DESIGN   := cssrx
PLATFORM := ihp-sg13g2
BUILD    ?= build/$(DESIGN)

# Tool commands and the synthesis recipe
include tools/tools.mk
ifeq ($(strip $(OPENROAD_EXE)),)
  $(error OPENROAD_EXE is not set by tools/tools.mk)
endif

NETLIST  ?= $(BUILD)/synth/$(DESIGN).v
FLOW_SDC ?= constraints/$(DESIGN)_flow.sdc
MODE_SDC ?= constraints/$(DESIGN)_ranging.sdc
REPORT_THREADS ?= 6

# Layout flow
# Each stage runs the flow's own steps unconditionally. Whether a stage is redone is decided
# here, from the content of its inputs, so a touched file with unchanged text starts nothing.
PNR_DIR     := $(abspath $(BUILD))/pnr
RESULTS     := $(PNR_DIR)/results/$(PLATFORM)/$(DESIGN)/base
REPORTS     := $(abspath $(BUILD))/reports
STAMPS      := $(abspath $(BUILD))/stamps
FINAL_DIR   := $(abspath $(BUILD))/final
FLOW_CONFIG := $(CURDIR)/flow/config.mk

FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) \
  WORK_HOME=$(PNR_DIR) FLOW_VARIANT=base OPENROAD_EXE=$(OPENROAD_EXE) \
  CSSRX_NETLIST=$(abspath $(NETLIST)) CSSRX_FLOW_SDC=$(abspath $(FLOW_SDC))

# Content stamps: a stamp is rewritten only when the checksum of its file changes
content = $(patsubst %,$(STAMPS)/%.md5,$(1))

$(STAMPS)/%.md5: FORCE
	@mkdir -p $(dir $@)
	@sum=$$(md5sum < $*); [ -f $@ ] && [ "$$(cat $@)" = "$$sum" ] || echo "$$sum" > $@

.PHONY: FORCE
FORCE:

# The netlist comes from the synthesis recipe of tools/tools.mk when it is missing or out of date
$(call content,$(NETLIST)): $(NETLIST)

FLOORPLAN_INPUTS := $(NETLIST) $(FLOW_SDC) flow/config.mk flow/tracks.tcl flow/fastroute.tcl \
  flow/scan_swap.tcl flow/scan_rules.tcl flow/pins.tcl flow/sram_columns.tcl flow/floorplan.tcl \
  flow/rows.tcl flow/pdn.tcl
MODE_INPUTS      := flow/mode_timing.tcl constraints/cssrx_ranging.sdc constraints/cssrx_data.sdc \
  constraints/cssrx_shift.sdc
PLACE_INPUTS     := flow/scan_stitch.tcl flow/place_repair.tcl flow/region_members.tcl \
  flow/clock_mux_sizing.tcl flow/spare_cells.tcl $(MODE_INPUTS)
CTS_INPUTS       := flow/cts_prepare.tcl flow/cts_repair.tcl flow/clock_leaves.tcl flow/clock_balance.tcl \
  flow/port_buffers.tcl flow/region_members.tcl flow/clock_mux_sizing.tcl $(MODE_INPUTS)
ROUTE_INPUTS     := flow/route_capacity.tcl flow/global_route_prepare.tcl flow/global_route_end.tcl flow/route_repair.tcl flow/signoff_eco.tcl flow/reroute_changed.tcl flow/spef_corners.tcl flow/clock_mux_sizing.tcl \
  flow/clock_balance.tcl $(MODE_INPUTS)

# Database to DEF, for the open tools that cannot read the flow's database
define write_def
	ODB_FILE=$(RESULTS)/$(1).odb DEF_FILE=$(RESULTS)/$(1).def \
	  $(OPENROAD_EXE) -no_init -exit $(FLOW_HOME)/scripts/write_def.tcl > $(PNR_DIR)/$(1)_def.log 2>&1
endef

.PHONY: synth floorplan place cts route final
floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.odb
cts: $(RESULTS)/4_cts.odb
route: $(RESULTS)/5_route.odb
final: $(FINAL_DIR)/$(DESIGN).gds

$(RESULTS)/2_floorplan.odb: $(call content,$(FLOORPLAN_INPUTS))
	mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(RESULTS)/1_2_yosys.sdc
	$(FLOW) do-1_synth do-floorplan
	$(call write_def,2_floorplan)

$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb $(call content,$(PLACE_INPUTS))
	$(FLOW) do-place
	$(call write_def,3_place)

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(call content,$(CTS_INPUTS))
	$(FLOW) do-cts
	$(call write_def,4_cts)

# Global route alone, to judge congestion before detailed routing
.PHONY: global-route
global-route: $(RESULTS)/5_1_grt.odb

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(call content,$(ROUTE_INPUTS))
	$(FLOW) do-5_1_grt

# The routed database goes through the ECO stage (flow/route_eco.tcl), which writes 5_route.odb
$(RESULTS)/5_route_base.odb: $(RESULTS)/4_cts.odb $(call content,$(ROUTE_INPUTS))
	$(FLOW) do-route
	mv $(RESULTS)/5_route.odb $@

ECO_INPUTS := flow/route_eco.tcl flow/spef_corners.tcl flow/reroute_changed.tcl flow/fastroute.tcl \
  flow/route_capacity.tcl flow/reports/clock_arrival.tcl $(FLOW_SDC) $(MODE_INPUTS)

$(RESULTS)/5_route.odb: $(RESULTS)/5_route_base.odb $(call content,$(ECO_INPUTS))
	rm -f $@
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/route_eco.tcl RUN_LOG_NAME_STEM=5_4_route_eco
	[ -f $@ ]
	$(call write_def,5_route)

$(RESULTS)/6_final.odb: $(RESULTS)/5_route.odb
	$(FLOW) do-finish
	$(call write_def,6_final)

# Sign-off files
# The final folder holds exactly the DEF of 6_final, the GDS that the flow merges from it
# (cssrx_nofill.gds) and that GDS with metal and Activ fill added to its top cell (cssrx.gds).
FILL_INPUTS := flow/fill.py

$(FINAL_DIR)/$(DESIGN)_nofill.gds: $(RESULTS)/6_final.odb
	$(FLOW) do-gds
	rm -rf $(FINAL_DIR)
	mkdir -p $(FINAL_DIR)
	cp $(RESULTS)/6_final.def $(FINAL_DIR)/$(DESIGN).def
	cp $(RESULTS)/6_final.gds $@

$(FINAL_DIR)/$(DESIGN).gds: $(FINAL_DIR)/$(DESIGN)_nofill.gds $(call content,$(FILL_INPUTS))
	mkdir -p $(REPORTS)
	klayout -b -r flow/fill.py -rd gds_in=$< -rd gds_out=$@ > $(REPORTS)/fill.log 2>&1 \
	  || { rm -f $@; tail -n 20 $(REPORTS)/fill.log; exit 1; }
	grep -E '^fill: ' $(REPORTS)/fill.log
	@ls -l $(FINAL_DIR)

# Placement report
.PHONY: place-report
place-report: $(REPORTS)/place_timing.rpt

$(REPORTS)/place_timing.rpt: $(RESULTS)/3_place.odb flow/place_report.tcl $(MODE_SDC)
	mkdir -p $(REPORTS)
	RESULTS_DIR=$(RESULTS) MODE_SDC=$(abspath $(MODE_SDC)) REPORT_FILE=$@ \
	  $(OPENROAD_EXE) -exit $(CURDIR)/flow/place_report.tcl -threads $(REPORT_THREADS) \
	  > $(REPORTS)/place_report.log 2>&1 || { tail -n 30 $(REPORTS)/place_report.log; exit 1; }
	grep -A3 "^worst" $@ | head -n 20

# Timing and clock report of a stage after the tree, in every mode (make stage-report REPORT_STAGE=5_route)
REPORT_STAGE ?= 6_final
MODES := ranging data shift
.PHONY: stage-report
stage-report: $(foreach mode,$(MODES),$(REPORTS)/$(REPORT_STAGE)_$(mode).rpt)

$(REPORTS)/$(REPORT_STAGE)_%.rpt: $(RESULTS)/$(REPORT_STAGE).odb flow/stage_report.tcl constraints/$(DESIGN)_%.sdc
	mkdir -p $(REPORTS)
	RESULTS_DIR=$(RESULTS) STAGE=$(REPORT_STAGE) MODE_SDC=$(abspath constraints/$(DESIGN)_$*.sdc) \
	  REPORT_FILE=$@ $(OPENROAD_EXE) -exit $(CURDIR)/flow/stage_report.tcl -threads $(REPORT_THREADS) \
	  > $(REPORTS)/$(REPORT_STAGE)_$*.log 2>&1 || { tail -n 30 $(REPORTS)/$(REPORT_STAGE)_$*.log; exit 1; }
	sed -n '1,/^clock /p;/^clock /,/^$$/p' $@ | uniq

# Cell and SRAM area and utilization of the routed layout, or of UTILIZATION_DB
UTILIZATION_DB ?= $(RESULTS)/6_final.odb
.PHONY: utilization
utilization:
	DB_FILE=$(abspath $(UTILIZATION_DB)) $(OPENROAD_EXE) -exit $(CURDIR)/flow/utilization.tcl

# Floorplan and scan targets held against the placed design
.PHONY: check-floorplan
check-floorplan: $(RESULTS)/3_place.odb
	DEF_FILE=$(RESULTS)/3_place.def CONFIG_FILE=flow/config.mk CHECK_STAGE=place \
	  openroad -no_init -no_splash -exit flow/check_floorplan.tcl

# Floorplan check cases, cut from the floorplan DEF
.PHONY: floorplan-cases
floorplan-cases: $(RESULTS)/2_floorplan.odb
	python3 tests/make_floorplan_cases.py good $(RESULTS)/2_floorplan.def tests/cases/floorplan_good.def

# Layout picture of the placed design, or of the DEF in PICTURE_DEF, coloured by the placed groups
PICTURE_DEF ?= $(RESULTS)/3_place.def
.PHONY: picture
picture: $(RESULTS)/3_place.odb
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(abspath $(PICTURE_DEF)) GROUP_DEF=$(RESULTS)/3_place.def \
	  IMAGE_FILE=$(abspath $(BUILD)/$(DESIGN)_placed.png) \
	  openroad -no_init -no_splash -gui -exit flow/picture.tcl > $(BUILD)/picture.log 2>&1 \
	  || { tail -n 20 $(BUILD)/picture.log; exit 1; }
	@ls -l $(BUILD)/$(DESIGN)_placed.png $(BUILD)/$(DESIGN)_placed_density.png

# Constraints and taps on the placed design, before routing
.PHONY: early
early: $(RESULTS)/3_place.odb
	signoff run signoff/$(DESIGN).toml --early $(RESULTS)/3_place.def -j 4

# Netlist simulations: switchover, scan shift and the four-state reset check
include tests/netlist_tests.mk

# Property proofs of surviving mutants
include tests/mutant_proofs.mk

# Clock, duty-cycle and SRAM read path reports
include flow/reports.mk

# Power runs of both rate modes over the frame's windows
include flow/power.mk

# Hand-off views and their read-back
include flow/handoff.mk

# Spare cells and their report
include flow/spares.mk

# Feed points of the chip's straps and the drop at each strap offset
include flow/feeds.mk

# Tests of a landing, as CI runs them
.PHONY: test
test:
	bash tests/ci.sh

# Sign-off of the finished layout
# The hand-off views are built first, since the sign-off holds the committed ones equal to them.
.PHONY: signoff
signoff: final handoff-views
	signoff run signoff/$(DESIGN).toml --record

.PHONY: clean-layout
clean-layout:
	rm -rf $(PNR_DIR) $(STAMPS) $(REPORTS) $(FINAL_DIR)
