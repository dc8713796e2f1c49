# Timing repair after the clock tree
# The port budgets follow the built tree (at_mean_arrival), so the constraints are read again
# once the tree exists. The stage SDCs that the flow writes carry no case analysis, so the flow
# set itself is read. Setup, hold and power recovery read the three modes at both corners, and
# the stage's SDC goes back to the flow set at the end.
set ::clock_tree_built 1
read_sdc $::env(CSSRX_FLOW_SDC)
source [file join [file dirname [info script]] port_buffers.tcl]
estimate_parasitics -placement
source [file join [file dirname [info script]] clock_leaves.tcl]
estimate_parasitics -placement

# The balance step's targets and size shifts were set in the flow set's view of the tree, with
# its own holds on test mode, scan and the data side, so it runs ahead of the modes.
source [file join [file dirname [info script]] clock_balance.tcl]

source [file join [file dirname [info script]] mode_timing.tcl]
estimate_parasitics -placement
mode_slack_table "slack after the tree, before repair"
tree_hold

repair_timing -setup -hold -setup_margin 0.0 -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -repair_tns $::env(TNS_END_PERCENT)
mode_slack_table "slack after setup and hold repair"

# Power recovery
# Cells on paths with slack to spare are made smaller. Pins are not swapped, so the logic keeps
# the structure that the equivalence check proves. The repair after routing takes back the setup
# margin where the wires need it.
set recovery_masters [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set recovery_masters [$inst getName] [$inst getMaster]
}
repair_timing -recover_power 100 -skip_pin_swap

# What the recovery changed, by cell change, into the reports
set recovery_changes [dict create]
set recovery_area 0.0
set recovery_count 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![dict exists $recovery_masters $name]} {
    dict incr recovery_changes "added [[$inst getMaster] getName]"
    continue
  }
  set before [dict get $recovery_masters $name]
  if {$before ne [$inst getMaster]} {
    incr recovery_count
    set recovery_area [expr {$recovery_area + ([[$inst getMaster] getWidth] - [$before getWidth]) \
      * [$before getHeight]}]
    dict incr recovery_changes "[$before getName] to [[$inst getMaster] getName]"
  }
}
set recovery_report [open $::env(REPORTS_DIR)/power_recovery.rpt w]
puts $recovery_report [format "resized %d cells, area change %.1f um2" $recovery_count \
  [expr {$recovery_area / double([[ord::get_db_block] getDbUnitsPerMicron]) ** 2}]]
foreach {change count} [lsort -stride 2 -index 1 -integer -decreasing $recovery_changes] {
  puts $recovery_report [format "%6d  %s" $count $change]
}
close $recovery_report
utl::info FLW 984 [format "cts_repair.tcl: power recovery resized %d cells" $recovery_count]
mode_slack_table "slack after power recovery"
tree_release
source [file join [file dirname [info script]] clock_mux_sizing.tcl]
source [file join [file dirname [info script]] region_members.tcl]
detailed_placement
mode_timing_end
