# Timing repair after the clock tree
# The port budgets follow the built tree (at_mean_arrival), so the flow SDC is read again
# once the tree exists, and setup and hold are repaired against it.
set ::clock_tree_built 1
read_sdc $::env(CSSRX_FLOW_SDC)
source [file join [file dirname [info script]] port_buffers.tcl]
estimate_parasitics -placement
source [file join [file dirname [info script]] clock_balance.tcl]
repair_timing -setup -hold -setup_margin 0.0 -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -repair_tns $::env(TNS_END_PERCENT)
source [file join [file dirname [info script]] clock_mux_sizing.tcl]
source [file join [file dirname [info script]] region_members.tcl]
detailed_placement
