# Sign-off configuration of release 1.2 of cssrx, the one level of Curlew-CSSRX
# Release 1.3 is an ECO on this layout (signoff/cssrx_eco.toml). The 1.2 layout stays the 6_final
# of the flow's base variant, and make final-1.2 streams and fills its GDS.
# The chip feeds the supply stripes only where its TopMetal2 straps cross them, at the points
# that make feed-points writes.
include = ["signoff/cssrx.common.toml", "signoff/cssrx.feeds.toml"]
design = "design.json"

[files]
synth = "$build/synth/cssrx.v"
def = "$build/pnr/results/ihp-sg13g2/cssrx/base/6_final.def"
gds = "$build/final_1.2/cssrx.gds"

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
            "+test=backpressure +then=payload_fill", "+test=fifo_overflow", "+test=ahb", "+test=tx_bus"]

# The kit's extra DRC rules run for over an hour at this size; they are left
# out as at a release and run by signoff/cssrx_fulldrc.toml
[decks]
extra_rules = false

# Release 1.2 is a new layout that the chip must take without a change to its own floorplan, so
# its ports, pins, their order and the outline are held to the release 1.1 layout, whose frame
# flow/frame_def.py cut out of the 1.1 final DEF.
[frozen]
start = "signoff/cssrx_1.1_frame.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.2 is placed and routed anew from the RTL with the power recovery; only its ports, pins, pin order and outline must equal those of release 1.1"

# Power over the frame's stream, from its first sample to its last, as the bench's workload
# run prints them. Reset, setup and record service stay outside the window.
[power]
from_ns = "stream_start_ns"
to_ns = "stream_end_ns"

# Release 1.2 brings the ranging power over the stream from 150.6 mW down to 125 mW or less.
[[goal]]
figure = "power_mw"
max = 125
