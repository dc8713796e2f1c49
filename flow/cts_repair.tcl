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

# Power recovery
# Cells on paths with slack to spare are made smaller. Pins are not swapped, so the logic keeps
# the structure that the equivalence check proves. The repair after routing takes back the setup
# margin where the wires need it.
repair_timing -recover_power 100 -skip_pin_swap
source [file join [file dirname [info script]] clock_mux_sizing.tcl]
source [file join [file dirname [info script]] region_members.tcl]
detailed_placement
