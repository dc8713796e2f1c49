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
set balance_gate_lag 0.020
set balance_gate_tolerance 0.004
if {[info exists ::balance_pass] && $::balance_pass eq "routed"} {
  # On the routed tree the lags are those of the extracted wires, so the gates' inputs aim at
  # the middle of the window that the gate and its branch leave, with less tolerance.
  set balance_tolerance 0.006
}
set balance_max_slew 0.085

# Case analysis value of a port or pin, X where none is set
proc balance_case_value {object} {
  if {[catch {sta::get_port_pin $object} pin]} {
    set pin $object
  }
  return [sta::pin_case_logic_value $pin]
}

# Ranging view: scan, test mode and the data-rate side held off, as in the ranging constraints
# The constraints that the stage reads may hold some of these pins already. Only those found free
# are held here and released at the end, so that no case analysis of the constraints is lost.
set balance_held {}
foreach pin [concat [get_ports {test_mode scan_en}] [get_pins u_clocks.u_core_mux.u_nand_dat/B]] {
  if {[balance_case_value $pin] ni {0 1}} {
    lappend balance_held $pin
  }
}
foreach pin $balance_held {
  set_case_analysis 0 $pin
}

# Fall minus rise at a pin in ns, each the late arrival after the port edge that causes it
proc balance_lag {pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 5 $pin]
  set rise ""
  set fall ""
  foreach line [split $text \n] {
    if {[regexp {^\(clk_core(?:_rng)? \^\) r \S+:(\S+) f \S+:(\S+)} $line -> r f]} {
      if {$r ne "---"} { set rise $r }
      if {$f ne "---"} { set fall $f }
    }
    if {[regexp {^\(clk_core(?:_rng)? v\) r \S+:(\S+) f \S+:(\S+)} $line -> r f]} {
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
  return [regexp {^sg13g2_(buf|inv)_[0-9]+$|^sg13g2_s?lgcp_1$|^sg13g2_dlygate4sd[123]_1$} \
    [[$inst getMaster] getName]]
}

proc balance_output_net {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      return [$term getNet]
    }
  }
  return NULL
}

set ::balance_resized {}

# Tree cells by level, from the glitch-free mux output and from the test mux output that clocks
# the mux enable flops
set levels [dict create]
set drives_gate [dict create]
set seen [dict create]
set queue {}
set below_gate [dict create]
foreach root {u_clocks.u_core_mux.u_nand_out u_clocks.u_tmux_rng.u_nand_out} {
  lappend queue [list [balance_output_net [$balance_block findInst $root]] 0 0]
}
while {[llength $queue]} {
  lassign [lindex $queue 0] net level depth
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
    if {$depth > 0} {
      dict set below_gate $name $depth
    }
    if {[string match *lgcp* [[$inst getMaster] getName]]} {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL"} {
        dict set drives_gate [[$driver getInst] getName] 1
      }
    }
    set next_depth [expr {[string match *lgcp* [[$inst getMaster] getName]] ? 1 : ($depth > 0 ? $depth + 1 : 0)}]
    lappend queue [list [balance_output_net $inst] [expr {$level + 1}] $next_depth]
  }
}

# Inverters at the top of the tree
# The first levels below each mux are inverters that drive long wires, and an inverter whose
# output rises slowly leaves a lag that every sink below it keeps. Each inverter of the first
# four levels, and of the first two below each clock gate, takes the size that leaves the least
# lag at the outputs of the cells it drives. Right behind a gate a small inverter also loads the
# gate's weak output less.
# The root inverter stays at inv_2 or inv_4, since a larger one loads the mux NAND and widens
# the data side's duty error.
proc balance_load_lag {inst} {
  set worst 0.0
  foreach term [[balance_output_net $inst] getITerms] {
    if {![$term isInputSignal] || ![balance_tree_cell [$term getInst]]} {
      continue
    }
    set load [get_cells [[$term getInst] getName]]
    set lag [balance_lag [get_pins -of_objects $load -filter "direction == output"]]
    if {$lag ne ""} {
      set worst [expr {max($worst, abs($lag))}]
    }
  }
  return $worst
}

