# Design and layout files of cssrx, shared by signoff/cssrx.toml and its data-mode and whole-DRC
# variants
design = "design.json"

[files]
synth = "$build/synth/cssrx.v"
def = "$build/final/cssrx.def"
gds = "$build/final/cssrx.gds"

# The runs of design.json once more, with tb/cssrx_watch.sv bound into the RTL. It checks
# that no gated clock rises while its gate is disabled, that each lane group has a gate of
# its own, and that the slot finisher is idle at every session end. The design's own bench
# may not reach inside dut, so these checks count for coverage and mutants but not at a
# release. Keep the plusargs equal to design.json's.
[[extra_bench]]
top = "cssrx_tb"
files = ["tb/cssrx_tb_pkg.sv", "tb/cssrx_ahb_master.sv", "tb/cssrx_tb.sv", "tb/cssrx_watch.sv"]
defines = ["CSSRX_WATCH"]
timescale = "1ns/1ps"
plusargs = ["+test=workload", "+test=data_mode", "+test=late_offset",
            "+test=rate_switch +then=tight_order", "+test=wrong_order", "+test=reset_adc",
            "+test=reset_core +then=core_reset_stream", "+test=reset_hclk +then=fabric_reset_record",
            "+test=backpressure +then=payload_fill", "+test=fifo_overflow", "+test=ahb +then=config_write",
            "+test=tx_bus"]
