# High and low phase of clk_core in ranging mode at every sink, into REPORT_FILE

set ::env(CORNERS) "slow typ fast"
set ::env(MODE_SDC) ""
set here [file dirname [info script]]
source $here/load.tcl

set period 7.692
set half [expr {$period / 2}]
set phase_limit $::env(MIN_PHASE_NS)
set mux_out [get_pins u_clocks.u_core_mux.u_nand_out/Y]

# Ranging clock
# As in the duty-cycle report, the port edge is ideal and only the clock arcs of the test and
# glitch-free muxes are timed, with no derate, so each sink sees the Liberty's own rise and
# fall delays.
create_clock -name clk_core_rng -period $period [get_ports clk_core_rng]
set_propagated_clock [all_clocks]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports clk_core_rng]
set_disable_timing -from B -to Y [get_cells {u_clocks.u_core_mux.u_nand_rng u_clocks.u_core_mux.u_nand_dat
  u_clocks.u_tmux_rng.u_nand_clk u_clocks.u_tmux_rng.u_nand_out
  u_clocks.u_tmux_dat.u_nand_clk u_clocks.u_tmux_dat.u_nand_out}]

# {rise fall}: when the pin rises and falls, in ns after the port edge that causes it, or {}
# where clk_core_rng does not reach the pin. The late arrival is taken for both edges.
proc pin_edges {pin corner} {
  global half
  with_output_to_variable text [list report_arrival -scene $corner -digits 5 $pin]
  set rise ""
  set fall ""
  foreach line [split $text \n] {
    if {[regexp {^\(clk_core_rng \^\) r \S+:(\S+) f \S+:(\S+)} $line -> r f]} {
      if {$r ne "---"} { set rise $r }
      if {$f ne "---"} { set fall $f }
    }
    if {[regexp {^\(clk_core_rng v\) r \S+:(\S+) f \S+:(\S+)} $line -> r f]} {
      if {$r ne "---"} { set rise [expr {$r - $half}] }
      if {$f ne "---"} { set fall [expr {$f - $half}] }
    }
  }
  if {$rise eq "" || $fall eq ""} {
    return {}
  }
  return [list $rise $fall]
}

# The clock input of a tree cell: the input that clk_core_rng reaches
proc clock_input {cell corner} {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[pin_edges $pin $corner] ne ""} {
      return $pin
    }
  }
  return ""
}

# Stages from the clock port to a sink, each {driver_pin load_pin}
proc clock_stages {sink corner} {
  set stages {}
  set pin $sink
  while {1} {
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} {
      break
    }
    set stages [linsert $stages 0 [list $driver $pin]]
    set pin [clock_input [get_cells -of_objects $driver] $corner]
    if {$pin eq ""} {
      break
    }
  }
  return $stages
}

# {wire total} capacitance of a net in pF, the largest of the corners where they differ
proc net_load {net} {
  with_output_to_variable text [list report_net -digits 4 [get_full_name $net]]
  if {![regexp {Wire capacitance: (?:\S+-)?([0-9.]+)\s} $text -> wire]
      || ![regexp {Total capacitance: (?:\S+-)?([0-9.]+)\s} $text -> total]} {
    puts "ERROR: no capacitance of [get_full_name $net] in:\n$text"
    exit 1
  }
  return [list $wire $total]
}

set lines [list "cssrx clk_core phases at every sink, ranging mode (clk_core_rng, $period ns)" \
  "database $def_file, $parasitics, no derate" \
  "high = $half + (fall - rise) and low = $half - (fall - rise), with rise and fall the pin's late" \
  "arrivals after the port edge that causes them; limit $phase_limit ns" ""]

# Phases of every sink
# The register and SRAM clock pins, and the clock inputs of the lane clock gates, whose latch
# and AND stage see the phase ahead of the gated branch.
set sinks {}
set gate_pins [get_pins -quiet -of_objects [get_cells -hierarchical -filter "ref_name =~ sg13g2_*lgcp_*"] \
  -filter "direction == input && name == CLK"]
foreach pin [concat [all_registers -clock_pins] $gate_pins] {
  if {[pin_edges $pin slow] ne ""} {
    lappend sinks $pin
  }
}
if {![llength $sinks]} {
  puts "ERROR: clk_core_rng reaches no sink"
  exit 1
}
set csv [open [file rootname $::env(REPORT_FILE)].csv w]
puts $csv "corner,sink,rise_ns,fall_ns,high_ns,low_ns"
set failed 0
set worst {}
lappend lines [format "%-6s %7s %11s %11s %10s %10s %8s  %s" corner sinks "mux high" "mux low" \
  "min high" "min low" "under" result]
foreach corner {slow typ fast} {
  lassign [pin_edges $mux_out $corner] rise fall
  set mux_high [expr {$half + $fall - $rise}]
  set mux_low [expr {$half - $fall + $rise}]
  set rows {}
  foreach pin $sinks {
    set edges [pin_edges $pin $corner]
    if {$edges eq ""} {
      puts "ERROR: no clk_core_rng edge at [get_full_name $pin] at the $corner corner"
      exit 1
    }
    lassign $edges rise fall
    set high [expr {$half + $fall - $rise}]
    set low [expr {$half - $fall + $rise}]
    lappend rows [list [get_full_name $pin] $rise $fall $high $low [expr {min($high, $low)}]]
    puts $csv [format "%s,%s,%.5f,%.5f,%.5f,%.5f" $corner [get_full_name $pin] $rise $fall $high $low]
  }
  set rows [lsort -real -index 5 $rows]
  set under 0
  foreach row $rows {
    if {[lindex $row 5] < $phase_limit} {
      incr under
    }
  }
  set min_high [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 3}]]
  set min_low [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 4}]]
  set result [expr {$under ? "MISS" : "pass"}]
  if {$under} {
    set failed 1
  }
  lappend lines [format "%-6s %7d %11.4f %11.4f %10.4f %10.4f %8d  %s" $corner [llength $rows] \
    $mux_high $mux_low $min_high $min_low $under $result]
  dict set worst $corner [lrange $rows 0 9]
}
close $csv

