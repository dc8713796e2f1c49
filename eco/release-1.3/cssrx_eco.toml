# Sign-off configuration of release 1.3 of cssrx: the payload stream's closing-word change as an
# ECO on the routed layout of release 1.2
# The chip feeds the supply stripes only where its TopMetal2 straps cross them, at the points
# that make feed-points writes.
include = ["signoff/cssrx.common.toml", "signoff/cssrx_eco.common.toml", "signoff/cssrx.feeds.toml"]

# The kit's extra DRC rules run for over an hour at this size; they are left
# out as at a release and run by signoff/cssrx_fulldrc.toml
[decks]
extra_rules = false

# The ECO keeps everything of release 1.2 but the cells that the change and its repairs need.
# Its 111 new cells (76 of the closing-word request, 35 hold delay cells) and 7 resized
# synchroniser delay cells kept every start cell in place, and the fillers where new cells went
# are not counted by the check. The two gates below were swept as dead logic of the old
# closing-word request.
[frozen]
start = "$build/pnr/results/ihp-sg13g2/cssrx/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = [
  "_137960_",  # a21oi_1 of the old closing-word request, swept
  "_150818_",  # nor3_1 of the old closing-word request, swept
]
reason = "release 1.3 is an ECO on the routed release 1.2 layout, whose frame is that of release 1.1; the excepted cells are the old closing-word request's gates that the new cone left without load and the ECO removed"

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
