# Clock tree, duty-cycle, SRAM read path and power reports of the layout, included by the top Makefile

REPORT_OPENROAD ?= openroad -no_init -no_splash -threads 4
REPORT_SCRIPTS  := $(CURDIR)/flow/reports

# The newest database with clock trees, unless REPORT_DEF names another
ifndef REPORT_DEF
  REPORT_DEF := $(firstword $(shell ls -t $(RESULTS)/6_final.def \
    $(RESULTS)/5_route.def $(RESULTS)/4_cts.def 2>/dev/null))
endif

# Limits
CLK_CORE_MAX_INSERTION ?= 3.0
CLK_CORE_MAX_SKEW      ?= 0.6
CLK_ADC_MAX_INSERTION  ?= 2.7
CLK_ADC_MAX_SKEW       ?= 0.5
MAX_DUTY_ERROR_PS      ?= 30
# The specification's 3.8 ns phase with 10 ps kept for the sign-off's own extraction, and a sink
# slew that leaves the 150 ps limit of the typical corner a margin at the slow one
MIN_PHASE_NS           ?= 3.81
MAX_SINK_SLEW_NS       ?= 0.110

export CLK_CORE_MAX_INSERTION CLK_CORE_MAX_SKEW CLK_ADC_MAX_INSERTION CLK_ADC_MAX_SKEW \
  MAX_DUTY_ERROR_PS MIN_PHASE_NS MAX_SINK_SLEW_NS

# One report: $(1) is the script and $(2) the report name. A report left by an earlier run is
# removed first, so a crash can't show old figures.
define timing_report
	rm -f $(REPORTS)/$(2).rpt; \
	DEF_FILE=$(REPORT_DEF) REPORT_FILE=$(REPORTS)/$(2).rpt \
	  $(REPORT_OPENROAD) -exit $(REPORT_SCRIPTS)/$(1) > $(REPORTS)/$(2).log 2>&1; status=$$?; \
	if [ -s $(REPORTS)/$(2).rpt ]; then cat $(REPORTS)/$(2).rpt; else tail -n 20 $(REPORTS)/$(2).log; fi; \
	echo; [ $$status -eq 0 ]
endef

.PHONY: clock-report duty-report sink-phase sram-paths report-database

report-database:
	@[ -n "$(REPORT_DEF)" ] || { echo "no 4_cts, 5_route or 6_final DEF in $(RESULTS); name one with REPORT_DEF"; exit 1; }
	@[ -f "$(REPORT_DEF)" ] || { echo "no database $(REPORT_DEF)"; exit 1; }
	@mkdir -p $(REPORTS)

clock-report: report-database
	@failed=""; \
	for mode in ranging data shift; do \
	  export MODE=$$mode MODE_SDC=$(CURDIR)/constraints/$(DESIGN)_$$mode.sdc; \
	  $(call timing_report,clock_report.tcl,clock_$$mode) || failed="$$failed $$mode"; \
	done; \
	[ -z "$$failed" ] || { echo "clock report failed in:$$failed"; exit 1; }

duty-report: report-database
	@$(call timing_report,duty_report.tcl,duty)

# clk_core phases at every sink in ranging mode, slow, typical and fast
# SINK_PHASE_SPEF_DIR names the parasitics of a whole sign-off run, one SPEF for each corner.
# Without it the report reads the flow's own extraction beside the database.
sink-phase: report-database
	@export SPEF_DIR=$(SINK_PHASE_SPEF_DIR); \
	$(call timing_report,sink_phase.tcl,sink_phase)

sram-paths: report-database
	@export MODE_SDC=$(CURDIR)/constraints/$(DESIGN)_ranging.sdc; \
	$(call timing_report,sram_paths.tcl,sram_paths)

# Worst slacks of the flow constraints against those of the modes they stand for, slow and fast
# The flow set times ranging and scan shift together, so its worst setup and hold slack must
# match the worse of those two modes within the tolerance. The tolerance leaves room for the
# fabric inputs, which shift mode times from tck and the flow set from hclk alone. On the
# release 1.2 layout that put the flow's worst hold at the fast corner 4 ps above shift mode's
# (haddr[11] into records B_REN). CONSTRAINT_SPEF_DIR names the parasitics of a sign-off run,
# one SPEF for each corner. Without it the reports read the flow's own extraction.
COMPARE_FLOW_SDC     ?= constraints/$(DESIGN)_flow.sdc
COMPARE_MODES        ?= ranging shift
COMPARE_TOLERANCE_NS ?= 0.010
CONSTRAINT_SPEF_DIR  ?=

