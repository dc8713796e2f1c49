# Sign-off configuration of cssrx, the one level of Curlew-CSSRX
# The chip feeds the supply stripes only where its TopMetal2 straps cross them, at the points
# that make feed-points writes.
include = ["signoff/cssrx.common.toml", "signoff/cssrx.feeds.toml"]

# The kit's extra DRC rules run for over an hour at this size; they are left
# out as at a release and run by signoff/cssrx_fulldrc.toml
[decks]
extra_rules = false

# Release 1.1 is a clock-tree ECO on the routed layout of release 1.0, which make builds as
# 6_final of the base variant and checks by its checksum before the ECO starts.
[frozen]
start = "$build/pnr/results/ihp-sg13g2/cssrx/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "logic", "placement"]
except = ["clkbuf_leaf_119__000789_", "clkbuf_leaf_11__000789_", "clkbuf_leaf_164__000789_",
  "clkbuf_leaf_165__000789_", "clkbuf_leaf_186__000789_", "clkbuf_leaf_249__000789_",
  "clkbuf_leaf_294__000789_", "clkbuf_leaf_296__000789_", "clkbuf_leaf_40__000789_",
  "clkbuf_leaf_42__000789_", "clkbuf_leaf_473__000789_", "clkbuf_leaf_476__000789_",
  "clkbuf_leaf_479__000789_", "clkbuf_leaf_482__000789_", "clkbuf_leaf_582__000789_",
  "clkbuf_leaf_67__000789_", "clkbuf_leaf_766__000789_", "clkbuf_leaf_76__000789_"]
reason = "the ECO only resizes cells of the clock tree. The 18 leaf buffers excepted grew from buf_1 or buf_2 to buf_4 where no free site lay beside them, and legalization moved them by at most 11.4 um. Every other cell keeps its place."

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
