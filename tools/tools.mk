# Tool commands and their recipes, included by the top Makefile

GATESYN ?= gatesyn
LAYPNR  ?= $(shell command -v laypnr)
POPPY   ?= poppy
EQCHECK ?= eqcheck

# Place and route
# The flow scripts call OPENROAD_EXE for every stage after synthesis.
export OPENROAD_EXE = $(LAYPNR)

# Synthesis
NUM_LANES     ?= 40
SYNTH_THREADS ?= 4
SYNTH_DIR     ?= build/cssrx/synth
SYNTH_SDC     ?= constraints/cssrx_ranging.sdc
RTL_FILES     ?= $(sort $(wildcard rtl/*.v rtl/*.sv))

$(SYNTH_DIR)/cssrx.v $(SYNTH_DIR)/counts.txt &: $(RTL_FILES) $(SYNTH_SDC) tools/synth.tcl
	mkdir -p $(SYNTH_DIR)
	DESIGN_NAME=cssrx NUM_LANES=$(NUM_LANES) SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_DIR=$(SYNTH_DIR) \
	    SYNTH_SDC=$(SYNTH_SDC) RTL_FILES="$(RTL_FILES)" \
	    $(GATESYN) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	cat $(SYNTH_DIR)/counts.txt

.PHONY: synth
synth: $(SYNTH_DIR)/cssrx.v

# Simulation and equivalence
# SIM compiles and runs a testbench in four states. EQUIV_REF writes the word-level reference
# of the RTL, which EQUIV proves the netlist against with the stages that synthesis leaves.
SIM       = $(POPPY) sim
SIM_C     = $(POPPY) verilate
EQUIV_REF = $(GATESYN) ref
EQUIV     = $(EQCHECK) --config

# Equivalence jobs
include tools/eqcheck.mk
include tools/mutants.mk
