# ECO stage on the routed layout
# The route stage judges the SRAM clock leads before its last repair, and times on the platform's
# via resistance. This stage starts from its database (5_route_base.odb), sets the SRAM clock
# leads on the final wires, repairs setup and hold at the sign-off's corners, pads the few paths
# that only the flow set times, routes the changed nets again and writes 5_route.odb. Every cell
# that it adds or resizes is listed in REPORTS_DIR/5_4_route_eco.rpt.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_base.odb 5_route.sdc

set flow_dir [file dirname [file normalize [info script]]]
set block [ord::get_db_block]
set ::clock_tree_built 1
source $flow_dir/mode_timing.tcl
source $flow_dir/spef_corners.tcl
source $flow_dir/reroute_changed.tcl

if {![info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
  utl::error FLW 970 "route_eco.tcl: DETAILED_ROUTE_END_ITERATION is not set"
}
set eco_dir [file join $::env(RESULTS_DIR) route_eco]
file mkdir $eco_dir
set eco_lines {}
proc eco_note {line} {
  lappend ::eco_lines $line
  utl::info FLW 971 $line
}


set eco_before {}
foreach inst [$block getInsts] {
  dict set eco_before [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
source $flow_dir/fastroute.tcl
source $flow_dir/route_capacity.tcl
global_route -start_incremental

# Clock tree on the flow's extraction
# The clock report measures insertion and skew in ranging mode at the slow corner, on the nominal
# extraction that the flow's final report writes, so the tree is judged here on the same one.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $eco_dir/flow.spef

# Via resistance
# The platform's RC script gives Via1 to TopVia2 a tenth of the resistance that the technology LEF
# states (2 against 20 ohm a cut for Via1 to Via4). With the LEF's values the extraction reads the
# routed block as the sign-off does: on release 1.5, shift-mode hold into stat_peak_value[4] read
# 0.100 ns against the sign-off extraction's 0.101 ns, where the platform's values gave 0.150 ns.
# Timing is repaired on these, while the tree is judged as the clock report judges it.
set flow_via_ohms {}
set tech_lef [open $::env(TECH_LEF)]
set layer ""
set cut 0
while {[gets $tech_lef line] >= 0} {
  if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
    set layer $name
    set cut 0
  } elseif {$layer ne "" && [regexp {^\s+TYPE\s+CUT\s*;} $line]} {
    set cut 1
  } elseif {$layer ne "" && $cut && [regexp {^\s+RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    dict set flow_via_ohms $layer [$tech_layer getResistance]
    eco_note [format "via resistance %-8s %6.2f to %6.2f ohm" $layer [$tech_layer getResistance] $ohms]
    $tech_layer setResistance $ohms
  } elseif {[regexp {^END\s+(\S+)} $line -> name] && $name eq $layer} {
    set layer ""
  }
}
close $tech_lef

# Nominal extraction and the sign-off's corners (capacitance 12% higher at slow, lower at fast)
proc eco_extract {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::eco_dir/typ.spef
  if {![spef_corners $::eco_dir/typ.spef $::eco_dir ""]} {
    utl::error FLW 972 "route_eco.tcl: no *C_UNIT 1 PF line in the header of $::eco_dir/typ.spef"
  }
}

proc eco_read_corners {modes} {
  foreach mode $modes {
    foreach corner {slow fast} {
      read_spef -corner [mode_scene $mode $corner] $::eco_dir/$corner.spef
    }
  }
}

eco_extract
eco_read_corners $::mode_names
mode_slack_table "slack at the sign-off's corners before the repair"

set_mode ranging
read_spef -corner slow $eco_dir/flow.spef
set eco_half [expr {[get_property [get_clocks clk_core] period] / 2.0}]

# {rise fall}: late clk_core arrival of the pin's rising edge and of its falling edge, each after
# the clock edge that causes it
proc eco_edges {pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 5 $pin]
  set rise ""
  set fall ""
  foreach line [split $text \n] {
    if {[regexp {^\(clk_core \^\) r \S+:(\S+) f} $line -> late] && $late ne "---"} {
      set rise $late
    }
    if {[regexp {^\(clk_core v\) r \S+ f \S+:(\S+)} $line -> late] && $late ne "---"} {
      set fall [expr {$late - $::eco_half}]
    }
  }
  return [list $rise $fall]
}

proc eco_sinks {} {
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    set rise [lindex [eco_edges $pin] 0]
    if {$rise ne ""} {
      dict set sinks [get_full_name $pin] $rise
    }
  }
  return $sinks
}

proc eco_latest {sinks} {
  set latest ""
  dict for {pin rise} $sinks {
    if {$latest eq "" || $rise > [lindex $latest 1]} {
      set latest [list $pin $rise]
    }
  }
  return $latest
}

proc eco_tree_cell {cell} {
  return [regexp {^sg13g2_(buf|inv)_[0-9]+$} [get_property $cell ref_name]]
}

# Tree buffers and inverters from a clock pin up to the gate or mux above them, leaf first
proc eco_branch {pin_name} {
  set cells {}
  set pin [get_pins $pin_name]
  while {1} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
      break
    }
    set cell [get_cells -of_objects $driver]
    if {![eco_tree_cell $cell]} {
      break
    }
    lappend cells [get_full_name $cell]
    set pin [get_pins -of_objects $cell -filter "direction == input"]
  }
  return $cells
}