set inverters_resized 0
foreach level [lsort -integer [dict keys $levels]] {
  foreach inst [dict get $levels $level] {
    if {![regexp {^sg13g2_inv_([0-9]+)$} [[$inst getMaster] getName] -> size]} {
      continue
    }
    set depth [expr {[dict exists $below_gate [$inst getName]] ? [dict get $below_gate [$inst getName]] : 0}]
    if {$level > 4 && ($depth == 0 || $depth > 2)} {
      continue
    }
    set cell [get_cells [$inst getName]]
    set best $size
    set best_lag [balance_load_lag $inst]
    if {$level == 1} {
      set candidates {2 4}
    } elseif {$depth == 1} {
      set candidates {2 4 8}
    } else {
      set candidates {4 8 16}
    }
    foreach candidate $candidates {
      if {$candidate == $size} {
        continue
      }
      replace_cell $cell sg13g2_inv_$candidate
      set lag [balance_load_lag $inst]
      if {$lag < $best_lag - 0.002} {
        set best $candidate
        set best_lag $lag
      }
    }
    replace_cell $cell sg13g2_inv_$best
    if {$best != $size} {
      lappend ::balance_resized $inst
      incr inverters_resized
    }
  }
}

# Delay cells ahead of the clock gates
# The delay cell's own shift depends on its input slew and its load, so each takes the variant
# that leaves its gated branch nearest the gate lag. This runs between the two sweeps, so that
# the second one balances the branches behind the gates with the delays as they end up.
proc balance_delays {levels gate_lag tolerance} {
  set count 0
  foreach level [lsort -integer [dict keys $levels]] {
    foreach inst [dict get $levels $level] {
      if {![regexp {^sg13g2_dlygate4sd[123]_1$} [set master [[$inst getMaster] getName]]]} {
        continue
      }
      set cell [get_cells [$inst getName]]
      set output [get_pins -of_objects $cell -filter "direction == output"]
      set best $master
      set best_miss [expr {abs([balance_lag $output] - $gate_lag)}]
      if {$best_miss <= $tolerance} {
        continue
      }
      foreach candidate {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1} {
        if {$candidate eq $master} {
          continue
        }
        replace_cell $cell $candidate
        set miss [expr {abs([balance_lag $output] - $gate_lag)}]
        if {$miss < $best_miss - 0.002} {
          set best $candidate
          set best_miss $miss
        }
      }
      replace_cell $cell $best
      if {$best ne $master} {
        lappend ::balance_resized $inst
        incr count
      }
    }
  }
  return $count
}

# Sizing, one level at a time so that each level sees the lag that the levels above leave
# Each buffer size moves the fall by about this much at the slow corner, in ns. A new size is
# judged by the difference of its shift from the present one's.
set balance_shift {1 -0.006 2 -0.004 4 -0.024 8 0.004 16 0.006}
set resized 0
set checked 0
set delays_resized 0
foreach sweep {1 2} {
  if {$sweep == 2} {
    set delays_resized [balance_delays $levels $balance_gate_lag $balance_gate_tolerance]
  }
  foreach level [lsort -integer [dict keys $levels]] {
    foreach inst [dict get $levels $level] {
      if {![regexp {^sg13g2_buf_([0-9]+)$} [[$inst getMaster] getName] -> size]} {
        continue
      }
      set name [$inst getName]
      set cell [get_cells $name]
      set output [get_pins -of_objects $cell -filter "direction == output"]
      set lag [balance_lag $output]
      if {$lag eq "" || ![dict exists $balance_shift $size]} {
        continue
      }
      incr checked
      set target [expr {[dict exists $drives_gate $name] ? $balance_gate_lag : 0.0}]
      set tolerance [expr {[dict exists $drives_gate $name] ? $balance_gate_tolerance : $balance_tolerance}]
      if {abs($lag - $target) <= $tolerance} {
        continue
      }

      # The size whose shift lands nearest the target, among those that keep the slew. Above its
      # intrinsic 17 ps, a buffer's slew grows with its load over its drive.
      set slew [expr {max([get_property $output slew_max_rise], [get_property $output slew_max_fall])}]
      set load_slew [expr {max($slew - 0.017, 0.0) * $size}]
      set best $size
      set best_miss [expr {abs($lag - $target)}]
      dict for {candidate shift} $balance_shift {
        set miss [expr {abs($lag + $shift - [dict get $balance_shift $size] - $target)}]
        if {$miss < $best_miss - 0.002 && 0.017 + $load_slew / $candidate <= $balance_max_slew} {
          set best $candidate
          set best_miss $miss
        }
      }
      if {$best != $size} {
        replace_cell $cell sg13g2_buf_$best
        lappend ::balance_resized $inst
        incr resized
      }
    }
  }
}

foreach pin $balance_held {
  unset_case_analysis $pin
}
utl::info FLW 966 "clock_balance.tcl: [dict size $seen] tree cells in [dict size $levels] levels, $inverters_resized top inverters, $resized of $checked buffers and $delays_resized gate delays resized"
