# Scan chains by location
# Eight chains of balanced length through every scan flop, stitched after global placement.
# Flops are grouped by the clock root they hang below, and within a group they are taken in a
# serpentine over horizontal bands of the die, so each chain stays compact. A lockup latch sits
# wherever a chain changes clock tree, and every chain ends on a flop with an asynchronous reset.

# The flow sources this file inside a procedure, so what our procedures share is global.
global block band tie_high lockup_master lockup_count chains capacity

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 8

proc plain_name {object} {
  return [string map {\\ ""} [$object getName]]
}

proc is_scan_flop {inst} {
  set master [$inst getMaster]
  return [expr {[$master findMTerm SCD] ne "NULL" && [$master findMTerm CLK] ne "NULL"}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# Clock root of a flop, and whether it sees the root inverted. The trace passes through clock
# gates, buffers and inverters, and ends at a port or at any other cell, such as the output
# NAND of a test clock mux or of the glitch-free mux.
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return [list unclocked 0]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return [list [plain_name $net] $inverted]
    }
    set master [[$driver getInst] getMaster]
    set inputs {}
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs $iterm
      }
    }
    set cell [$master getName]
    if {[string match sg13g2_*lgcp* $cell]} {
      set net [[[$driver getInst] findITerm CLK] getNet]
    } elseif {[llength $inputs] == 1 && [regexp {^sg13g2_(buf|inv)_} $cell]} {
      if {[string match sg13g2_inv_* $cell]} {
        set inverted [expr {!$inverted}]
      }
      set net [[lindex $inputs 0] getNet]
    } else {
      return [list [plain_name [$driver getInst]] $inverted]
    }
  }
  utl::error FLW 930 "scan_stitch.tcl: clock of [plain_name $inst] does not end"
}

proc location {inst} {
  lassign [$inst getLocation] x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Flops by clock group
set groups [dict create]
set flop_count 0
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} {
    continue
  }
  lassign [clock_root $inst] root inverted
  dict lappend groups [list $inverted $root] $inst
  incr flop_count
}
if {$flop_count < $chain_count} {
  utl::error FLW 931 "scan_stitch.tcl: only $flop_count scan flops"
}

# Serpentine order within a group
# The band height is about twice the mean spacing of the flops.
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set band [expr {2.0 * sqrt($core_area / $flop_count)}]
proc serpentine {insts} {
  set keyed {}
  foreach inst $insts {
    lassign [location $inst] x y
    set row [expr {int($y / $::band)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  # lsort is stable, so the outer sort by band is the primary key and x breaks ties in a band.
  return [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lindex $entry 2
  }]
}

# Chain contents
# The largest group is the core tree. Every other group starts a chain of its own and the core
# flops fill up the rest in serpentine order, so a chain changes tree at most once and always
# into the core, where the crossings are constrained. Falling-edge groups come first, so that
# no rising-edge flop ever feeds a falling-edge one in the same shift cycle.
set total $flop_count
set capacity {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend capacity [expr {($chain + 1) * $total / $chain_count - $chain * $total / $chain_count}]
}
set chains [lrepeat $chain_count {}]
set group_of [dict create]
set order {}
foreach key [dict keys $groups] {
  lappend order [list [expr {1 - [lindex $key 0]}] [llength [dict get $groups $key]] $key]
}
set order [lsort -integer -index 0 [lsort -integer -decreasing -index 1 $order]]
set core_key [lindex [lsort -integer -decreasing -index 1 $order] 0 2]

proc take {chain insts} {
  global chains capacity
  set room [expr {[lindex $capacity $chain] - [llength [lindex $chains $chain]]}]
  lset chains $chain [concat [lindex $chains $chain] [lrange $insts 0 [expr {$room - 1}]]]
  return [lrange $insts $room end]
}

set chain 0
foreach entry $order {
  set key [lindex $entry 2]
  set insts [serpentine [dict get $groups $key]]
  foreach inst $insts {
    dict set group_of $inst $key
  }
  utl::info FLW 932 "scan_stitch.tcl: [llength $insts] flops below [lindex $key 1][expr {[lindex $key 0] ? ", inverted" : ""}]"
  if {$key eq $core_key} {
    continue
  }
  while {[llength $insts] > 0 && $chain < $chain_count} {
    set insts [take $chain $insts]
    incr chain
  }
  if {[llength $insts] > 0} {
    utl::error FLW 936 "scan_stitch.tcl: more clock groups than chains"
  }
}
set insts [serpentine [dict get $groups $core_key]]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set insts [take $chain $insts]
}

# Chain ends
# A flop with RESET_B tied high can hold X in functional mode long after reset, and at the end
# of a chain that X reaches scan_out. The flop nearest the old end that has an asynchronous
# reset and shares its clock group therefore moves to the end, which needs no lockup latch.
source [file join [file dirname [info script]] scan_rules.tcl]

proc has_reset {inst} {
  set iterm [$inst findITerm RESET_B]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return 0
  }
  set net [$iterm getNet]
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    return [expr {[llength [$net getBTerms]] > 0}]
  }
  return [expr {![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]}]
}

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set flops [lindex $chains $chain]
  set last [lindex $flops end]
  if {![has_reset $last]} {
    lassign [location $last] x0 y0
    set key [dict get $group_of $last]
    set best -1
    set best_distance 0.0
    set index 0
    foreach flop $flops {
      if {[dict get $group_of $flop] eq $key && [has_reset $flop]} {
        lassign [location $flop] x y
        set distance [expr {abs($x - $x0) + abs($y - $y0)}]
        if {$best < 0 || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
      }
      incr index
    }
    if {$best >= 0} {
      set last [lindex $flops $best]
      lset chains $chain [concat [lreplace $flops $best $best] [list $last]]
    } else {
      # A chain may hold only lane flops, which have no reset. The nearest flop with a reset of
      # the same group in a later chain then trades places with the last flop.
      set donor -1
      for {set other [expr {$chain + 1}]} {$other < $chain_count} {incr other} {
        set index 0
        foreach flop [lindex $chains $other] {
          if {[dict get $group_of $flop] eq $key && [has_reset $flop]} {
            lassign [location $flop] x y
            set distance [expr {abs($x - $x0) + abs($y - $y0)}]
            if {$donor < 0 || $distance < $best_distance} {
              set donor $other
              set best $index
              set best_distance $distance
            }
          }
          incr index
        }
      }
      if {$donor < 0} {
        utl::error FLW 937 "scan_stitch.tcl: chain $chain has no flop with a reset below [lindex $key 1]"
      }
      set found [lindex $chains $donor $best]
      lset chains $donor $best $last
      lset chains $chain end $found
      set last $found
      utl::info FLW 939 [format "scan_stitch.tcl: chain %d ends on a flop of chain %d, %.0f um away" \
        $chain $donor $best_distance]
    }
  }
  if {[is_scan_excluded [plain_name $last] $scan_excluded]} {
    utl::error FLW 938 "scan_stitch.tcl: chain $chain would end on [plain_name $last], which stays out of the chains"
  }
}

