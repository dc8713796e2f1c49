# Spare cells of the placed design, or of the DEF in SPARE_DEF, included by the top Makefile
# The report fails when it finds no spare, or one that is unplaced or has an open input.

SPARE_DEF ?= $(RESULTS)/3_place.def

.PHONY: spare-report
spare-report: $(RESULTS)/3_place.odb
	@mkdir -p $(REPORTS)
	@rm -f $(REPORTS)/spare_cells.rpt
	@DEF_FILE=$(abspath $(SPARE_DEF)) REPORT_FILE=$(REPORTS)/spare_cells.rpt \
	  openroad -no_init -no_splash -exit flow/reports/spare_cells.tcl > $(REPORTS)/spare_cells.log 2>&1; \
	status=$$?; \
	if [ -s $(REPORTS)/spare_cells.rpt ]; then cat $(REPORTS)/spare_cells.rpt; \
	else tail -n 20 $(REPORTS)/spare_cells.log; fi; \
	exit $$status
