# Global routing capacity and timing modes
# The flow's repair after global routing sizes the clock tree's buffers for the slew of their
# global routes and repairs setup and hold. It reads the three mode constraints here, since the
# stage SDC that the flow wrote carries no case analysis.
source [file join [file dirname [info script]] route_capacity.tcl]
set ::clock_tree_built 1
source [file join [file dirname [info script]] mode_timing.tcl]
