# Timing of the placed design in ranging mode at the slow corner, into REPORT_FILE

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_1P_256x48_c2_bm_bist} {
  read_liberty $sram/${macro}_slow_1p08V_125C.lib
}
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(MODE_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

set report $::env(REPORT_FILE)
set out [open $report w]
puts $out "cssrx placed, ranging mode, slow corner (1.08 V, 125 C), placement parasitics"
puts $out ""
close $out

# Summary
report_worst_slack -max -digits 3 >> $report
report_tns -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report

# Worst setup path of each path group
set out [open $report a]
puts $out "\nWorst setup path of each path group\n"
puts $out [format "%-14s %-64s %9s" "launch clock" endpoint slack]
foreach path [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] {
  set clock [get_property $path startpoint_clock]
  puts $out [format "%-14s %-64s %9.3f" [expr {$clock eq "" ? "(none)" : [get_name $clock]}] \
    [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
puts $out ""
close $out

# Worst setup paths, one per endpoint
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 3 >> $report

# SRAM read paths
# From each macro's read data to the wrapper's capture register, reported on their own since
# the macro's clock-to-output leaves the least slack in the block.
set out [open $report a]
puts $out "\nSRAM read paths (worst per macro)\n"
puts $out [format "%-16s %-8s %-48s %9s" macro port endpoint slack]
close $out
set srams [get_cells -hierarchical * -filter "ref_name =~ RM_IHPSG13_*"]
foreach macro [lsort [lmap cell $srams {get_full_name $cell}]] {
  foreach port {A_DOUT B_DOUT} {
    set pins [get_pins -quiet "$macro/$port*"]
    set loaded {}
    foreach pin $pins {
      set net [get_nets -quiet -of_objects $pin]
      if {[llength $net] > 0 && [llength [get_pins -quiet -of_objects $net \
        -filter "direction == input"]] > 0} {
        lappend loaded $pin
      }
    }
    if {[llength $loaded] == 0} {
      continue
    }
    set path [lindex [find_timing_paths -from $loaded -path_delay max -group_path_count 1 \
      -sort_by_slack] 0]
    if {[llength $path] == 0} {
      set line [format "%-16s %-8s %-48s %9s" [lindex [split $macro ./] 0] $port "(no timed path)" "-"]
    } else {
      set line [format "%-16s %-8s %-48s %9.3f" [lindex [split $macro ./] 0] $port \
        [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
    set out [open $report a]
    puts $out $line
    close $out
  }
}

set worst_read [lindex [find_timing_paths -from [get_pins -quiet -of_objects $srams \
  -filter "direction == output"] -path_delay max -group_path_count 1 -sort_by_slack] 0]
if {[llength $worst_read] > 0} {
  set out [open $report a]
  puts $out "\nWorst SRAM read path in full\n"
  close $out
  report_checks -from [get_property $worst_read startpoint] -to [get_property $worst_read endpoint] \
    -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $report
}
