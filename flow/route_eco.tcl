# ECO stage on the routed layout
# The flow builds and balances the clock trees on the platform's via resistance, a tenth of the
# technology LEF's, and the route stage judges the SRAM clock leads before its last repair. This
# stage starts from the route stage's database (5_route_base.odb), mends the clk_core tree on an
# extraction that reads as the sign-off's slow one (trunk, late branches, SRAM write clocks,
# early leaves), repairs setup and hold at the sign-off's corners, pads the few paths that only
# the flow set times, routes the changed nets again, repairs once more on the routed wires, mends
# the clock phase where the flow's extraction reads it short and writes 5_route.odb. Every cell
# that it adds, resizes or takes out is listed in REPORTS_DIR/5_4_route_eco.rpt.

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


# Cells before the stage, fillers left out, since the stage places them again at its end
remove_fillers
set eco_before {}
foreach inst [$block getInsts] {
  dict set eco_before [$inst getName] [[$inst getMaster] getName]
}

source $flow_dir/fastroute.tcl
source $flow_dir/route_capacity.tcl
global_route -start_incremental

define_process_corner -ext_model_index 0 X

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

# Clock tree on the sign-off's basis
# The specification's tree targets hold at the slow corner, and the sign-off extracts that corner
# with the technology LEF's via resistance and 12% more capacitance. On release 1.6 the flow's
# nominal extraction read the clk_core tree at 2.797 ns and 0.581 ns of skew where the sign-off's
# read 3.081 ns and 0.675 ns, so the tree is judged here on the slow corner read above.
set_mode ranging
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

proc eco_gate_cell {cell} {
  return [regexp {^sg13g2_s?lgcp_[0-9]+$} [get_property $cell ref_name]]
}

proc eco_output {cell} {
  return [get_pins -of_objects $cell -filter "direction == output"]
}

# Tree buffers, inverters and clock gates from a clock pin up to the root, leaf first
proc eco_branch {pin_name} {
  set cells {}
  set pin [get_pins $pin_name]
  while {1} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
      break
    }
    set cell [get_cells -of_objects $driver]
    if {[eco_tree_cell $cell]} {
      set pin [get_pins -of_objects $cell -filter "direction == input"]
    } elseif {[eco_gate_cell $cell]} {
      set pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
    } else {
      break
    }
    lappend cells [get_full_name $cell]
  }
  return $cells
}