.PHONY: flow-constraint-report
flow-constraint-report: report-database
	@export CORNERS="slow fast" SPEF_DIR=$(CONSTRAINT_SPEF_DIR) COMPARE_TOLERANCE_NS=$(COMPARE_TOLERANCE_NS); \
	references=""; \
	for mode in $(COMPARE_MODES); do \
	  export CONSTRAINTS=$(CURDIR)/constraints/$(DESIGN)_$$mode.sdc REFERENCE_REPORTS=""; \
	  $(call timing_report,constraint_compare.tcl,constraints_$$mode) || exit 1; \
	  references="$$references $(REPORTS)/constraints_$$mode.rpt"; \
	done; \
	export CONSTRAINTS=$(abspath $(COMPARE_FLOW_SDC)) REFERENCE_REPORTS="$$references"; \
	$(call timing_report,constraint_compare.tcl,constraints_flow)

# Constants behind the modes' exceptions, one mode at a time
.PHONY: mode-constants
mode-constants: report-database
	@failed=""; \
	for mode in ranging data shift; do \
	  export MODE=$$mode MODE_SDC=$(CURDIR)/constraints/$(DESIGN)_$$mode.sdc; \
	  $(call timing_report,mode_constants.tcl,constants_$$mode) || failed="$$failed $$mode"; \
	done; \
	[ -z "$$failed" ] || { echo "mode constants failed in:$$failed"; exit 1; }

# Power by unit, clock domain and kind of sign-off power runs, the ranging run first
# The runs are those of make power-runs over the frame's stream. The two core clock inputs form
# one domain behind the glitch-free mux.
POWER_RUNS         ?= build/power/ranging_stream build/power/data_stream
POWER_REPORT_DIR   ?= build/reports
POWER_CLOCK_GROUPS ?= clk_core=clk_core_rng,clk_core_dat
POWER_REPORT        = python3 $(REPORT_SCRIPTS)/power_report.py --design design.json \
  $(addprefix --clock-group ,$(POWER_CLOCK_GROUPS))

.PHONY: power-report power-report-fails
power-report:
	$(POWER_REPORT) --report-dir $(POWER_REPORT_DIR) $(POWER_RUNS)

# The report must stop on a line of instances.tsv it cannot read and on a missing figure.
# $(1) is the case folder in tests/cases and $(2) the text its error must hold.
define power_report_fails
	output=$$($(POWER_REPORT) --report-dir $(POWER_REPORT_DIR)/cases tests/cases/$(1) 2>&1); status=$$?; \
	echo "$(1): exit $$status: $$output"; \
	[ $$status -ne 0 ] && grep -qF -- "$(2)" <<< "$$output" \
	  || { echo "power report did not fail on $(1) with \"$(2)\""; exit 1; }
endef

power-report-fails:
	@$(call power_report_fails,power_bad_row,instances.tsv:4: cannot parse)
	@$(call power_report_fails,power_no_energy,figure workload_energy_nj missing)
	@echo "power report failed on both cases with the expected message"
	@output=$$(python3 $(REPORT_SCRIPTS)/register_groups.py tests/cases/power_bad_row 2>&1); status=$$?; \
	echo "register groups: exit $$status: $$output"; \
	[ $$status -ne 0 ] && grep -qF "instances.tsv:4: cannot parse" <<< "$$output" \
	  || { echo "register groups did not fail on power_bad_row"; exit 1; }

# Hold cells of the routed layout by endpoint unit and pin kind
.PHONY: hold-report
hold-report: report-database
	@DEF_FILE=$(REPORT_DEF) REPORT_FILE=$(REPORTS)/hold_cells.rpt \
	  $(REPORT_OPENROAD) -exit $(REPORT_SCRIPTS)/hold_cells.tcl > $(REPORTS)/hold_cells.log 2>&1 \
	  || { tail -n 20 $(REPORTS)/hold_cells.log; exit 1; }
	@cat $(REPORTS)/hold_cells.rpt
