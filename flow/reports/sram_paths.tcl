# SRAM read paths in ranging mode at the slow corner, worst setup slack per macro, into REPORT_FILE

set here [file dirname [info script]]
source $here/load.tcl
source $here/clock_arrival.tcl

# Clocks are propagated once most register clock pins hang on a tree
set sinks [all_registers -clock_pins]
if {[llength [off_tree $sinks]] < [llength $sinks] / 2} {
  set_propagated_clock [all_clocks]
  set clocking "propagated clocks"
  set propagated 1
} else {
  set clocking "ideal clocks (no clock tree in this database)"
  set propagated 0
}

set lines [list "cssrx SRAM read paths, ranging mode, slow corner (1.08 V, 125 C), setup" \
  "database $def_file, $parasitics, $clocking" ""]
lappend lines [format "%-13s %-6s %-22s %7s %7s %7s %7s %7s" macro port "capture register" \
  "clk ns" "c-q ns" "wire ns" "capture" slack]
set failed 0

# Read port of each macro: B on the two-port macros, A on the single-port one
foreach macro [lsort [lmap cell [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] {get_full_name $cell}]] {
  set port [expr {[string match RM_IHPSG13_1P_* [get_property [get_cells $macro] ref_name]] ? "A" : "B"}]
  set name [lindex [split $macro .] 0]
  set path [lindex [find_timing_paths -through [get_pins $macro/${port}_DOUT*] -path_delay max \
    -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    lappend lines [format "%-13s %-6s no timed read path: the report can't run" $name ${port}_DOUT]
    set failed 1
    continue
  }

  # Clock, clock-to-output and wire, from the macro clock pin to the capture register
  # The path is gone once the timer reports again, so everything is taken from it first.
  set points [get_property $path points]
  set dout [get_property [lindex $points 0] arrival]
  set data [get_property [lindex $points end] arrival]
  set slack [get_property $path slack]
  set launch_clock [get_name [get_property $path startpoint_clock]]
  set capture_clock [get_name [get_property $path endpoint_clock]]
  set capture_pin [get_property $path endpoint_clock_pin]
  set launch 0.0
  set capture 0.0
  if {$propagated} {
    set launch [dict get [clock_arrivals [get_pins $macro/${port}_CLK]] $launch_clock]
    set capture [dict get [clock_arrivals $capture_pin] $capture_clock]
  }
  set register [lindex [split [get_full_name $capture_pin] /] 0]
  lappend lines [format "%-13s %-6s %-22s %7.3f %7.3f %7.3f %7.3f %7.3f" $name ${port}_DOUT \
    [string range $register [string length $name.] end] $launch [expr {$dout - $launch}] \
    [expr {$data - $dout}] $capture $slack]
}

set out [open $::env(REPORT_FILE) w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]
exit $failed
