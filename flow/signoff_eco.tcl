# ECO at the sign-off's corners on the routed layout
# The sign-off takes its slow corner as the nominal extraction with every capacitance 12% higher
# and its fast corner 12% lower. The repairs before this step read the nominal extraction at both
# corners, so on release 1.4's first layout one output path (data_addr[5] to hrdata[2], through
# buf_1 and and2_2 drivers with 0.8 to 0.9 ns of slew) missed by 0.040 ns and one driver
# (rebuffer35217) loaded 310.8 of its 300 fF, where the flow read +0.36 ns and under 300 fF.
# This step extracts the routed layout, scales the file's capacitance unit as the sign-off does,
# reads it into every mode's slow and fast scene, mends capacitance and setup there by resizing
# and buffering, and routes the changed nets again. Hold is only reported here: a hold buffer's
# new nets would be timed without parasitics, so the routed repair above keeps hold's margin.
# Every cell that it adds or resizes is listed in REPORTS_DIR/5_route_signoff_eco.rpt.
# Needs mode_timing.tcl sourced and the tree held.

source [file join [file dirname [info script]] spef_corners.tcl]
source [file join [file dirname [info script]] reroute_changed.tcl]
set eco_dir [file join $::env(RESULTS_DIR) signoff_eco]
file mkdir $eco_dir
set eco_setup_margin 0.05

proc eco_corner_parasitics {dir} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $dir/typ.spef
  if {![spef_corners $dir/typ.spef $dir ""]} {
    utl::error FLW 990 "signoff_eco.tcl: no *C_UNIT 1 PF line in the header of $dir/typ.spef"
  }
  foreach mode $::mode_names {
    foreach corner {slow fast} {
      read_spef -corner [mode_scene $mode $corner] $dir/$corner.spef
    }
  }
}

# Violations at the sign-off's corners, by kind, into the log
proc eco_violations {title margin} {
  utl::info FLW 991 $title
  foreach mode $::mode_names {
    set_mode $mode
    with_output_to_variable caps {report_check_types -max_capacitance -violators -scene [mode_scene $mode slow]}
    with_output_to_variable late {report_checks -scene [mode_scene $mode slow] -path_delay max \
      -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin -format end}
    utl::info FLW 992 [format "  %-8s capacitance over %3d  setup under %.2f ns %3d" $mode \
      [regexp -all -line {\(VIOLATED\)\s*$} $caps] $margin \
      [regexp -all -line {\((MET|VIOLATED)\)\s*$} $late]]
  }
  set_mode [lindex $::mode_names 0]
}

eco_corner_parasitics $eco_dir
mode_slack_table "slack at the sign-off's corners before the ECO"
eco_violations "violations at the sign-off's corners before the ECO" $eco_setup_margin

set eco_before {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set eco_before [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental
set_mode [lindex $::mode_names 0]
repair_design
repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal

# The changed cells, legalized with every other cell locked
set eco_changed {}
set eco_lines {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $eco_before $name]} {
    lappend eco_changed $inst
    lappend eco_lines [format "added    %-40s %s" $name $master]
  } elseif {[dict get $eco_before $name] ne $master} {
    lappend eco_changed $inst
    lappend eco_lines [format "resized  %-40s %s to %s" $name [dict get $eco_before $name] $master]
  }
}
set eco_report [open $::env(REPORTS_DIR)/5_route_signoff_eco.rpt w]
puts $eco_report "ECO at the sign-off's corners: [llength $eco_changed] cells added or resized"
foreach line $eco_lines {
  puts $eco_report $line
}
close $eco_report
utl::info FLW 993 "signoff_eco.tcl: [llength $eco_changed] cells added or resized, listed in 5_route_signoff_eco.rpt"

reroute_changed $eco_changed $::env(REPORTS_DIR)/5_route_eco_drc.rpt

eco_corner_parasitics $eco_dir
mode_slack_table "slack at the sign-off's corners after the ECO"
eco_violations "violations at the sign-off's corners after the ECO" 0.0
file delete -force $eco_dir