# Clock pins of the sinks under a tree cell
proc eco_below {cell_name sinks} {
  set found {}
  set queue [list $cell_name]
  while {[llength $queue]} {
    set cell [get_cells [lindex $queue 0]]
    set queue [lrange $queue 1 end]
    set output [get_pins -of_objects $cell -filter "direction == output"]
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
      set load_cell [get_cells -of_objects $load]
      if {[dict exists $sinks [get_full_name $load]]} {
        lappend found [get_full_name $load]
      } elseif {[eco_tree_cell $load_cell]} {
        lappend queue [get_full_name $load_cell]
      }
    }
  }
  return $found
}

proc eco_edge_gap {pins} {
  set gap 0.0
  foreach pin $pins {
    lassign [eco_edges [get_pins $pin]] rise fall
    set gap [expr {max($gap, abs($rise - $fall))}]
  }
  return $gap
}

set sinks [eco_sinks]
lassign [eco_latest $sinks] latest_pin latest
eco_note [format "latest clk_core sink %s at %.3f ns" $latest_pin $latest]

# Late branches
# A gated branch can end well after the rest of the tree. On release 1.5 the preload registers of
# lanes 4 to 7 (46 sinks) arrived 60 ps after every other clk_core sink, behind an inv_2 with
# 0.27 ns of slew under their clock gate. On the latest sink's branch, the tree cell with the
# largest output slew among those that drive only sinks within 0.1 ns of the latest takes the
# next size up. The change stays if the latest sink comes at least 5 ps earlier and no sink of
# the branch gets its rise and fall more than 30 ps apart, which keeps its phases over 3.81 ns.
for {set round 0} {$round < 6} {incr round} {
  lassign [eco_latest $sinks] latest_pin latest
  set chosen ""
  set chosen_slew 0.0
  foreach cell_name [eco_branch $latest_pin] {
    set below [eco_below $cell_name $sinks]
    set earliest [tcl::mathfunc::min {*}[lmap pin $below {dict get $sinks $pin}]]
    if {$earliest < $latest - 0.1} {
      break
    }
    set output [get_pins -of_objects [get_cells $cell_name] -filter "direction == output"]
    set slew [expr {max([get_property $output slew_max_rise], [get_property $output slew_max_fall])}]
    if {[regexp {_(1|2|4|8)$} [get_property [get_cells $cell_name] ref_name]] && $slew > $chosen_slew} {
      set chosen $cell_name
      set chosen_slew $slew
      set chosen_below $below
    }
  }
  if {$chosen eq ""} {
    break
  }
  set old_master [get_property [get_cells $chosen] ref_name]
  regexp {^(.*_)([0-9]+)$} $old_master -> stem size
  set new_master $stem[expr {$size * 2}]
  set gap_before [eco_edge_gap $chosen_below]
  replace_cell [get_cells $chosen] $new_master
  set trial $sinks
  foreach pin $chosen_below {
    dict set trial $pin [lindex [eco_edges [get_pins $pin]] 0]
  }
  set trial_latest [lindex [eco_latest $trial] 1]
  set gap [eco_edge_gap $chosen_below]
  set kept [expr {$trial_latest <= $latest - 0.005 && $gap <= max(0.030, $gap_before)}]
  eco_note [format "late branch: %s %s to %s (slew %.3f ns, %d sinks), latest %.3f to %.3f ns, rise-fall %.3f ns%s" \
    $chosen $old_master $new_master $chosen_slew [llength $chosen_below] $latest $trial_latest $gap \
    [expr {$kept ? "" : ", undone"}]]
  if {!$kept} {
    replace_cell [get_cells $chosen] $old_master
    break
  }
  set sinks $trial
}
lassign [eco_latest $sinks] latest_pin latest
eco_note [format "latest clk_core sink %s at %.3f ns" $latest_pin $latest]

