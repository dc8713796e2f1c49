# Clock tree, duty-cycle and SRAM read path reports of the layout, included by the top Makefile

REPORT_OPENROAD ?= openroad -no_init -no_splash -threads 4
REPORT_SCRIPTS  := $(CURDIR)/flow/reports

# The newest database with clock trees, unless REPORT_DEF names another
ifndef REPORT_DEF
  REPORT_DEF := $(firstword $(shell ls -t $(ECO_RESULTS)/6_final.def $(RESULTS)/6_final.def \
    $(RESULTS)/5_route.def $(RESULTS)/4_cts.def 2>/dev/null))
endif

# Limits
CLK_CORE_MAX_INSERTION ?= 3.0
CLK_CORE_MAX_SKEW      ?= 0.6
CLK_ADC_MAX_INSERTION  ?= 2.7
CLK_ADC_MAX_SKEW       ?= 0.5
MAX_DUTY_ERROR_PS      ?= 30
MIN_PHASE_NS           ?= 3.8

export CLK_CORE_MAX_INSERTION CLK_CORE_MAX_SKEW CLK_ADC_MAX_INSERTION CLK_ADC_MAX_SKEW \
  MAX_DUTY_ERROR_PS MIN_PHASE_NS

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

# Constants behind the modes' exceptions, one mode at a time
.PHONY: mode-constants
mode-constants: report-database
	@failed=""; \
	for mode in ranging data shift; do \
	  export MODE=$$mode MODE_SDC=$(CURDIR)/constraints/$(DESIGN)_$$mode.sdc; \
	  $(call timing_report,mode_constants.tcl,constants_$$mode) || failed="$$failed $$mode"; \
	done; \
	[ -z "$$failed" ] || { echo "mode constants failed in:$$failed"; exit 1; }
