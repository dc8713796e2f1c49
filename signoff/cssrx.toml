# Sign-off configuration of release 1.8 of cssrx, the one level of Curlew-CSSRX
# The chip feeds the supply stripes only where its TopMetal2 straps cross them, at the points
# that make feed-points writes.
include = ["signoff/cssrx.common.toml", "signoff/cssrx.design.toml", "signoff/cssrx.feeds.toml"]

# The kit's extra DRC rules run for over an hour at this size; they are left
# out as at a release and run by signoff/cssrx_fulldrc.toml
[decks]
extra_rules = false

# Release 1.8 is a new layout that the chip must take without a change to its own floorplan, so
# its ports, pins, their order and the outline are held to the release 1.1 layout, whose frame
# flow/frame_def.py cut out of the 1.1 final DEF.
[frozen]
start = "signoff/cssrx_1.1_frame.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.8 is placed and routed anew from the RTL, with an ECO stage on the routed layout; only its ports, pins, pin order and outline must equal those of release 1.1"

# Views that the integrator takes from the release
[[rebuilt]]
committed = "views/cssrx.lef"
built = "build/handoff/cssrx.lef"

[[rebuilt]]
committed = "views/cssrx_*.lib"
built = "build/handoff/cssrx_*.lib"

[[rebuilt]]
committed = "views/sdc/cssrx_*.sdc"
built = "build/handoff/sdc/cssrx_*.sdc"

# Power over the frame's stream, from its first sample to its last, as the bench's workload
# run prints them. Reset, setup and record service stay outside the window.
[power]
from_ns = "stream_start_ns"
to_ns = "stream_end_ns"

# The ranging power over the stream stays at 125 mW or less, as release 1.2 brought it.
[[goal]]
figure = "power_mw"
max = 125