# Connections
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "scan_[plain_name $inst]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  set port [$::block findBTerm $name]
  if {$port eq "NULL"} {
    utl::error FLW 933 "scan_stitch.tcl: no port $name"
  }
  return $port
}

set tie_high [$db findMaster sg13g2_tiehi]
set lockup_master [$db findMaster sg13g2_dllrq_1]
set lockup_count 0

# A negative-level latch on the launching flop's clock holds the last bit of one tree through
# the high phase, so the first flop of the next tree cannot take it early.
proc lockup_latch {from} {
  global block tie_high lockup_master lockup_count
  incr lockup_count
  set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$lockup_count"]
  set tie [odb::dbInst_create $block $tie_high "scan_lockup_tie_$lockup_count"]
  set high [odb::dbNet_create $block "scan_lockup_high_$lockup_count"]
  [$tie findITerm L_HI] connect $high
  [$latch findITerm RESET_B] connect $high
  [$latch findITerm GATE_N] connect [[$from findITerm CLK] getNet]
  [$latch findITerm D] connect [output_net $from Q]
  lassign [$from getLocation] x y
  foreach inst [list $latch $tie] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  return [output_net $latch Q]
}

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set flops [lindex $chains $chain]

  set scan_in [port_net "scan_in\[$chain\]"]
  set in_net [$scan_in getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in_$chain"]
    $scan_in connect $in_net
  }
  set previous ""
  set previous_net $in_net
  foreach flop $flops {
    if {$previous ne "" && [dict get $group_of $previous] ne [dict get $group_of $flop]} {
      set previous_net [lockup_latch $previous]
    }
    set scan_data [$flop findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous_net
    set previous $flop
    set previous_net [output_net $flop Q]
  }

  # The RTL ties scan_out low until now. Its tie cell goes once nothing else uses it.
  set scan_out [port_net "scan_out\[$chain\]"]
  set old_net [$scan_out getNet]
  if {$old_net ne "NULL"} {
    $scan_out disconnect
    if {[llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0} {
      set tie [[lindex [$old_net getITerms] 0] getInst]
      if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $old_net
      }
    }
  }
  $scan_out connect $previous_net
  utl::info FLW 934 "scan_stitch.tcl: chain $chain, [llength $flops] flops, ending on [plain_name [lindex $flops end]]"
}
utl::info FLW 935 "scan_stitch.tcl: $flop_count flops in $chain_count chains, $lockup_count lockup latches"
