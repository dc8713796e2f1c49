# Timing and clock figures of a stage after the tree, one mode, into REPORT_FILE

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set macros {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_1P_256x48_c2_bm_bist}
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro $macros {
  read_liberty -corner slow $sram/${macro}_slow_1p08V_125C.lib
  read_liberty -corner fast $sram/${macro}_fast_1p32V_m55C.lib
}
read_db $::env(RESULTS_DIR)/$::env(STAGE).odb

# Constraints of the mode, with the tree built
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# Parasitics
# A routed stage is extracted with the platform's rules, an unrouted one estimated from placement.
if {[string match 4_* $::env(STAGE)]} {
  set parasitics "placement estimate"
  estimate_parasitics -placement
} else {
  set parasitics "extracted"
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
}

set report $::env(REPORT_FILE)
set out [open $report w]
puts $out "cssrx $::env(STAGE), mode [file rootname [file tail $::env(MODE_SDC)]], $parasitics"
puts $out ""
puts $out [format "%-26s %10s %10s" check "worst ns" "total ns"]
foreach {label delay corner} {"setup, slow corner" max slow "hold, slow corner" min slow
  "setup, fast corner" max fast "hold, fast corner" min fast} {
  puts $out [format "%-26s %10.3f %10.3f" $label [worst_slack -$delay -corner $corner] \
    [total_negative_slack -$delay -corner $corner]]
}
puts $out ""

# Clock arrival at the register and SRAM clock pins, slow corner
# Insertion counts from the clock port. The SRAM pins are listed apart, since they are meant to
# be about 0.2 ns ahead of the flops.
set arrivals [dict create]
set slews [dict create]
# The falling-edge enable chains of the glitch-free mux are left out, as their arrival counts from
# the falling edge.
set sinks [concat [all_registers -clock_pins -rise_clock [all_clocks]] \
  [get_pins -quiet -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "name =~ ?_CLK"]]
set seen [dict create]
foreach pin $sinks {
  if {[dict exists $seen [get_full_name $pin]]} {
    continue
  }
  dict set seen [get_full_name $pin] 1
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    continue
  }
  set kind [expr {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]] \
    ? "SRAM" : "flops"}]
  set key [list [get_name [lindex $clocks 0]] $kind]
  dict lappend arrivals $key $arrival
  dict lappend slews $key [get_property $pin slew_max_rise]
}
puts $out [format "%-14s %-6s %6s %9s %9s %9s %9s" clock sinks count "min ns" "max ns" "skew ns" \
  "slew ns"]
foreach key [lsort [dict keys $arrivals]] {
  set values [lsort -real [dict get $arrivals $key]]
  set low [lindex $values 0]
  set high [lindex $values end]
  puts $out [format "%-14s %-6s %6d %9.3f %9.3f %9.3f %9.3f" {*}$key [llength $values] $low $high \
    [expr {$high - $low}] [lindex [lsort -real [dict get $slews $key]] end]]
}
puts $out ""
close $out

# Worst paths
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
  -sort_by_slack -format end -digits 3 >> $report
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 \
  -sort_by_slack -format end -digits 3 >> $report
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -clock_gating_setup -clock_gating_hold \
  -violators -digits 3 >> $report
