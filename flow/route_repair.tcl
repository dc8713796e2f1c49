# Clock tree on the extracted wires
# The block is routed here, so the tree is balanced once more on the extracted wires, which move
# the lags by up to 20 ps from the estimate of the clock tree stage. Resized cells are legalized
# with every other cell locked, and their nets are routed again incrementally. Global routing has
# to be in incremental mode before the cells change. Timing is repaired after this, so that the
# last repair sees the tree as it stays.
# The balance step works in the flow set's view, as at the clock tree stage, and the stage SDC
# that the flow wrote has lost the set's case analysis, so the set is read again.
set ::clock_tree_built 1
read_sdc $::env(CSSRX_FLOW_SDC)
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)

global_route -start_incremental
source [file join [file dirname [info script]] clock_mux_sizing.tcl]
set ::balance_pass routed
source [file join [file dirname [info script]] clock_balance.tcl]

# Clock slew
# The balance step judges a smaller buffer's slew from a model, which reads low on the longest
# leaf nets. The sign-off's extraction reads the slew of long clock nets about 1.3 times this
# one's (135.6 against 105.5 ps on release 1.3), so a tree buffer whose output slew is over 85 ps
# at the slow corner on the extracted wires is made one size larger, which moves its lag by a
# few ps only.
set slew_resized 0
foreach level [dict keys $levels] {
  foreach inst [dict get $levels $level] {
    if {![regexp {^sg13g2_buf_([0-9]+)$} [[$inst getMaster] getName] -> size] || $size >= 16} {
      continue
    }
    set output [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
    if {max([get_property $output slew_max_rise], [get_property $output slew_max_fall]) > 0.085} {
      replace_cell [get_cells [$inst getName]] sg13g2_buf_[expr {$size * 2}]
      lappend ::balance_resized $inst
      incr slew_resized
    }
  }
}
utl::info FLW 967 "route_repair.tcl: $slew_resized clock tree buffers made larger for their slew"

# A larger buffer delays the falling edge of its branch by up to 28 ps against the rising one,
# which on release 1.4's first layout put 8,720 sinks under the 3.81 ns phase. So the tree is
# balanced once more with the larger buffers in place.
set slew_changed $::balance_resized
source [file join [file dirname [info script]] clock_balance.tcl]
set ::balance_resized [concat $slew_changed $::balance_resized]

# SRAM clock pins
# The tree builds the SRAM clock pins 0.2 ns ahead of their flops (cts_prepare.tcl), and the
# balance step's sizing can take them further. A leaf buffer of an SRAM pin that arrives more
# than 0.57 ns before the latest clk_core sink is made one size smaller here. The repair below
# still moves the latest sink, so the ECO stage (route_eco.tcl) sets each pin's final lead on
# the routed wires. The delay that this adds comes off the read path from that SRAM.
proc route_rise_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 5 $pin]
  foreach line [split $text \n] {
    if {[regexp {^\(clk_core(?:_rng)? \^\) r \S+:(\S+) f} $line -> rise] && $rise ne "---"} {
      return $rise
    }
  }
  return ""
}

foreach pin $balance_held {
  set_case_analysis 0 $pin
}
set latest 0.0
foreach pin [all_registers -clock_pins] {
  set rise [route_rise_arrival $pin]
  if {$rise ne "" && $rise > $latest} {
    set latest $rise
  }
}
set sram_resized 0
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "name =~ ?_CLK"] {
  set rise [route_rise_arrival $pin]
  if {$rise eq "" || $rise >= $latest - 0.57} {
    continue
  }
  set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
  set inst [[ord::get_db_block] findInst [get_full_name $driver]]
  if {[regexp {^sg13g2_buf_([0-9]+)$} [[$inst getMaster] getName] -> size] && $size > 2
      && [lsearch -exact $::balance_resized $inst] < 0} {
    replace_cell $driver sg13g2_buf_[expr {$size / 2}]
    lappend ::balance_resized $inst
    incr sram_resized
  }
}
foreach pin $balance_held {
  unset_case_analysis $pin
}
utl::info FLW 968 [format "route_repair.tcl: latest clk_core sink at %.3f ns, %d SRAM clock drivers made smaller" \
  $latest $sram_resized]
set changed [concat $::clock_mux_resized $::balance_resized]
source [file join [file dirname [info script]] reroute_changed.tcl]
reroute_changed $changed $::env(REPORTS_DIR)/5_route_clock_drc.rpt

# Timing repair on extracted parasitics
# Repair before routing works on estimates. Extracted, the routed block kept its setup slack, but
# 45 endpoints, scan hops among them, fell under the 0.1 ns hold margin, the worst to +0.011 ns.
# The routed design is extracted, repaired for setup and hold in the three modes and routed
# again, for as long as a round gains. The setup margin covers the gap to the sign-off
# extraction, which read the wire-heavy paths into the payload flags up to 0.45 ns slower than
# this one (last_flags[13] at -0.023 ns against +0.42 ns here), while most endpoints agreed
# within 0.1 ns.
source [file join [file dirname [info script]] mode_timing.tcl]
tree_hold
repair_routed_timing -setup_margin 0.5 -hold_margin $::env(CSSRX_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
source [file join [file dirname [info script]] signoff_eco.tcl]
tree_release
mode_slack_table "slack of the routed layout"
mode_timing_end
