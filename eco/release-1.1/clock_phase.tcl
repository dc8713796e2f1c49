# Release 1.1: clock-tree ECO on the routed layout of release 1.0

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
    RM_IHPSG13_1P_256x48_c2_bm_bist} {
  read_liberty $sram_dir/lib/${macro}_slow_1p08V_125C.lib
}
read_db $::env(START_DB)
set block [ord::get_db_block]
set db [ord::get_db]

proc master {name} {
  set found [$::db findMaster $name]
  if {$found eq "NULL"} {
    utl::error FLW 980 "no master $name"
  }
  return $found
}

# Tree walk
# Clock tree cells are the buffers and inverters of the clock tree and the clock gates. The walk
# follows nets by connectivity from a root pin and returns {cell_instances leaf_drivers}, where a
# leaf driver is a tree buffer whose net reaches a register or SRAM clock pin.
proc tree_cell {inst} {
  return [regexp {^sg13g2_(buf|inv)_[0-9]+$|^sg13g2_s?lgcp_1$} [[$inst getMaster] getName]]
}

proc output_net {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      return [$term getNet]
    }
  }
  return NULL
}

proc walk_tree {root_net stop_pattern} {
  set cells {}
  set leaves {}
  set queue [list $root_net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set driver [$net getFirstOutput]
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set inst [$term getInst]
      if {[string match $stop_pattern [$inst getName]]} {
        continue
      }
      if {[tree_cell $inst]} {
        lappend cells $inst
        lappend queue [output_net $inst]
      } elseif {[[$term getMTerm] getSigType] eq "CLOCK" || [[$inst getMaster] isBlock]
          || [string match *CLK [[$term getMTerm] getName]]} {
        if {$driver ne "NULL" && [tree_cell [$driver getInst]]} {
          lappend leaves [$driver getInst]
        }
      }
    }
  }
  return [list $cells [lsort -unique $leaves]]
}

set changes {}
proc resize {inst name why} {
  set old [[$inst getMaster] getName]
  if {$old eq $name} {
    return
  }
  lappend ::changes [list $inst $old $name $why]
}

# clk_core leaves below the glitch-free mux
# A buf_4 moves the falling edge about 27 ps ahead of the rising one at the slow corner, and
# that cancels what the root inverter pair adds to every sink. Leaves of other sizes move it a
# few ps behind, so their sinks lost up to 60 ps of the low phase. Every leaf becomes a buf_4.
set mux_out [[$block findITerm {u_clocks.u_core_mux.u_nand_out/Y}] getNet]
lassign [walk_tree $mux_out ""] core_cells core_leaves
foreach leaf $core_leaves {
  if {[regexp {^sg13g2_buf_[0-9]+$} [[$leaf getMaster] getName]]} {
    resize $leaf sg13g2_buf_4 "clk_core leaf"
  }
}

# Root inverter below the mux
# The first inverter, an inv_2, drives the inv_16 of the second stage over 150 um of wire
# (72 fF at the slow corner), so its output rises 33 ps slower than it falls. The inv_16 turns
# that into a late falling edge at every sink. An inv_4 takes 9 ps of it off every sink and
# centres the sinks' phases on half the period. A larger inverter would load the mux NAND so
# much that the data side's duty error at the mux output grew past its 30 ps budget.
set root_inverters {}
foreach term [$mux_out getITerms] {
  if {[$term isInputSignal] && [tree_cell [$term getInst]]} {
    lappend root_inverters [$term getInst]
  }
}
if {[llength $root_inverters] != 1} {
  utl::error FLW 983 "the mux output drives [llength $root_inverters] tree cells, not one root inverter"
}
set root_inverter [lindex $root_inverters 0]
if {[[$root_inverter getMaster] getName] eq "sg13g2_inv_2"} {
  resize $root_inverter sg13g2_inv_4 "root inverter"
}

# Clock path of the mux enable flops
# The test mux output feeds the glitch-free mux and the small tree of the falling-edge enable
# flops. Only that tree is walked here, so the walk stops at the mux NAND. Its buf_4 stages
# take the high phase 100 ps short at the flops, behind their inverter. A buf_2 is balanced.
set tmux_out [[$block findITerm {u_clocks.u_tmux_rng.u_nand_out/Y}] getNet]
lassign [walk_tree $tmux_out {u_clocks.u_core_mux.u_nand_*}] enable_cells enable_leaves
foreach cell $enable_cells {
  if {[[$cell getMaster] getName] eq "sg13g2_buf_4"} {
    resize $cell sg13g2_buf_2 "enable flop clock path"
  }
}

utl::info FLW 981 "[llength $core_cells] clk_core tree cells, [llength $core_leaves] leaf drivers, [llength $enable_cells] cells on the enable flop clock path"
if {![llength $changes]} {
  utl::error FLW 982 "no tree cell to resize: the start layout is not the expected one"
}

# Edits
# Fillers come out first so that a larger master can take the free sites beside it. Every other
# instance is locked for legalization, so only the resized cells can move.
remove_fillers
set flow_dir [file join [file dirname [info script]] .. flow]
source $flow_dir/fastroute.tcl
source $flow_dir/route_capacity.tcl
global_route -start_incremental
set report [open $::env(ECO_REPORT) w]
puts $report [format "%-36s %-14s %-14s %s" instance from to reason]
set touched {}
foreach change $changes {
  lassign $change inst old name why
  $inst swapMaster [master $name]
  puts $report [format "%-36s %-14s %-14s %s" [$inst getName] $old $name $why]
  foreach term [$inst getITerms] {
    if {[$term getNet] ne "NULL" && [[$term getNet] getSigType] in {SIGNAL CLOCK}} {
      dict set touched [[$term getNet] getName] [$term getNet]
    }
  }
}

set locked {}
set resized [lmap change $changes {lindex $change 0}]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $resized $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set origins [dict create]
foreach inst $resized {
  dict set origins [$inst getName] [$inst getLocation]
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set moved 0
foreach inst $resized {
  if {[$inst getLocation] ne [dict get $origins [$inst getName]]} {
    incr moved
    puts $report "moved [$inst getName] from [dict get $origins [$inst getName]] to [$inst getLocation]"
  }
}
check_placement -verbose

# Routing of the touched nets
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1 \
  -output_drc $::env(ECO_DRC_REPORT)

# Antennas
# Rerouted nets can break the antenna rules again. Each repair is followed by a detailed route of
# the nets it changed.
set round 0
while {[check_antennas] && $round < 3} {
  incr round
  repair_antennas
  detailed_route -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1 \
    -output_drc $::env(ECO_DRC_REPORT)
}

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

puts $report ""
puts $report "resized [llength $changes], moved $moved, nets rerouted [dict size $touched], antenna rounds $round"
close $report
write_db $::env(ECO_DB)