# SRAM clock pins
# These are the leaves where the core tree ends on its longest last wires.
lappend lines "" "SRAM clock pins, shortest phase" \
  [format "  %-36s %9s %9s %9s" pin slow typ fast]
foreach pin $sinks {
  if {![string match RM_IHPSG13_* [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]]} {
    continue
  }
  set phases {}
  foreach corner {slow typ fast} {
    lassign [pin_edges $pin $corner] rise fall
    lappend phases [expr {$half - abs($fall - $rise)}]
  }
  lappend lines [format "  %-36s %9.4f %9.4f %9.4f" [get_full_name $pin] {*}$phases]
}

# Ten worst sinks of each corner
foreach corner {slow typ fast} {
  lappend lines "" "ten shortest phases, $corner corner" \
    [format "  %-52s %9s %9s %9s %9s" sink "rise ns" "fall ns" "high ns" "low ns"]
  foreach row [dict get $worst $corner] {
    lassign $row name rise fall high low
    lappend lines [format "  %-52s %9.4f %9.4f %9.4f %9.4f" $name $rise $fall $high $low]
  }
}

# Stages of the ten worst sinks at the slow corner
# Per stage: the rise and fall delay from the cell's clock input to the next stage's pin,
# with the wire, the slews there and the load that the cell drives.
lappend lines "" "stages to the ten worst sinks, slow corner" \
  "  d rise and d fall: delay of cell and wire to the load pin; fall - rise: growth of the fall arrival over the rise" \
  [format "  %-40s %-16s %8s %8s %9s %8s %8s %8s %8s" "driver" "cell" "d rise" "d fall" "fall-rise" \
    "slew r" "slew f" "wire fF" "load fF"]
foreach row [dict get $worst slow] {
  set sink [get_pins [lindex $row 0]]
  lappend lines "  [get_full_name $sink]"
  set previous ""
  foreach stage [clock_stages $sink slow] {
    lassign $stage driver load
    set cell [get_cells -of_objects $driver]
    set master [get_property [get_lib_cells -of_objects $cell] name]
    set input [clock_input $cell slow]
    lassign [pin_edges $load slow] rise fall
    if {$input ne ""} {
      lassign [pin_edges $input slow] input_rise input_fall
    } else {
      set input_rise 0.0
      set input_fall 0.0
    }
    # An inverting stage turns the input's rise into the load's fall
    set inverting [expr {$master ne "" && [get_property [get_lib_cells -of_objects $cell] is_inverter]}]
    if {$inverting || [string match *nand* $master]} {
      set delay_rise [expr {$rise - $input_fall}]
      set delay_fall [expr {$fall - $input_rise}]
    } else {
      set delay_rise [expr {$rise - $input_rise}]
      set delay_fall [expr {$fall - $input_fall}]
    }
    lassign [net_load [get_nets -of_objects $load]] wire total
    lappend lines [format "  %-40s %-16s %8.4f %8.4f %+9.4f %8.4f %8.4f %8.1f %8.1f" \
      [get_full_name $driver] $master $delay_rise $delay_fall [expr {$fall - $rise}] \
      [get_property $load slew_max_rise] [get_property $load slew_max_fall] \
      [expr {$wire * 1000}] [expr {$total * 1000}]]
  }
}

# Ten largest clock slews at a sink
# The slew is the largest of the corners and edges, with the cell that drives the sink's net
# and the load on that net.
set slews {}
foreach pin $sinks {
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  lappend slews [list $pin $slew]
}
lappend lines "" "ten largest clock slews at a sink" \
  [format "  %-52s %8s  %-40s %-16s %8s %6s" sink "slew ns" driver cell "load fF" sinks]
foreach row [lrange [lsort -real -decreasing -index 1 $slews] 0 9] {
  lassign $row pin slew
  set net [get_nets -of_objects $pin]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  set master [get_property [get_lib_cells -of_objects [get_cells -of_objects $driver]] name]
  lassign [net_load $net] wire total
  set fanout [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
  lappend lines [format "  %-52s %8.4f  %-40s %-16s %8.1f %6d" [get_full_name $pin] $slew \
    [get_full_name $driver] $master [expr {$total * 1000}] $fanout]
}

set slew_limit $::env(MAX_SINK_SLEW_NS)
set largest_slew [lindex [lsort -real -decreasing -index 1 $slews] 0 1]
lappend lines "" [format "shortest phase over %d sinks and three corners: %s" [llength $sinks] \
  [expr {$failed ? "MISS, some sinks under $phase_limit ns" : "pass"}]] \
  [format "largest clock slew at a sink: %.4f ns, limit %.3f ns: %s" $largest_slew $slew_limit \
  [expr {$largest_slew > $slew_limit ? "MISS" : "pass"}]]
if {$largest_slew > $slew_limit} {
  set failed 1
}
set out [open $::env(REPORT_FILE) w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]
exit $failed
