# Power of both rate modes over the frame's windows, included by the top Makefile

# Each power run is the sign-off's power check alone, on the final layout, in its own folder.
# The stream window is the one the sign-off uses. The other two give the part both modes
# share (from the first sample of the start-of-frame symbol) and the whole bench run.
POWER_DIR   := build/power
POWER_JOBS  ?= 3
POWER_MODES := ranging data
POWER_SPANS := stream shared run

power_workload_ranging := test=workload
power_workload_data    := test=data_mode
power_from_stream      := stream_start_ns
power_from_shared      := sfd_start_ns
power_to_stream        := stream_end_ns
power_to_shared        := stream_end_ns

POWER_CONFIGS := $(foreach mode,$(POWER_MODES),$(foreach span,$(POWER_SPANS),$(POWER_DIR)/$(mode)_$(span).toml))

# The stream windows are the committed configurations; the others are written here
$(POWER_DIR)/ranging_stream.toml: signoff/cssrx.toml
	@mkdir -p $(dir $@)
	echo 'include = "signoff/cssrx.toml"' > $@

$(POWER_DIR)/data_stream.toml: signoff/cssrx_data.toml
	@mkdir -p $(dir $@)
	echo 'include = "signoff/cssrx_data.toml"' > $@

$(POWER_DIR)/%_shared.toml $(POWER_DIR)/%_run.toml: signoff/cssrx.common.toml signoff/cssrx.design.toml signoff/cssrx.feeds.toml
	@mkdir -p $(dir $@)
	printf '%s\n' '# Written by make power-runs' \
	  'include = ["signoff/cssrx.common.toml", "signoff/cssrx.design.toml", "signoff/cssrx.feeds.toml"]' '[power]' \
	  'mode = "$*"' 'workload = "$(power_workload_$*)"' \
	  'from_ns = "$(power_from_shared)"' 'to_ns = "$(power_to_shared)"' > $(POWER_DIR)/$*_shared.toml
	printf '%s\n' '# Written by make power-runs' \
	  'include = ["signoff/cssrx.common.toml", "signoff/cssrx.design.toml", "signoff/cssrx.feeds.toml"]' '[power]' \
	  'mode = "$*"' 'workload = "$(power_workload_$*)"' > $(POWER_DIR)/$*_run.toml

# A run that fails leaves no report.json, so the power report can't read old figures
.PHONY: power-runs power-data
power-runs: $(POWER_CONFIGS)
	@printf '%s\n' $(basename $(notdir $(POWER_CONFIGS))) | \
	  xargs -P $(POWER_JOBS) -I{} sh -c 'signoff run $(POWER_DIR)/{}.toml --only power --out $(POWER_DIR)/{} \
	    > $(POWER_DIR)/{}.log 2>&1 && echo "{}: $$(tail -n 1 $(POWER_DIR)/{}.log)" \
	    || { echo "{}: failed"; tail -n 20 $(POWER_DIR)/{}.log; exit 1; }'

# The data-mode power check over the stream window
power-data:
	signoff run signoff/cssrx_data.toml --only power --out build/signoff/cssrx_data

# Register groups of the power runs: clock rate, how often each changes, and those that hold
.PHONY: power-registers
power-registers:
	@mkdir -p $(REPORTS)
	python3 flow/reports/register_groups.py $(POWER_DIR)/ranging_stream --clock clk_core_rng \
	  | tee $(REPORTS)/registers_ranging_stream.rpt
	python3 flow/reports/register_groups.py $(POWER_DIR)/data_stream --clock clk_core_dat \
	  | tee $(REPORTS)/registers_data_stream.rpt
