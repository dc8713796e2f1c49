# Duty-cycle error from the core clock ports to the glitch-free mux output, into REPORT_FILE

set ::env(CORNERS) "slow typ fast"
set ::env(MODE_SDC) ""
set here [file dirname [info script]]
source $here/load.tcl

set mux_out [get_pins u_clocks.u_core_mux.u_nand_out/Y]
set limit_ps $::env(MAX_DUTY_ERROR_PS)
set phase_limit $::env(MIN_PHASE_NS)

# Core clock ports
# Only the clock arcs of the test muxes and the glitch-free mux are timed. The arcs from their
# static inputs (the mux enables, test_mode and the tck side) are disabled, since the timer
# would otherwise merge those slews into each clock edge. No derate is applied, so the rise
# and fall delays are the Liberty's own at each corner.
set periods {clk_core_rng 7.692 clk_core_dat 15.385}
dict for {port period} $periods {
  create_clock -name $port -period $period [get_ports $port]
}
set_propagated_clock [all_clocks]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports [dict keys $periods]]
set_disable_timing -from B -to Y [get_cells {u_clocks.u_core_mux.u_nand_rng u_clocks.u_core_mux.u_nand_dat
  u_clocks.u_tmux_rng.u_nand_clk u_clocks.u_tmux_rng.u_nand_out
  u_clocks.u_tmux_dat.u_nand_clk u_clocks.u_tmux_dat.u_nand_out}]

set lines [list "cssrx duty-cycle error, clock port to [get_full_name $mux_out]" \
  "database $def_file, $parasitics, no derate" \
  "error = fall-to-fall minus rise-to-rise: the high phase grows by it and the low phase shrinks" ""]
lappend lines [format "%-13s %-5s %11s %11s %9s %9s  %s" port corner "rise ns" "fall ns" \
  "error ps" "limit ps" result]
set failed 0
set shortest_high [expr {[dict get $periods clk_core_rng] / 2}]
set shortest_low $shortest_high

foreach port [dict keys $periods] {
  set half [expr {[dict get $periods $port] / 2}]
  foreach corner {slow typ fast} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 4 $mux_out]
    set rise ""
    set fall ""
    foreach line [split $text \n] {
      regexp "^\\($port \\^\\) r \\S+:(\\S+) f" $line -> rise
      regexp "^\\($port v\\) r \\S+:\\S+ f \\S+:(\\S+)" $line -> fall
    }
    if {![string is double -strict $rise] || ![string is double -strict $fall]} {
      lappend lines [format "%-13s %-5s  no rise or fall arrives at the mux output: the check can't run" \
        $port $corner]
      set failed 1
      continue
    }
    set fall [expr {$fall - $half}]
    set error [expr {($fall - $rise) * 1000.0}]
    set result pass
    if {abs($error) > $limit_ps} {
      set result MISS
      set failed 1
    }
    lappend lines [format "%-13s %-5s %11.4f %11.4f %+9.1f %9s  %s" $port $corner $rise $fall \
      $error $limit_ps $result]
    if {$port eq "clk_core_rng"} {
      set shortest_high [expr {min($shortest_high, $half + $error / 1000.0)}]
      set shortest_low [expr {min($shortest_low, $half - $error / 1000.0)}]
    }
  }
}

# Ranging phases
set result pass
if {$shortest_high < $phase_limit || $shortest_low < $phase_limit} {
  set result MISS
  set failed 1
}
lappend lines "" [format "shortest clk_core phase in ranging: high %.4f ns, low %.4f ns (nominal %.3f ns, limit %s ns)  %s" \
  $shortest_high $shortest_low [expr {[dict get $periods clk_core_rng] / 2}] $phase_limit $result]

set out [open $::env(REPORT_FILE) w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]
exit $failed
