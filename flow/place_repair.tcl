# Timing repair after placement
# The flow only repairs slew and load here. Setup is repaired as well, against the slow corner,
# so that the tree starts from a placement that meets timing with ideal clocks.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0 -repair_tns $::env(TNS_END_PERCENT) \
  -sequence "unbuffer,sizeup,swap,buffer"
report_worst_slack -max -digits 3
report_tns -digits 3