# SRAM clock pins
# Each SRAM clock net whose pins still lead the latest clk_core sink by more than 0.575 ns gets a
# buffer beside its pins, of the size that brings the lead nearest 0.55 ns. A size qualifies only
# while the pins' rise and fall stay within 30 ps of each other and the read paths from the
# delayed pins keep 0.23 ns of setup, over the +0.216 ns of release 1.4.
set sram_lead_limit 0.575
set sram_lead_aim 0.55
set sram_edge_gap 0.030
set sram_read_floor 0.23
set sram_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# Worst setup slack of the paths that start at the given clock pins, "" without any
proc eco_read_slack {pins} {
  set worst ""
  foreach pin $pins {
    foreach path [find_timing_paths -from $pin -path_delay max -scenes slow -group_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

set sram_nets {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "name =~ ?_CLK"] {
  set name [get_full_name $pin]
  if {![dict exists $sinks $name]} {
    continue
  }
  set rise [dict get $sinks $name]
  eco_note [format "SRAM clock %-28s %.3f ns, lead %.3f ns" $name $rise [expr {$latest - $rise}]]
  if {$latest - $rise > $sram_lead_limit} {
    dict lappend sram_nets [get_full_name [get_nets -of_objects $pin]] $pin
  }
}

dict for {net_name pins} $sram_nets {
  set read_before [eco_read_slack $pins]
  with_output_to_variable net_text [list report_net -digits 5 [get_nets $net_name]]
  if {![regexp {Wire capacitance:\s*([0-9.eE+-]+)} $net_text -> wire_cap]} {
    utl::error FLW 973 "route_eco.tcl: no wire capacitance in report_net of $net_name"
  }
  set first [lindex $pins 0]
  set box [[[$block findInst [get_full_name [get_cells -of_objects $first]]] findITerm \
    [get_property $first lib_pin_name]] getBBox]
  set location [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]]

  set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pins -location $location \
    -buffer_name eco_sram_clk -net_name eco_sram_clk_net]
  set buffer_name [get_full_name $buffer]
  foreach term [[$block findInst $buffer_name] getITerms] {
    if {[$term getNet] ne "NULL" && ([$term isInputSignal] || [$term isOutputSignal])} {
      [$term getNet] setSigType CLOCK
    }
  }
  # The driver's net keeps its wire, which now ends at the buffer
  set_load $wire_cap [get_nets $net_name]

  set best ""
  set best_distance ""
  foreach size $sram_sizes {
    replace_cell [get_cells $buffer_name] $size
    set rise_max 0.0
    foreach pin $pins {
      set rise_max [expr {max($rise_max, [lindex [eco_edges $pin] 0])}]
    }
    set lead [expr {$latest - $rise_max}]
    set gap [eco_edge_gap [lmap pin $pins {get_full_name $pin}]]
    set read [eco_read_slack $pins]
    set fits [expr {$lead <= $sram_lead_limit && $gap <= $sram_edge_gap
      && ($read eq "" || $read >= $sram_read_floor)}]
    eco_note [format "  %-26s %-13s lead %.3f ns, rise-fall %.3f ns, read %s (was %s)%s" $net_name $size \
      $lead $gap $read $read_before [expr {$fits ? "" : ", rejected"}]]
    set distance [expr {abs($lead - $sram_lead_aim)}]
    if {$fits && ($best eq "" || $distance < $best_distance)} {
      set best $size
      set best_distance $distance
    }
  }
  set_load 0 [get_nets $net_name]
  if {$best eq ""} {
    utl::warn FLW 974 "route_eco.tcl: no buffer size brings $net_name within its limits, buffer removed"
    remove_buffers [get_cells $buffer_name]
    continue
  }
  replace_cell [get_cells $buffer_name] $best
  eco_note [format "SRAM clock net %s buffered by %s (%s)" $net_name $buffer_name $best]
}


# Setup and hold at the sign-off's corners
# The sign-off's timer reads the tck paths through the test clock muxes about 30 ps closer in hold
# than this one does on the same parasitics (stat_peak_value[4] 0.071 against 0.100 ns on release
# 1.5), so hold is repaired to 0.13 ns here to keep 0.08 ns there. The setup margin covers the
# 10 ps by which this extraction reads below the sign-off's. The nets that the tree changes lost
# their wires and are timed without parasitics until they are routed again.
eco_read_corners $::mode_names
tree_hold
set_mode [lindex $::mode_names 0]
repair_timing -setup -setup_margin 0.24 -skip_buffer_removal
repair_timing -hold -hold_margin 0.13
tree_release
mode_slack_table "slack at the sign-off's corners after repair, before routing"

# Paths that only the flow set times
# The flow set keeps tck on both sides of the glitch-free mux, where shift mode holds its
# registers, so it times hold between them that no mode does (rng_en_q to dat_sync_q missed by
# 0.048 ns on release 1.5). An endpoint whose hold slack in the flow set falls more than 5 ps
# under the worst of ranging and shift mode at a corner gets the smallest delay cell that lifts it
# to that level at both corners. Paths that a mode times are left to the repair above.
mode_timing_end
eco_read_corners flow
set flow_targets {}
foreach corner {slow fast} {
  set modes_worst [expr {min([worst_slack -min -scene [mode_scene ranging $corner]],
    [worst_slack -min -scene [mode_scene shift $corner]])}]
  dict set flow_targets $corner [expr {$modes_worst - 0.005}]
}
set flow_ends {}
foreach corner {slow fast} {
  foreach path [find_timing_paths -path_delay min -scenes flow_$corner -group_path_count 100 \
      -endpoint_path_count 1 -slack_max [dict get $flow_targets $corner]] {
    dict set flow_ends [get_full_name [get_property $path endpoint]] [get_property $path startpoint]
  }
}

proc eco_end_slack {from pin kind scene} {
  set paths [find_timing_paths -from $from -to [get_pins $pin] -path_delay $kind -scenes $scene \
    -group_path_count 1]
  if {[llength $paths] == 0} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

dict for {end start} $flow_ends {
  set timed {}
  foreach mode $::mode_names {
    if {[eco_end_slack $start $end min [mode_scene $mode fast]] ne ""} {
      lappend timed $mode
    }
  }
  if {[llength $timed]} {
    eco_note "flow-set hold end $end left as it is, since [join $timed {, }] mode times it"
    continue
  }
  set delay [insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins [get_pins $end] \
    -buffer_name eco_flow_hold -net_name eco_flow_hold_net]
  set delay_name [get_full_name $delay]
  set chosen ""
  foreach size {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1} {
    replace_cell [get_cells $delay_name] $size
    set slow_hold [eco_end_slack $start $end min flow_slow]
    set fast_hold [eco_end_slack $start $end min flow_fast]
    set setup [eco_end_slack $start $end max flow_slow]
    eco_note [format "flow-set hold %-44s %-20s slow %s fast %s setup %s" $end $size $slow_hold $fast_hold $setup]
    set chosen $size
    if {$slow_hold >= [dict get $flow_targets slow] && $fast_hold >= [dict get $flow_targets fast]} {
      break
    }
  }
  if {$setup ne "" && $setup < 0.24} {
    utl::error FLW 975 "route_eco.tcl: a delay cell at $end leaves $setup ns of setup in the flow set"
  }
  eco_note [format "flow-set hold end %s padded by %s (%s)" $end $delay_name $chosen]
}
set_mode [lindex $::mode_names 0]

# Changed cells, routed again
proc eco_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

proc eco_changed_since {before} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    }
  }
  return $changed
}

