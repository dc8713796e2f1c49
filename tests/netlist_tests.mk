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
    --out $(NETLIST_TEST_DIR)/switchover --seed $(NETLIST_TEST_SEED)
SCAN_RUN = python3 tests/scan/run.py --netlist $(SCAN_NETLIST) \
    --out $(NETLIST_TEST_DIR)/scan --seed $(NETLIST_TEST_SEED)
XCHECK_RUN = python3 tests/xcheck/run.py --netlist $(XCHECK_NETLIST) \
    --out $(NETLIST_TEST_DIR)/xcheck --seed $(NETLIST_TEST_SEED)

.PHONY: netlist-tests switchover scan-shift xcheck switchover-case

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
