# Netlist simulations: mode switchover, scan shift and the four-state reset check
# Every target takes its netlist from a variable, so the same runs serve the synthesized netlist
# now and the routed one later, for example make switchover TEST_NETLIST=path/to/cssrx.v.

TEST_NETLIST       ?= $(or $(NETLIST),build/cssrx/synth/cssrx.v)
SWITCHOVER_NETLIST ?= $(TEST_NETLIST)
SCAN_NETLIST       ?= $(TEST_NETLIST)
XCHECK_NETLIST     ?= $(TEST_NETLIST)
NETLIST_TEST_DIR   ?= build/cssrx/netlist_tests
NETLIST_TEST_SEED  ?= 1

# Simulator command line, kept with the other tool commands. One thread is the default because
# the full switchover run on the synthesized netlist took 203 s with one and 762 s with four.
NETLIST_SIM ?= $(CURDIR)/tools/netlist_sim.sh
export SIM NETLIST_SIM
export NETLIST_SIM_THREADS ?= 1

SWITCHOVER_RUN = python3 tests/switchover/run.py --netlist $(SWITCHOVER_NETLIST) \
    --out $(NETLIST_TEST_DIR)/switchover --seed $(NETLIST_TEST_SEED) \
    $(if $(SWITCHOVER_SDF),--sdf $(SWITCHOVER_SDF) --delays $(SWITCHOVER_DELAYS))
SCAN_RUN = python3 tests/scan/run.py --netlist $(SCAN_NETLIST) \
    --out $(NETLIST_TEST_DIR)/scan --seed $(NETLIST_TEST_SEED)
XCHECK_RUN = python3 tests/xcheck/run.py --netlist $(XCHECK_NETLIST) \
    --out $(NETLIST_TEST_DIR)/xcheck --seed $(NETLIST_TEST_SEED)

# Routed delays
# SDF of the routed netlist at the slow and the fast corner, from the parasitics that a whole
# sign-off run extracted. The slow corner is simulated with the SDF's max values, the fast one
# with its min values. ROUTED_NETLIST is the routed netlist that the top Makefile's includes
# write from the final DEF.
SIGNOFF_PARASITICS  ?= build/signoff/cssrx/parasitics
SDF_DIR             ?= $(NETLIST_TEST_DIR)/sdf
SWITCHOVER_DELAYS   ?= max

$(SDF_DIR)/cssrx_slow.sdf: SPEF = $(SIGNOFF_PARASITICS)/slow_1p08V_125C.spef
$(SDF_DIR)/cssrx_fast.sdf: SPEF = $(SIGNOFF_PARASITICS)/fast_1p32V_m40C.spef

$(SDF_DIR)/cssrx_%.sdf: $(ROUTED_NETLIST) tests/switchover/write_sdf.tcl \
    $(SIGNOFF_PARASITICS)/slow_1p08V_125C.spef $(SIGNOFF_PARASITICS)/fast_1p32V_m40C.spef
	mkdir -p $(SDF_DIR)
	CORNER=$* NETLIST_FILE=$(ROUTED_NETLIST) SPEF_FILE=$(SPEF) SDF_FILE=$@ \
	    sta -no_init -no_splash -threads 1 -exit tests/switchover/write_sdf.tcl > $(SDF_DIR)/write_$*.log 2>&1 \
	    || { grep -v '^Warning' $(SDF_DIR)/write_$*.log | tail -n 20; exit 1; }
	@grep -q '^wrote ' $(SDF_DIR)/write_$*.log || { echo "no SDF written for $*"; exit 1; }

switchover-sdf: $(SDF_DIR)/cssrx_slow.sdf $(SDF_DIR)/cssrx_fast.sdf

# The mode changes on the clk_core path of the routed netlist, at both corners
switchover-clock-path: switchover-sdf
	python3 tests/switchover/clock_path.py --netlist $(ROUTED_NETLIST) \
	    --sdf $(SDF_DIR)/cssrx_slow.sdf $(SDF_DIR)/cssrx_fast.sdf --delays max min \
	    --out $(NETLIST_TEST_DIR)/switchover_clock_path --seed $(NETLIST_TEST_SEED) --changes 1000

.PHONY: netlist-tests switchover scan-shift xcheck switchover-case switchover-sdf switchover-clock-path

switchover:
	$(SWITCHOVER_RUN)

scan-shift:
	$(SCAN_RUN)

xcheck:
	$(XCHECK_RUN)

# All three, each run even when another fails
netlist-tests:
	@failed=""; \
	$(XCHECK_RUN) || failed="$$failed xcheck"; \
	$(SWITCHOVER_RUN) || failed="$$failed switchover"; \
	$(SCAN_RUN) || failed="$$failed scan-shift"; \
	if [ -n "$$failed" ]; then echo "netlist tests failed:$$failed"; exit 1; fi; \
	echo "netlist tests passed"

# The switchover case comes from the reference model and is committed
switchover-case:
	python3 model/gen_cases.py --switchover