# Clock pins of the sinks under a tree cell or clock gate
proc eco_below {cell_name sinks} {
  set found {}
  set queue [list $cell_name]
  while {[llength $queue]} {
    set cell [get_cells [lindex $queue 0]]
    set queue [lrange $queue 1 end]
    set output [get_pins -of_objects $cell -filter "direction == output"]
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
      set load_cell [get_cells -of_objects $load]
      if {[eco_tree_cell $load_cell] || ([eco_gate_cell $load_cell]
          && [get_property $load lib_pin_name] eq "CLK")} {
        lappend queue [get_full_name $load_cell]
      } elseif {[dict exists $sinks [get_full_name $load]]} {
        lappend found [get_full_name $load]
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

proc eco_earliest {sinks} {
  set earliest ""
  dict for {pin rise} $sinks {
    if {$earliest eq "" || $rise < [lindex $earliest 1]} {
      set earliest [list $pin $rise]
    }
  }
  return $earliest
}

proc eco_wire_cap {net} {
  with_output_to_variable net_text [list report_net -digits 5 $net]
  if {![regexp {Wire capacitance:\s*([0-9.eE+-]+)} $net_text -> wire_cap]} {
    utl::error FLW 973 "route_eco.tcl: no wire capacitance in report_net of [get_full_name $net]"
  }
  return $wire_cap
}

# A buffer that only delays one clock gate: it drives the gate's clock pin and nothing else. It
# is taken out only where the slew at its own input, which the gate's clock pin gets in its
# place, is within the sink slew kept.
proc eco_gate_pad {cell} {
  if {![string match sg13g2_buf_* [get_property $cell ref_name]]} {
    return 0
  }
  set loads [get_pins -quiet -of_objects [get_nets -of_objects [eco_output $cell]] -filter "direction == input"]
  if {!([llength $loads] == 1 && [eco_gate_cell [get_cells -of_objects $loads]]
      && [get_property $loads lib_pin_name] eq "CLK")} {
    return 0
  }
  return [expr {[eco_pin_slew [get_pins -of_objects $cell -filter "direction == input"]] <= $::tree_sink_slew}]
}

proc eco_pin_slew {pin} {
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

# Takes out a gate's pad buffer: the gate's clock pin joins the net that fed the buffer. Returns
# what puts it back: {master x y gate-clock-pin upstream-net}.
proc eco_remove_pad {cell_name} {
  set block [ord::get_db_block]
  set inst [$block findInst $cell_name]
  set input [get_pins -of_objects [get_cells $cell_name] -filter "direction == input"]
  set output [eco_output [get_cells $cell_name]]
  set up_net [get_nets -of_objects $input]
  set up_name [get_full_name $up_net]
  set gate_pin [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
  set gate_name [get_full_name $gate_pin]
  set wire_cap [expr {[eco_wire_cap $up_net] + [eco_wire_cap [get_nets -of_objects $output]]}]
  set pad_net [[$inst findITerm [get_property $output lib_pin_name]] getNet]
  lassign [$inst getLocation] x y
  set master [[$inst getMaster] getName]
  set gate_term [[$block findInst [get_full_name [get_cells -of_objects $gate_pin]]] findITerm CLK]
  $gate_term disconnect
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $pad_net
  $gate_term connect [$block findNet $up_name]
  set_load $wire_cap [get_nets $up_name]
  return [list $master $x $y $gate_name $up_name]
}

proc eco_restore_pad {undo cell_name} {
  lassign $undo master x y gate_name up_name
  set_load 0 [get_nets $up_name]
  set buffer [insert_buffer -buffer_cell $master -load_pins [get_pins $gate_name] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name eco_pad -net_name eco_pad_net]
  foreach term [[[ord::get_db_block] findInst [get_full_name $buffer]] getITerms] {
    if {[$term getNet] ne "NULL" && ([$term isInputSignal] || [$term isOutputSignal])} {
      [$term getNet] setSigType CLOCK
    }
  }
}

# Changes to try on a tree cell, each a list of cells and masters: the next size up and the one
# after. An inverter that a clock gate drives also gets the next size up with every other inverter
# under it at inv_16: on release 1.6 the next size alone moved the rise of the bank's gated
# registers 35 to 40 ps ahead of their fall, and the larger inverters below it bring that back
# to 26 ps or less.
proc eco_size_trials {cell_name} {
  set cell [get_cells $cell_name]
  set master [get_property $cell ref_name]
  if {![regexp {^(.*_)([0-9]+)$} $master -> stem size]} {
    return {}
  }
  set trials {}
  foreach factor {2 4} {
    if {$size * $factor <= 16} {
      lappend trials [list $cell_name $stem[expr {$size * $factor}]]
    }
  }
  set input [get_pins -of_objects $cell -filter "direction == input"]
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"]
  if {$size < 16 && [string match *_inv_* $master] && [llength $driver] == 1
      && [eco_gate_cell [get_cells -of_objects $driver]]} {
    set trial [list $cell_name $stem[expr {$size * 2}]]
    set queue [list $cell_name]
    while {[llength $queue]} {
      set output [eco_output [get_cells [lindex $queue 0]]]
      set queue [lrange $queue 1 end]
      foreach load [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
        set load_cell [get_cells -of_objects $load]
        if {[eco_tree_cell $load_cell]} {
          lappend queue [get_full_name $load_cell]
          if {[regexp {^sg13g2_inv_(1|2|4|8)$} [get_property $load_cell ref_name]]} {
            lappend trial [get_full_name $load_cell] sg13g2_inv_16
          }
        }
      }
    }
    if {[llength $trial] > 2} {
      set trials [linsert $trials 1 $trial]
    }
  }
  return $trials
}

set sinks [eco_sinks]
lassign [eco_latest $sinks] latest_pin latest
lassign [eco_earliest $sinks] earliest_pin earliest
eco_note [format "clk_core before the ECO: latest sink %s at %.3f ns, earliest %s at %.3f ns, skew %.3f ns" \
  $latest_pin $latest $earliest_pin $earliest [expr {$latest - $earliest}]]

# Rise and fall
# The phase at a sink is the half period less the gap between the late arrivals of its rise and
# its fall without the 5% derate, so a gap of 35 ps keeps it over 3.81 ns. No change below lets a
# sink's gap exceed that, or grow where it already does.
set tree_edge_gap 0.035

# Clock slew at a sink
# make sink-phase keeps 110 ps at the slow corner on the flow's extraction. Where the wire makes
# the slew, as at the end of a leaf net, this extraction reads it about 1.25 times higher (101.4
# against 127.2 ps at the worst sink of release 1.6); where the driver makes it, as for a small
# leaf buffer, about the same. A clock gate that takes a pad's place sits where the pad's input
# was, so the pad goes only while the slew there is 135 ps or less; a smaller leaf buffer must
# keep its sinks at 110 ps.
set tree_sink_slew 0.135
set leaf_sink_slew 0.110

# Trunk
# Every clk_core sink lies behind the tree cells between the clk_core_rng port and the test clock
# mux and behind those between the glitch-free mux and the tree's first fork. Each of them, the
# one with the largest output slew first, takes the next size up or the one after where that
# brings the latest sink at least 5 ps earlier within the rule on rise and fall. These come first,
# since they move every sink alike. The data-mode path from clk_core_dat is left as it is.
proc eco_all_edges {} {
  set edges {}
  foreach pin [all_registers -clock_pins] {
    lassign [eco_edges $pin] rise fall
    if {$rise ne "" && $fall ne ""} {
      dict set edges [get_full_name $pin] [list $rise $fall]
    }
  }
  return $edges
}

proc eco_edges_fit {before after limit} {
  dict for {pin edges} $after {
    lassign $edges rise fall
    set gap [expr {abs($rise - $fall)}]
    if {$gap <= $limit} {
      continue
    }
    if {![dict exists $before $pin]} {
      return 0
    }
    lassign [dict get $before $pin] rise_before fall_before
    if {$gap > abs($rise_before - $fall_before)} {
      return 0
    }
  }
  return 1
}

set trunk {}
set net [get_nets -of_objects [get_ports clk_core_rng]]
while {1} {
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $loads] != 1 || ![eco_tree_cell [get_cells -of_objects $loads]]} {
    break
  }
  set cell [get_cells -of_objects $loads]
  lappend trunk [get_full_name $cell]
  set net [get_nets -of_objects [eco_output $cell]]
}
foreach cell_name [lreverse [eco_branch $latest_pin]] {
  set cell [get_cells $cell_name]
  if {![eco_tree_cell $cell]} {
    break
  }
  lappend trunk $cell_name
  if {[llength [get_pins -of_objects [get_nets -of_objects [eco_output $cell]] -filter "direction == input"]] > 1} {
    break
  }
}
set trunk [lsort -decreasing -real -index 1 [lmap cell_name $trunk {
  set output [eco_output [get_cells $cell_name]]
  list $cell_name [expr {max([get_property $output slew_max_rise], [get_property $output slew_max_fall])}]
}]]
set edges [eco_all_edges]
foreach entry $trunk {
  lassign $entry cell_name slew
  set old_master [get_property [get_cells $cell_name] ref_name]
  if {![regexp {^(.*_)([0-9]+)$} $old_master -> stem size] || $size >= 16} {
    continue
  }
  lassign [eco_latest $sinks] latest_pin latest
  set kept 0
  foreach factor {2 4} {
    if {$size * $factor > 16} {
      break
    }
    set new_master $stem[expr {$size * $factor}]
    replace_cell [get_cells $cell_name] $new_master
    set trial_edges [eco_all_edges]
    set trial [dict map {pin pair} $trial_edges {lindex $pair 0}]
    set trial_latest [lindex [eco_latest $trial] 1]
    set kept [expr {$trial_latest <= $latest - 0.005 && [eco_edges_fit $edges $trial_edges $tree_edge_gap]}]
    eco_note [format "trunk: %s %s to %s (slew %.3f ns), latest %.3f to %.3f ns%s" $cell_name $old_master \
      $new_master $slew $latest $trial_latest [expr {$kept ? "" : ", undone"}]]
    if {$kept} {
      break
    }
  }
  if {$kept} {
    set edges $trial_edges
    dict for {pin rise} $trial {
      if {[dict exists $sinks $pin]} {
        dict set sinks $pin $rise
      }
    }
  } else {
    replace_cell [get_cells $cell_name] $old_master
  }
}
lassign [eco_latest $sinks] latest_pin latest
lassign [eco_earliest $sinks] earliest_pin earliest
eco_note [format "clk_core after the trunk: latest sink %s at %.3f ns, skew %.3f ns" \
  $latest_pin $latest [expr {$latest - $earliest}]]

# Late branches
# The latest clk_core sinks on release 1.6 were the bank's gated registers: behind each group's
# clock gate an inv_2 with 0.2 to 0.33 ns of slew, and ahead of three preload gates a buffer that
# the tree builder had added to delay them on the flow's extraction. Until the latest sink is at
# 2.80 ns, its branch gets one change a round: the first pad buffer ahead of a clock gate on it is
# taken out, or else the tree cell with the largest output slew among those that drive only sinks
# within 0.1 ns of the latest is resized (eco_size_trials). A change stays if the sinks under it
# come at least 5 ps earlier, neither the latest sink nor the skew grows, and the rule on rise
# and fall above holds for the sinks under it.
set tree_latest_aim 2.80
set tree_window 0.1
set tried {}
set removed {}
for {set round 0} {$round < 200} {incr round} {
  lassign [eco_latest $sinks] latest_pin latest
  lassign [eco_earliest $sinks] earliest_pin earliest
  if {$latest <= $tree_latest_aim} {
    break
  }
  set pad ""
  set chosen ""
  set chosen_slew 0.0
  foreach cell_name [eco_branch $latest_pin] {
    if {[dict exists $tried $cell_name]} {
      continue
    }
    set below [eco_below $cell_name $sinks]
    if {![llength $below]} {
      continue
    }
    set below_earliest [tcl::mathfunc::min {*}[lmap pin $below {dict get $sinks $pin}]]
    if {$below_earliest < $latest - $tree_window} {
      break
    }
    set cell [get_cells $cell_name]
    if {[eco_gate_cell $cell]} {
      continue
    }
    if {[eco_gate_pad $cell]} {
      set pad $cell_name
      set pad_below $below
      break
    }
    set output [eco_output $cell]
    set slew [expr {max([get_property $output slew_max_rise], [get_property $output slew_max_fall])}]
    if {[regexp {_(1|2|4|8)$} [get_property $cell ref_name]] && $slew > $chosen_slew} {
      set chosen $cell_name
      set chosen_slew $slew
      set chosen_below $below
    }
  }
  if {$pad ne ""} {
    set below $pad_below
    set trials [list pad]
  } elseif {$chosen ne ""} {
    set below $chosen_below
    set trials [eco_size_trials $chosen]
  } else {
    break
  }
  set gap_before [eco_edge_gap $below]
  set branch_before [tcl::mathfunc::max {*}[lmap pin $below {dict get $sinks $pin}]]
  set kept 0
  foreach change $trials {
    if {$change eq "pad"} {
      set undo [eco_remove_pad $pad]
      set what "$pad ([lindex $undo 0]) taken out ahead of [lindex $undo 3]"
    } else {
      set undo {}
      set what {}
      foreach {cell_name master} $change {
        set old [get_property [get_cells $cell_name] ref_name]
        lappend undo $cell_name $old
        replace_cell [get_cells $cell_name] $master
        lappend what "$cell_name $old to $master"
      }
      set what [format "%s (slew %.3f ns)" [join $what ", "] $chosen_slew]
    }
    set trial $sinks
    foreach pin $below {
      dict set trial $pin [lindex [eco_edges [get_pins $pin]] 0]
    }
    set branch_after [tcl::mathfunc::max {*}[lmap pin $below {dict get $trial $pin}]]
    set trial_latest [lindex [eco_latest $trial] 1]
    set trial_earliest [lindex [eco_earliest $trial] 1]
    set gap [eco_edge_gap $below]
    set kept [expr {$branch_after <= $branch_before - 0.005 && $trial_latest <= $latest
      && $trial_latest - $trial_earliest <= $latest - $earliest
      && $gap <= max($tree_edge_gap, $gap_before)}]
    eco_note [format "late branch: %s, %d sinks from %.3f to %.3f ns, latest %.3f to %.3f ns, skew %.3f to %.3f ns, rise-fall %.3f ns%s" \
      $what [llength $below] $branch_before $branch_after $latest $trial_latest \
      [expr {$latest - $earliest}] [expr {$trial_latest - $trial_earliest}] $gap \
      [expr {$kept ? "" : ", undone"}]]
    if {$kept} {
      break
    }
    if {$change eq "pad"} {
      eco_restore_pad $undo $pad
    } else {
      foreach {cell_name master} $undo {
        replace_cell [get_cells $cell_name] $master
      }
    }
  }
  if {$kept} {
    set sinks $trial
    if {$pad ne ""} {
      lappend removed [lindex $undo 3] [lindex $undo 4]
    }
  } elseif {$pad ne ""} {
    dict set tried $pad 1
  } else {
    dict set tried $chosen 1
  }
}
# The nets that a pad left are timed without their wires until they are routed again
foreach {gate_name up_name} $removed {
  set_load 0 [get_nets $up_name]
}
lassign [eco_latest $sinks] latest_pin latest
lassign [eco_earliest $sinks] earliest_pin earliest
eco_note [format "clk_core after the late branches: latest sink %s at %.3f ns, skew %.3f ns" \
  $latest_pin $latest [expr {$latest - $earliest}]]

# SRAM clock pins
# Each SRAM clock net whose pins still lead the latest clk_core sink by more than 0.50 ns gets a
# buffer beside its pins, of the size that brings the lead nearest 0.48 ns. A size qualifies only
# while the rule on rise and fall holds for the pins and the read paths from the delayed pins
# keep 0.23 ns of setup, over the +0.216 ns of release 1.4. Write ports (payload and records A)
# have no read path; the read ports hold the SRAM clock pins ahead of their capture registers.
set sram_lead_limit 0.50
set sram_lead_aim 0.48
set sram_edge_gap $tree_edge_gap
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

# Takes out a buffer that this stage inserted: its loads go back to the net that feeds it, whose
# wire is dropped so that the router joins them again
proc eco_unbuffer {buffer_name} {
  set block [ord::get_db_block]
  set inst [$block findInst $buffer_name]
  foreach term [$inst getITerms] {
    if {[$term isInputSignal]} {
      set input_net [$term getNet]
    } elseif {[$term isOutputSignal]} {
      set output_net [$term getNet]
    }
  }
  set loads {}
  foreach term [$output_net getITerms] {
    if {[$term getInst] ne $inst} {
      lappend loads $term
    }
  }
  foreach term $loads {
    $term disconnect
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
  foreach term $loads {
    $term connect $input_net
  }
  if {[$input_net getWire] ne "NULL"} {
    odb::dbWire_destroy [$input_net getWire]
  }
  return [$input_net getName]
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
    set_load 0 [get_nets [eco_unbuffer $buffer_name]]
    continue
  }
  replace_cell [get_cells $buffer_name] $best
  eco_note [format "SRAM clock net %s buffered by %s (%s)" $net_name $buffer_name $best]
}


# Early leaves
# The earliest clk_core registers on release 1.6 were the fabric-side pointer synchronizers and
# configuration copies of the AHB side, on leaf buffers of their own. A leaf cell that drives
# registers only (no SRAM pin), all of them leading the latest sink by more than 0.50 ns, takes the
# next size down or the one after, the smaller of those that keeps its sinks leading by 0.42 ns or
# more, holds the rules on rise and fall and on sink slew and leaves 0.30 ns of setup on the paths
# that start at its registers.
set early_lead 0.50
set early_floor 0.42
set early_setup 0.30
lassign [eco_latest $sinks] latest_pin latest
set early_leaves {}
dict for {pin rise} $sinks {
  if {$latest - $rise <= $early_lead} {
    continue
  }
  set driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"]
  if {[llength $driver] != 1} {
    continue
  }
  set cell [get_cells -of_objects $driver]
  if {[eco_tree_cell $cell] && [string match sg13g2_buf_* [get_property $cell ref_name]]} {
    dict set early_leaves [get_full_name $cell] 1
  }
}
dict for {cell_name unused} $early_leaves {
  set loads [get_pins -of_objects [get_nets -of_objects [eco_output [get_cells $cell_name]]] -filter "direction == input"]
  set pins [lmap load $loads {get_full_name $load}]
  if {[lsearch -not -exact [lmap pin $pins {dict exists $sinks $pin}] 1] >= 0
      || [llength [get_cells -quiet -of_objects $loads -filter "ref_name =~ RM_IHPSG13_*"]]} {
    continue
  }
  set leads [lmap pin $pins {expr {$latest - [dict get $sinks $pin]}}]
  if {[tcl::mathfunc::min {*}$leads] <= $early_lead} {
    continue
  }
  set old_master [get_property [get_cells $cell_name] ref_name]
  regexp {^(.*_)([0-9]+)$} $old_master -> stem size
  set best ""
  foreach factor {2 4} {
    if {$size / $factor < 1} {
      break
    }
    set master $stem[expr {$size / $factor}]
    replace_cell [get_cells $cell_name] $master
    set rises [lmap pin $pins {lindex [eco_edges [get_pins $pin]] 0}]
    set gap [eco_edge_gap $pins]
    set setup [eco_read_slack $pins]
    set lead [expr {$latest - [tcl::mathfunc::max {*}$rises]}]
    set slew [tcl::mathfunc::max {*}[lmap pin $pins {eco_pin_slew [get_pins $pin]}]]
    set fits [expr {$lead >= $early_floor && $gap <= $tree_edge_gap && $slew <= $leaf_sink_slew
      && ($setup eq "" || $setup >= $early_setup)}]
    eco_note [format "early leaf: %s %s to %s, %d sinks, lead %.3f to %.3f ns, rise-fall %.3f ns, slew %.3f ns, setup %s%s" \
      $cell_name $old_master $master [llength $pins] [tcl::mathfunc::min {*}$leads] $lead $gap $slew $setup \
      [expr {$fits ? "" : ", rejected"}]]
    if {$fits} {
      set best $master
      set best_rises $rises
    }
  }
  if {$best eq ""} {
    replace_cell [get_cells $cell_name] $old_master
  } else {
    replace_cell [get_cells $cell_name] $best
    foreach pin $pins rise $best_rises {
      dict set sinks $pin $rise
    }
  }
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

# A clock gate whose pad buffer was taken out is routed again with its nets
set eco_changed [eco_changed_since $eco_before]
eco_note "[llength $eco_changed] cells added or resized, [expr {[llength $removed] / 2}] taken out"
set eco_rerouted $eco_changed
foreach {gate_name up_name} $removed {
  lappend eco_rerouted [$block findInst [get_full_name [get_cells -of_objects [get_pins $gate_name]]]]
}
reroute_changed $eco_rerouted $::env(REPORTS_DIR)/5_4_route_eco_drc.rpt

# Setup and hold on the routed wires
# The new nets were timed without wires, and the delayed SRAM clock pins read later once routed,
# so on release 1.5 hold fell to 0.115 ns in data and shift mode after routing; a buffer that the
# setup repair adds can likewise drive more wire than it was timed with. The repair runs again on
# the extracted layout until every mode keeps 0.125 ns of hold and 0.235 ns of setup, over the
# +0.2296 ns of release 1.4, two rounds at most.
for {set round 1} {$round <= 2} {incr round} {
  eco_extract
  eco_read_corners $::mode_names
  set hold [tcl::mathfunc::min {*}[lmap mode $::mode_names {worst_slack -min -scene [mode_scene $mode fast]}]]
  set setup [tcl::mathfunc::min {*}[lmap mode $::mode_names {worst_slack -max -scene [mode_scene $mode slow]}]]
  eco_note [format "setup and hold on the routed wires, round %d: %.3f ns, %.3f ns" $round $setup $hold]
  if {$hold >= 0.125 && $setup >= 0.235} {
    break
  }
  set round_before [eco_masters]
  global_route -start_incremental
  tree_hold
  set_mode [lindex $::mode_names 0]
  if {$setup < 0.235} {
    repair_timing -setup -setup_margin 0.24 -skip_buffer_removal
  }
  if {$hold < 0.125} {
    repair_timing -hold -hold_margin 0.13
  }
  tree_release
  set changed [eco_changed_since $round_before]
  eco_note "round $round: [llength $changed] cells added or resized"
  reroute_changed $changed $::env(REPORTS_DIR)/5_4_route_eco_drc.rpt
  if {![llength $changed]} {
    # The repair's trials can leave nets without their detailed wires
    detailed_route -output_drc $::env(REPORTS_DIR)/5_4_route_eco_drc.rpt \
      -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
    break
  }
}


# Phase at the sinks on the flow's extraction
# make sink-phase keeps 3.81 ns of high phase at every clk_core sink on the flow's extraction (the
# platform's via resistance, nominal capacitance), which reads the rise-fall gap behind the bank's
# clock gates up to 6 ps wider than the slow basis above: on release 1.7 lane group 0's result
# registers read 3.8099 ns in the report against 3.8161 ns on that basis. This stage reads them at
# 3.8160 ns on the flow's extraction (with the ranging constraints' late derate taken out), 6 ps
# over the report, because the clock nets that it changed above them (pads taken out, SRAM clock
# buffers tried) keep the zero capacitance that set_load left on them in place of their extracted
# wires, and no command takes a net's set_load back; a session that loads the routed database
# alone reads 3.8117 ns. So it aims at 3.820 ns. Where sinks read under that, the tree inverters
# and buffers between the clock gate above them and them try the next size down and the next size
# up, one cell at a time from the gate down. A change stays where the shortest phase of the gate's
# sinks rises by 1 ps or more, none of them moves, by what the flow's extraction reads, to within
# 5 ps of the latest or the earliest sink on the sign-off's basis, their clock slew stays within
# the 110 ps kept and the cell's own output slew within 135 ps or what it was. It comes after the
# repair on the routed wires, whose hold cells and resized registers load the leaf nets, and setup
# and hold are then repaired once more where the registers' move took them 2 ps or more under what
# that repair left or under its targets. On release 1.7 an inv_8 in place of an inv_16 two stages
# under group 0's result gate lifted those registers by 6 ps.
set phase_guard 3.820
set phase_gain 0.001
set phase_derate 1.05

proc eco_phase {pin} {
  lassign [eco_edges $pin] rise fall
  if {$rise eq "" || $fall eq ""} {
    return ""
  }
  return [list [expr {$::eco_half + ($fall - $rise) / $::phase_derate}] $rise]
}

# {shortest-phase {pin rise ...} worst-slew} of the given sinks
proc eco_phase_state {pins} {
  set shortest ""
  set rises {}
  set slew 0.0
  foreach pin $pins {
    set edges [eco_phase [get_pins $pin]]
    if {$edges eq ""} {
      continue
    }
    lassign $edges phase rise
    if {$shortest eq "" || $phase < $shortest} {
      set shortest $phase
    }
    dict set rises $pin $rise
    set slew [expr {max($slew, [eco_pin_slew [get_pins $pin]])}]
  }
  return [list $shortest $rises $slew]
}

# Sinks on the sign-off's basis, as the repair above left them: a sink that a change moves keeps
# within their span with 5 ps to spare
set phase_signoff [eco_sinks]
set phase_latest [lindex [eco_latest $phase_signoff] 1]
set phase_earliest [lindex [eco_earliest $phase_signoff] 1]

set eco_via_ohms {}
dict for {layer ohms} $flow_via_ohms {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  dict set eco_via_ohms $layer [$tech_layer getResistance]
  $tech_layer setResistance $ohms
}
filler_placement $::env(FILL_CELLS)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $eco_dir/flow.spef
set_mode ranging
read_spef -corner slow $eco_dir/flow.spef
remove_fillers

set phase_before [eco_masters]
global_route -start_incremental
set phase_gates {}
set phase_all {}
set phase_shortest ""
foreach pin [all_registers -clock_pins] {
  set edges [eco_phase $pin]
  if {$edges eq ""} {
    continue
  }
  set name [get_full_name $pin]
  dict set phase_all $name 1
  lassign $edges phase rise
  if {$phase_shortest eq "" || $phase < [lindex $phase_shortest 0]} {
    set phase_shortest [list $phase $name]
  }
  if {$phase >= $phase_guard} {
    continue
  }
  set gate ""
  set cells {}
  foreach cell_name [eco_branch $name] {
    if {[eco_gate_cell [get_cells $cell_name]]} {
      set gate $cell_name
      break
    }
    lappend cells $cell_name
  }
  if {$gate eq ""} {
    eco_note [format "phase: %s at %.4f ns has no clock gate above it" $name $phase]
  } elseif {![dict exists $phase_gates $gate]} {
    dict set phase_gates $gate [lreverse $cells]
  }
}
if {$phase_shortest eq ""} {
  utl::error FLW 976 "route_eco.tcl: no clk_core sink has both edges on the flow's extraction"
}
eco_note [format "phase on the flow's extraction: shortest %.4f ns at %s, %d sinks, clock gates above those under %.3f ns: %d" \
  {*}$phase_shortest [dict size $phase_all] $phase_guard [dict size $phase_gates]]
dict for {gate cells} $phase_gates {
  set gate_sinks [eco_below $gate $phase_all]
  lassign [eco_phase_state $gate_sinks] shortest rises
  foreach cell_name $cells {
    if {$shortest >= $phase_guard} {
      break
    }
    set output [eco_output [get_cells $cell_name]]
    set out_slew [eco_pin_slew $output]
    set old_master [get_property [get_cells $cell_name] ref_name]
    regexp {^(.*_)([0-9]+)$} $old_master -> stem size
    set best ""
    foreach new_size [list [expr {$size / 2}] [expr {$size * 2}]] {
      if {$new_size < 1 || $new_size > 16} {
        continue
      }
      set master $stem$new_size
      replace_cell [get_cells $cell_name] $master
      lassign [eco_phase_state $gate_sinks] trial_shortest trial_rises slew
      set early ""
      set late ""
      dict for {pin rise} $trial_rises {
        set moved [expr {[dict get $phase_signoff $pin] + $rise - [dict get $rises $pin]}]
        if {$early eq ""} {
          lassign [list $moved $moved] early late
        }
        set early [expr {min($early, $moved)}]
        set late [expr {max($late, $moved)}]
      }
      set trial_out_slew [eco_pin_slew $output]
      set fits [expr {$trial_shortest >= $shortest + $phase_gain
        && $early >= $phase_earliest + 0.005 && $late <= $phase_latest - 0.005
        && $slew <= $leaf_sink_slew && $trial_out_slew <= max($tree_sink_slew, $out_slew)}]
      eco_note [format "phase: %s %s to %s, shortest %.4f to %.4f ns, sinks %.3f to %.3f ns on the sign-off's basis, slew %.3f ns at the sinks, %.3f to %.3f ns at the cell%s" \
        $cell_name $old_master $master $shortest $trial_shortest $early $late $slew $out_slew $trial_out_slew \
        [expr {$fits ? "" : ", undone"}]]
      if {$fits && ($best eq "" || $trial_shortest > [lindex $best 1])} {
        set best [list $master $trial_shortest $trial_rises]
      }
    }
    if {$best eq ""} {
      replace_cell [get_cells $cell_name] $old_master
    } else {
      lassign $best master shortest trial_rises
      replace_cell [get_cells $cell_name] $master
      dict for {pin rise} $trial_rises {
        dict set phase_signoff $pin [expr {[dict get $phase_signoff $pin] + $rise - [dict get $rises $pin]}]
      }
      set rises $trial_rises
    }
  }
}
set changed [eco_changed_since $phase_before]
eco_note "phase: [llength $changed] cells resized"
reroute_changed $changed $::env(REPORTS_DIR)/5_4_route_eco_drc.rpt
dict for {layer ohms} $eco_via_ohms {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
if {[llength $changed]} {
  eco_extract
  eco_read_corners $::mode_names
  set phase_hold [tcl::mathfunc::min {*}[lmap mode $::mode_names {worst_slack -min -scene [mode_scene $mode fast]}]]
  set phase_setup [tcl::mathfunc::min {*}[lmap mode $::mode_names {worst_slack -max -scene [mode_scene $mode slow]}]]
  eco_note [format "setup and hold after the phase mend: %.3f ns, %.3f ns (%.3f ns, %.3f ns before)" \
    $phase_setup $phase_hold $setup $hold]
  set setup_short [expr {$phase_setup < min($setup - 0.002, 0.235)}]
  set hold_short [expr {$phase_hold < min($hold - 0.002, 0.125)}]
  if {$setup_short || $hold_short} {
    set round_before [eco_masters]
    global_route -start_incremental
    tree_hold
    set_mode [lindex $::mode_names 0]
    if {$setup_short} {
      repair_timing -setup -setup_margin 0.24 -skip_buffer_removal
    }
    if {$hold_short} {
      repair_timing -hold -hold_margin 0.13
    }
    tree_release
    set changed [eco_changed_since $round_before]
    eco_note "after the phase mend: [llength $changed] cells added or resized"
    reroute_changed $changed $::env(REPORTS_DIR)/5_4_route_eco_drc.rpt
    if {![llength $changed]} {
      detailed_route -output_drc $::env(REPORTS_DIR)/5_4_route_eco_drc.rpt \
        -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
    }
  }
}

set change_lines {}
set eco_after [eco_masters]
dict for {name master} $eco_before {
  if {![dict exists $eco_after $name]} {
    lappend change_lines [format "removed  %-44s %s" $name $master]
  }
}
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

set_mode ranging
set sinks [eco_sinks]
lassign [eco_latest $sinks] latest_pin latest
lassign [eco_earliest $sinks] earliest_pin earliest
eco_note [format "after the ECO, sign-off basis: latest clk_core sink %s at %.3f ns, earliest %s at %.3f ns, skew %.3f ns" \
  $latest_pin $latest $earliest_pin $earliest [expr {$latest - $earliest}]]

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
lassign [eco_earliest $sinks] earliest_pin earliest
eco_note [format "after the ECO, flow's extraction: latest clk_core sink %s at %.3f ns, skew %.3f ns" \
  $latest_pin $latest [expr {$latest - $earliest}]]
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "name =~ ?_CLK"] {
  lassign [eco_edges $pin] rise fall
  if {$rise ne ""} {
    eco_note [format "after the ECO: SRAM clock %-28s %.3f ns, lead %.3f ns, rise-fall %.3f ns" \
      [get_full_name $pin] $rise [expr {$latest - $rise}] [expr {$rise - $fall}]]
  }
}

set report [open $::env(REPORTS_DIR)/5_4_route_eco.rpt w]
puts $report "ECO stage on the routed layout: [llength $change_lines] cells added, resized or taken out"
foreach line $eco_lines {
  puts $report $line
}
foreach line $change_lines {
  puts $report $line
}
close $report
file delete -force $eco_dir
write_db $::env(RESULTS_DIR)/5_route.odb