set eco_changed [eco_changed_since $eco_before]
eco_note "[llength $eco_changed] cells added or resized"
reroute_changed $eco_changed $::env(REPORTS_DIR)/5_4_route_eco_drc.rpt

# Hold on the routed wires
# The new nets were timed without wires, and the delayed SRAM clock pins read later once routed,
# so on release 1.5 hold fell to 0.115 ns in data and shift mode after routing. The repair runs
# again on the extracted layout until every mode keeps 0.125 ns, two rounds at most.
for {set round 1} {$round <= 2} {incr round} {
  eco_extract
  eco_read_corners $::mode_names
  set hold [tcl::mathfunc::min {*}[lmap mode $::mode_names {worst_slack -min -scene [mode_scene $mode fast]}]]
  eco_note [format "hold on the routed wires, round %d: %.3f ns" $round $hold]
  if {$hold >= 0.125} {
    break
  }
  set round_before [eco_masters]
  global_route -start_incremental
  tree_hold
  repair_timing -hold -hold_margin 0.13
  tree_release
  set changed [eco_changed_since $round_before]
  eco_note "round $round: [llength $changed] cells added or resized for hold"
  reroute_changed $changed $::env(REPORTS_DIR)/5_4_route_eco_drc.rpt
}

set change_lines {}
foreach inst [eco_changed_since $eco_before] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $eco_before $name]} {
    lappend change_lines [format "added    %-44s %s" $name $master]
  } else {
    lappend change_lines [format "resized  %-44s %s to %s" $name [dict get $eco_before $name] $master]
  }
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Figures of the routed result
eco_extract
eco_read_corners $::mode_names
mode_slack_table "slack at the sign-off's corners after the ECO"

# Tree figures on the flow's extraction again, with the platform's via resistance
dict for {layer ohms} $flow_via_ohms {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $eco_dir/flow.spef
set_mode ranging
read_spef -corner slow $eco_dir/flow.spef
set sinks [eco_sinks]
lassign [eco_latest $sinks] latest_pin latest
eco_note [format "after the ECO: latest clk_core sink %s at %.3f ns" $latest_pin $latest]
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "name =~ ?_CLK"] {
  lassign [eco_edges $pin] rise fall
  if {$rise ne ""} {
    eco_note [format "after the ECO: SRAM clock %-28s %.3f ns, lead %.3f ns, rise-fall %.3f ns" \
      [get_full_name $pin] $rise [expr {$latest - $rise}] [expr {$rise - $fall}]]
  }
}

set report [open $::env(REPORTS_DIR)/5_4_route_eco.rpt w]
puts $report "ECO stage on the routed layout: [llength $change_lines] cells added or resized"
foreach line $eco_lines {
  puts $report $line
}
foreach line $change_lines {
  puts $report $line
}
close $report
file delete -force $eco_dir
write_db $::env(RESULTS_DIR)/5_route.odb
