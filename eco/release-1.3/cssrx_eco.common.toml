# Design and files of release 1.3, the ECO on the routed layout of release 1.2, shared by
# signoff/cssrx_eco.toml and its whole-DRC and data-mode variants
# make eco-source writes the patched copy of the design in build/eco with its own design.json,
# and the ECO stage writes the final layout.
design = "build/eco/design.json"

[files]
synth = "$build/eco_synth/cssrx.v"
def = "$build/final/cssrx.def"
gds = "$build/final/cssrx.gds"

# The runs of the patched design once more, with the copy's cssrx_watch.sv bound into the RTL.
# It checks that no gated clock rises while its gate is disabled, that each lane group has a
# gate of its own, and that the slot finisher is idle at every session end. The design's own
# bench may not reach inside dut, so these checks count for coverage and mutants but not at a
# release. Keep the plusargs equal to the copy's design.json.
[[extra_bench]]
top = "cssrx_tb"
files = ["build/eco/tb/cssrx_tb_pkg.sv", "build/eco/tb/cssrx_ahb_master.sv", "build/eco/tb/cssrx_tb.sv",
         "build/eco/tb/cssrx_watch.sv"]
defines = ["CSSRX_WATCH"]
timescale = "1ns/1ps"
plusargs = ["+test=workload", "+test=data_mode", "+test=late_offset",
            "+test=rate_switch +then=tight_order", "+test=wrong_order", "+test=reset_adc",
            "+test=reset_core +then=core_reset_stream", "+test=reset_hclk +then=fabric_reset_record",
            "+test=backpressure +then=payload_fill", "+test=fifo_overflow", "+test=ahb", "+test=tx_bus"]
