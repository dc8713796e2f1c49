# Worst setup and hold slack of one constraint set at each corner, into REPORT_FILE
# A flow set is compared with the figures of the mode reports named in REFERENCE_REPORTS.

set here [file dirname [info script]]
set constraints $::env(CONSTRAINTS)
set ::env(MODE_SDC) ""
source $here/load.tcl

# Constraints after the tree
# They are read after the parasitics, so the port budgets (at_mean_arrival) follow the
# extracted tree, as in the sign-off.
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]

# Hooks of the flow
# The balance steps of flow/clock_balance.tcl and flow/route_repair.tcl hold test_mode, scan_en
# and the data-side enable of the core clock mux at 0 and then release them. The release also
# drops a case analysis that the constraints set on the same pins, and the repair that follows
# times what is left. A flow set is timed after the same hold and release.
set flow_set [expr {[info exists ::env(REFERENCE_REPORTS)] && $::env(REFERENCE_REPORTS) ne ""}]
if {$flow_set} {
  set balance_held [list [get_ports {test_mode scan_en}] [get_pins u_clocks.u_core_mux.u_nand_dat/B]]
  foreach pins $balance_held {
    set_case_analysis 0 $pins
  }
  foreach pins $balance_held {
    unset_case_analysis $pins
  }
}

# Worst slacks
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow"}]
set report $::env(REPORT_FILE)
set out [open $report w]
puts $out "cssrx worst slack under [file tail $constraints]"
puts $out "database $def_file, $parasitics"
puts $out ""
puts $out [format "%-6s %-6s %10s %10s" check corner "worst ns" "total ns"]
set figures [dict create]
foreach {check delay} {setup max hold min} {
  foreach corner $corners {
    set worst [worst_slack -$delay -corner $corner]
    dict set figures $check $corner $worst
    puts $out [format "%-6s %-6s %10.3f %10.3f" $check $corner $worst \
      [total_negative_slack -$delay -corner $corner]]
  }
}
puts $out ""

# Machine-readable figures, one line each, for the comparison
dict for {check by_corner} $figures {
  dict for {corner worst} $by_corner {
    puts $out [format "figure %s %s %.4f" $check $corner $worst]
  }
}
puts $out ""

# Comparison with the modes
# Each figure of the flow set must lie within the tolerance of the worst figure of the modes
# that it stands for.
set failed 0
if {$flow_set} {
  set tolerance $::env(COMPARE_TOLERANCE_NS)
  set reference [dict create]
  foreach file $::env(REFERENCE_REPORTS) {
    set handle [open $file]
    set text [read $handle]
    close $handle
    foreach line [split $text \n] {
      if {[scan $line "figure %s %s %f" check corner worst] != 3} {
        continue
      }
      if {![dict exists $reference $check $corner] || $worst < [dict get $reference $check $corner]} {
        dict set reference $check $corner $worst
      }
    }
  }
  puts $out "Comparison with [join [lmap file $::env(REFERENCE_REPORTS) {file tail $file}] {, }]"
  puts $out [format "%-6s %-6s %10s %10s %10s  %s" check corner "flow ns" "modes ns" "diff ns" result]
  dict for {check by_corner} $figures {
    dict for {corner worst} $by_corner {
      if {![dict exists $reference $check $corner]} {
        puts $out [format "%-6s %-6s %10.3f %10s %10s  %s" $check $corner $worst - - \
          "FAIL: no mode figure"]
        set failed 1
        continue
      }
      set mode_worst [dict get $reference $check $corner]
      set difference [expr {$worst - $mode_worst}]
      set result [expr {abs($difference) <= $tolerance ? "ok" : "FAIL"}]
      if {$result ne "ok"} {
        set failed 1
      }
      puts $out [format "%-6s %-6s %10.3f %10.3f %+10.3f  %s" $check $corner $worst $mode_worst \
        $difference $result]
    }
  }
  puts $out ""
  set setup_corner [lindex $corners 0]
  set hold_corner [lindex $corners end]
  set verdict [expr {$failed ? "FAIL" : "PASS"}]
  set line "$verdict: flow worst setup [format %.3f [dict get $figures setup $setup_corner]] ns at $setup_corner"
  if {[dict exists $reference setup $setup_corner]} {
    append line " (modes [format %.3f [dict get $reference setup $setup_corner]] ns)"
  }
  append line ", worst hold [format %.3f [dict get $figures hold $hold_corner]] ns at $hold_corner"
  if {[dict exists $reference hold $hold_corner]} {
    append line " (modes [format %.3f [dict get $reference hold $hold_corner]] ns)"
  }
  append line ", every figure within [format %.3f $tolerance] ns: [expr {$failed ? "no" : "yes"}]"
  puts $out $line
  puts $out ""
}
close $out

# Worst paths, beside the report
set paths [file rootname $report]_paths.rpt
file delete $paths
foreach corner $corners {
  report_checks -path_delay max -corner $corner -group_path_count 5 -endpoint_path_count 1 \
    -sort_by_slack -format end -digits 3 >> $paths
  report_checks -path_delay min -corner $corner -group_path_count 5 -endpoint_path_count 1 \
    -sort_by_slack -format end -digits 3 >> $paths
}
report_checks -path_delay max -corner [lindex $corners 0] -fields {slew cap fanout} \
  -format full_clock_expanded -digits 3 >> $paths
report_checks -path_delay min -corner [lindex $corners end] -fields {slew cap fanout} \
  -format full_clock_expanded -digits 3 >> $paths

if {$failed} {
  exit 1
}
