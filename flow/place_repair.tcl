# Timing repair after placement
# The flow only repairs slew and load here. Setup is repaired as well, in the three modes at the
# slow corner, so that the tree starts from a placement that meets timing with ideal clocks.
# The stage SDC was written at the floorplan, before the scan swap, and so lacks the false paths
# from the functional clocks to the SCD pins. Reading the flow SDC again at the end restores them.
source [file join [file dirname [info script]] mode_timing.tcl]
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0 -repair_tns $::env(TNS_END_PERCENT) \
  -sequence "unbuffer,sizeup,swap,buffer"
mode_slack_table "slack after placement repair"

# The flow's detailed placement, which comes next, legalizes the mux cells resized here.
source [file join [file dirname [info script]] clock_mux_sizing.tcl]
mode_timing_end

# Spare cells go in after repair, so that it never sizes or buffers around them.
source [file join [file dirname [info script]] spare_cells.tcl]
