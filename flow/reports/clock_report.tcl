# Clock tree of one mode: insertion delay, skew and SRAM clock arrival, into REPORT_FILE

set here [file dirname [info script]]
source $here/load.tcl
source $here/clock_arrival.tcl
set_propagated_clock [all_clocks]

set mode $::env(MODE)
set clocks [expr {$mode eq "shift" ? {tck} : {clk_core clk_adc hclk clk_tx}}]
set limits [dict create]
if {$mode ne "shift"} {
  dict set limits clk_core [list $::env(CLK_CORE_MAX_INSERTION) $::env(CLK_CORE_MAX_SKEW)]
  dict set limits clk_adc [list $::env(CLK_ADC_MAX_INSERTION) $::env(CLK_ADC_MAX_SKEW)]
}

set lines [list "cssrx clock tree, $mode mode, slow corner (1.08 V, 125 C), $parasitics" \
  "database $def_file" \
  "late arrival of each clock's rising edge from its port, derates of the mode included" ""]
set failed 0

# Sinks of every clock, and the clock pin of each register that is no macro
set sinks [sink_arrivals]
set clock_pin_of [dict create]
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {![string match RM_IHPSG13_* [get_property $cell ref_name]]} {
    dict set clock_pin_of [get_full_name $cell] $pin
  }
}

# Insertion delay and skew
lappend lines [format "%-9s %6s %5s %7s %9s %7s %7s %7s  %s" clock sinks SRAM "min ns" \
  "insertion" limit skew limit result]
set extremes {}
foreach clock $clocks {
  if {![dict exists $sinks $clock]} {
    lappend lines [format "%-9s %6s  reaches no register: the check can't run" $clock 0]
    set failed 1
    continue
  }
  set pins {}
  set times {}
  foreach {pin late} [dict get $sinks $clock] {
    lappend pins $pin
    lappend times $late
  }
  set macro_pins [llength [lsearch -all [lmap pin $pins {
    get_property [get_cells -of_objects $pin] ref_name}] RM_IHPSG13_*]]
  set order [lsort -real -indices $times]
  set earliest [lindex $times [lindex $order 0]]
  set latest [lindex $times [lindex $order end]]
  lappend extremes [format "%-9s %-7s %s" $clock earliest [get_full_name [lindex $pins [lindex $order 0]]]] \
    [format "%-9s %-7s %s" $clock latest [get_full_name [lindex $pins [lindex $order end]]]]
  set skew [expr {$latest - $earliest}]

  set result pass
  set off [off_tree $pins]
  if {[llength $off]} {
    set result "NO TREE ([llength $off] sinks on the root or a clock gate, such as [get_full_name [lindex $off 0]])"
  }
  set insertion_limit -
  set skew_limit -
  if {[dict exists $limits $clock]} {
    lassign [dict get $limits $clock] insertion_limit skew_limit
    if {$result eq "pass" && ($latest >= $insertion_limit || $skew >= $skew_limit)} {
      set result MISS
    }
  }
  if {$result ne "pass"} {
    set failed 1
  }
  lappend lines [format "%-9s %6d %5d %7.3f %9.3f %7s %7.3f %7s  %s" $clock [llength $pins] \
    $macro_pins $earliest $latest $insertion_limit $skew $skew_limit $result]
}
lappend lines "" {*}$extremes

# SRAM clock pins against their neighbours
# The neighbours of a macro clock pin are the capture register of its read data and the
# registers that drive its other inputs, on the same clock.
lappend lines "" [format "%-28s %-9s %8s %11s %8s %8s" "macro clock pin" clock "arr. ns" neighbours \
  "mean ns" "offset"]
foreach macro [lsort [lmap cell [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] {get_full_name $cell}]] {
  foreach pin [get_pins -quiet $macro/*_CLK] {
    set arrivals [clock_arrivals $pin]
    if {[dict size $arrivals] == 0} {
      continue
    }
    set clock [lindex [dict keys $arrivals] 0]
    set arrival [dict get $arrivals $clock]
    set port [lindex [split [get_name $pin] _] 0]
    set inputs [get_pins -quiet $macro/${port}_* -filter "direction == input"]
    set outputs [get_pins -quiet $macro/${port}_DOUT* -filter "direction == output"]
    set around [get_fanin -to [delete_from_list $inputs $pin] -flat -startpoints_only]
    if {[llength $outputs]} {
      set around [concat $around [get_fanout -from $outputs -flat -endpoints_only]]
    }

    # Ports among the start points have no clock pin, so only instance pins are kept
    set cells {}
    foreach end $around {
      set name [get_full_name $end]
      if {[string last / $name] > 0} {
        lappend cells [string range $name 0 [string last / $name]-1]
      }
    }
    set times {}
    foreach cell [lsort -unique $cells] {
      if {![dict exists $clock_pin_of $cell]} {
        continue
      }
      set neighbour [clock_arrivals [dict get $clock_pin_of $cell]]
      if {[dict exists $neighbour $clock]} {
        lappend times [dict get $neighbour $clock]
      }
    }
    if {[llength $times] == 0} {
      lappend lines [format "%-28s %-9s %8.3f  no register on this clock around it: the check can't run" \
        [get_full_name $pin] $clock $arrival]
      set failed 1
      continue
    }
    set average [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    lappend lines [format "%-28s %-9s %8.3f %11d %8.3f %+8.3f" [get_full_name $pin] $clock $arrival \
      [llength $times] $average [expr {$arrival - $average}]]
  }
}

set out [open $::env(REPORT_FILE) w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]
exit $failed
