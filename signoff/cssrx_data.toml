# Power of data mode over the frame's stream, on the same layout and feed points as
# signoff/cssrx.toml; run with --only power
include = ["signoff/cssrx.common.toml", "signoff/cssrx.design.toml", "signoff/cssrx.feeds.toml"]

[power]
mode = "data"
workload = "test=data_mode"
from_ns = "stream_start_ns"
to_ns = "stream_end_ns"
