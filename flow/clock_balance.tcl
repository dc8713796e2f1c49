# Duty balance of the clk_core tree
# Each stage of the tree moves the falling edge against the rising one. At the slow corner a
# buf_4 brings the fall about 25 ps forward, larger buffers put it a few ps behind, and a lane
# clock gate brings it about 40 ps forward. The tree builder sizes for load and skew alone, so on
# a deep path the shifts add up and a sink's high or low phase falls under the 3.8 ns that the
# specification allows. Level by level from the clock muxes, each tree buffer whose output lags
# or leads by more than the tolerance takes the size whose shift lands nearest the target, as
# long as its slew stays low. The buffers that drive a clock gate aim at a lag of their own, so
# that the gate's input and its flops share the margin.

set balance_block [ord::get_db_block]
set balance_period [get_property [get_clocks clk_core_rng] period]
set ::balance_half [expr {$balance_period / 2.0}]
set balance_tolerance 0.008
set balance_gate_lag 0.016
set balance_max_slew 0.085

# Ranging view: scan, test mode and the data-rate side held off, as in the ranging constraints
set balance_held [list [get_ports {test_mode scan_en}] [get_pins u_clocks.u_core_mux.u_nand_dat/B]]
foreach pins $balance_held {
  set_case_analysis 0 $pins
}

# Fall minus rise at a pin in ns, each the late arrival after the port edge that causes it
proc balance_lag {pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 5 $pin]
  set rise ""
  set fall ""
  foreach line [split $text \n] {
    if {[regexp {^\(clk_core_rng \^\) r \S+:(\S+) f \S+:(\S+)} $line -> r f]} {
      if {$r ne "---"} { set rise $r }
      if {$f ne "---"} { set fall $f }
    }
    if {[regexp {^\(clk_core_rng v\) r \S+:(\S+) f \S+:(\S+)} $line -> r f]} {
      if {$r ne "---"} { set rise [expr {$r - $::balance_half}] }
      if {$f ne "---"} { set fall [expr {$f - $::balance_half}] }
    }
  }
  if {$rise eq "" || $fall eq ""} {
    return ""
  }
  return [expr {$fall - $rise}]
}

proc balance_tree_cell {inst} {
  return [regexp {^sg13g2_(buf|inv)_[0-9]+$|^sg13g2_s?lgcp_1$} [[$inst getMaster] getName]]
}

proc balance_output_net {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      return [$term getNet]
    }
  }
  return NULL
}

# Tree cells by level, from the glitch-free mux output and from the test mux output that clocks
# the mux enable flops
set levels [dict create]
set drives_gate [dict create]
set seen [dict create]
set queue {}
foreach root {u_clocks.u_core_mux.u_nand_out u_clocks.u_tmux_rng.u_nand_out} {
  lappend queue [list [balance_output_net [$balance_block findInst $root]] 0]
}
while {[llength $queue]} {
  lassign [lindex $queue 0] net level
  set queue [lrange $queue 1 end]
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set inst [$term getInst]
    set name [$inst getName]
    if {[string match u_clocks.u_core_mux.u_nand_* $name] || [dict exists $seen $name]
        || ![balance_tree_cell $inst]} {
      continue
    }
    dict set seen $name 1
    dict lappend levels [expr {$level + 1}] $inst
    if {[string match *lgcp* [[$inst getMaster] getName]]} {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL"} {
        dict set drives_gate [[$driver getInst] getName] 1
      }
    }
    lappend queue [list [balance_output_net $inst] [expr {$level + 1}]]
  }
}

# Sizing, one level at a time so that each level sees the lag that the levels above leave
# Each buffer size moves the fall by about this much at the slow corner, in ns.
set balance_shift {1 -0.006 2 -0.004 4 -0.024 8 0.004 16 0.006}
set resized 0
set checked 0
foreach sweep {1 2} {
  foreach level [lsort -integer [dict keys $levels]] {
    foreach inst [dict get $levels $level] {
      if {![regexp {^sg13g2_buf_([0-9]+)$} [[$inst getMaster] getName] -> size]} {
        continue
      }
      set name [$inst getName]
      set cell [get_cells $name]
      set output [get_pins -of_objects $cell -filter "direction == output"]
      set lag [balance_lag $output]
      set lag_in [balance_lag [get_pins -of_objects $cell -filter "direction == input"]]
      if {$lag eq "" || $lag_in eq ""} {
        continue
      }
      incr checked
      set target [expr {[dict exists $drives_gate $name] ? $balance_gate_lag : 0.0}]
      if {abs($lag - $target) <= $balance_tolerance} {
        continue
      }

      # The size whose shift lands nearest the target, among those that keep the slew
      set slew [expr {max([get_property $output slew_max_rise], [get_property $output slew_max_fall])}]
      set best $size
      set best_miss [expr {abs($lag - $target)}]
      dict for {candidate shift} $balance_shift {
        set miss [expr {abs($lag_in + $shift - $target)}]
        if {$miss < $best_miss - 0.002 && $slew * $size / $candidate <= $balance_max_slew} {
          set best $candidate
          set best_miss $miss
        }
      }
      if {$best != $size} {
        replace_cell $cell sg13g2_buf_$best
        incr resized
      }
    }
  }
}

foreach pins $balance_held {
  unset_case_analysis $pins
}
utl::info FLW 966 "clock_balance.tcl: [dict size $seen] tree cells in [dict size $levels] levels, $checked buffers checked in two sweeps, $resized resized"
