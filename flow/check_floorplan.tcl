# Floorplan and scan targets held against the layout in DEF_FILE and the settings in CONFIG_FILE

# A floorplan (CHECK_STAGE floorplan) has no placed cells or chains yet, so those checks wait.
# After placement every check must run.
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "place"}]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc pass {message} {
  puts "ok   $message"
}

# Layout
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_1P_256x48_c2_bm_bist} {
  read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$macro.lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc plain_name {object} {
  return [string map {\\ ""} [$object getName]]
}

proc has_pin {inst pin} {
  return [expr {[[$inst getMaster] findMTerm $pin] ne "NULL"}]
}

# One input and one output, not a register: buffers, inverters and delay cells
proc is_repeater {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      incr inputs
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      incr outputs
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

proc box_microns {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] \
    [microns [$box yMax]]]
}

set die [box_microns [$block getDieArea]]
set core [box_microns [$block getCoreArea]]
lassign $die die_x0 die_y0 die_x1 die_y1
lassign $core core_x0 core_y0 core_x1 core_y1
set centre_x [expr {($die_x0 + $die_x1) / 2.0}]

# Flow settings
set settings [dict create]
set config [open $::env(CONFIG_FILE)]
while {[gets $config line] >= 0} {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config

# Outline
# At most 5.54 mm2, 1.28 to 1.32 times as wide as high
set width [expr {$die_x1 - $die_x0}]
set height [expr {$die_y1 - $die_y0}]
set die_area [expr {$width * $height / 1e6}]
set aspect [expr {$width / $height}]
if {$die_area <= 5.54} {
  pass [format "die %.2f x %.2f um, %.4f mm2 (at most 5.54)" $width $height $die_area]
} else {
  fail [format "die area %.4f mm2, limit 5.54" $die_area]
}
if {$aspect >= 1.28 && $aspect <= 1.32} {
  pass [format "aspect %.4f (1.28 to 1.32)" $aspect]
} else {
  fail [format "aspect %.4f, outside 1.28 to 1.32" $aspect]
}

# Instances by kind
set macros [dict create]
set cells {}
set cell_area 0.0
set macro_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    dict set macros [lindex [split [plain_name $inst] "./"] 0] $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ne "CORE_SPACER"} {
    lappend cells $inst
    set cell_area [expr {$cell_area + $area}]
    if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
      incr unplaced
    }
  }
}

# Utilization
# Cells and SRAMs over the core. 62% is the target once the tree and repair are in, so the
# placed design must stay below it, and above 55%, or the outline is larger than the cells need.
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
set utilization_text [format "utilization %.1f%% (cells %.3f mm2, SRAMs %.3f mm2, core %.3f mm2)" \
  [expr {100 * $utilization}] [expr {$cell_area / 1e6}] [expr {$macro_area / 1e6}] \
  [expr {$core_area / 1e6}]]
if {$stage eq "floorplan"} {
  puts "--   $utilization_text, not judged before placement"
} elseif {[llength $cells] == 0 || $unplaced > 0} {
  fail "utilization: $unplaced of [llength $cells] cells unplaced"
} elseif {$utilization <= 0.62 && $utilization >= 0.55} {
  pass $utilization_text
} else {
  fail "$utilization_text, expected 55% to 62%"
}

# SRAM columns and orientation
# All pins of these macros are on one long edge, on Metal2: R0 faces them down and MX up. No
# macro may be rotated. Pairs face their pins into a shared channel.
set plan {
  sb_ping_even west R0  sb_ping_odd west MX  ref_table west MX
  sb_pong_even west R0  sb_pong_odd west MX
  acc_ref0 east R0  acc_ref1 east MX  records east R0  payload east MX
  acc_ref2 east R0  acc_ref3 east MX
}
foreach {wrapper side orient} $plan {
  if {![dict exists $macros $wrapper]} {
    fail "SRAM of $wrapper missing"
    continue
  }
  set inst [dict get $macros $wrapper]
  lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
  set actual [$inst getOrient]
  set placed_side [expr {($x0 + $x1) / 2.0 < $centre_x ? "west" : "east"}]
  if {$actual ne $orient} {
    fail "$wrapper orientation $actual, planned $orient"
  } elseif {$placed_side ne $side} {
    fail "$wrapper in the $placed_side column, planned $side"
  } elseif {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$wrapper placement [$inst getPlacementStatus], expected fixed"
  } else {
    pass "$wrapper $actual in the $side column"
  }
}
if {[dict size $macros] != [llength $plan] / 3} {
  fail "[dict size $macros] SRAMs, planned [expr {[llength $plan] / 3}]"
}

# Channels between facing pin edges
foreach {upper lower} {sb_ping_even sb_ping_odd sb_pong_even sb_pong_odd acc_ref0 acc_ref1
  records payload acc_ref2 acc_ref3} {
  if {![dict exists $macros $upper] || ![dict exists $macros $lower]} {
    continue
  }
  set gap [expr {[microns [[[dict get $macros $upper] getBBox] yMin]] \
    - [microns [[[dict get $macros $lower] getBBox] yMax]]}]
  if {$gap >= 60.0} {
    pass [format "channel %s / %s %.1f um" $upper $lower $gap]
  } else {
    fail [format "channel %s / %s %.1f um, at least 60" $upper $lower $gap]
  }
}

# Keep-outs
# No cell within 10 um of an SRAM's plain edges or 4 um of its pin edge.
set intrusions 0
dict for {wrapper inst} $macros {
  lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
  set up [expr {[$inst getOrient] eq "MX"}]
  set keepout [list [expr {$x0 - 10.0}] [expr {$y0 - ($up ? 10.0 : 4.0)}] \
    [expr {$x1 + 10.0}] [expr {$y1 + ($up ? 4.0 : 10.0)}]]
  lassign $keepout kx0 ky0 kx1 ky1
  foreach cell $cells {
    if {[$cell getPlacementStatus] in {NONE UNPLACED}} {
      continue
    }
    lassign [box_microns [$cell getBBox]] cx0 cy0 cx1 cy1
    if {$cx0 < $kx1 - 0.001 && $cx1 > $kx0 + 0.001 && $cy0 < $ky1 - 0.001 && $cy1 > $ky0 + 0.001} {
      if {[incr intrusions] <= 5} {
        fail "[plain_name $cell] inside the keep-out of $wrapper"
      }
    }
  }
}
if {$intrusions == 0} {
  pass "no cell inside an SRAM keep-out"
} elseif {$intrusions > 5} {
  fail "[expr {$intrusions - 5}] more cells inside SRAM keep-outs"
}

# Read-data capture registers
# Each register fed by an SRAM output lies within 30 um of its pin.
set far_registers 0
set capture_count 0
dict for {wrapper inst} $macros {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    lassign [box_microns [$iterm getBBox]] px0 py0 px1 py1
    foreach sink [[$iterm getNet] getITerms] {
      set register [$sink getInst]
      if {$register eq $inst || ![has_pin $register CLK] || ![$sink isInputSignal]} {
        continue
      }
      incr capture_count
      lassign [box_microns [$sink getBBox]] sx0 sy0 sx1 sy1
      set distance [expr {abs(($sx0 + $sx1 - $px0 - $px1) / 2.0) + abs(($sy0 + $sy1 - $py0 - $py1) / 2.0)}]
      if {$distance > 30.0 && [incr far_registers] <= 5} {
        fail [format "%s is %.1f um from %s/%s" [plain_name $register] $distance $wrapper \
          [[$iterm getMTerm] getName]]
      }
    }
  }
}
if {$capture_count == 0 && $stage eq "floorplan" && [llength $cells] == 0} {
  puts "--   capture registers not judged without cells"
} elseif {$capture_count == 0} {
  fail "no read-data capture registers found at the SRAM outputs"
} elseif {$far_registers == 0} {
  pass "$capture_count read-data capture registers within 30 um of their pins"
} elseif {$far_registers > 5} {
  fail "[expr {$far_registers - 5}] more capture registers over 30 um from their pins"
}

# Regions
# Each fence and region holds its cells at no more than 65% of its area.
foreach region [$block getRegions] {
  set area 0.0
  foreach box [$region getBoundaries] {
    lassign [box_microns $box] x0 y0 x1 y1
    set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
  }
  set members {}
  foreach group [$region getGroups] {
    lappend members {*}[$group getInsts]
  }
  lappend members {*}[$region getRegionInsts]
  set filled 0.0
  foreach member [lsort -unique $members] {
    set master [$member getMaster]
    set filled [expr {$filled + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  if {$area <= 0} {
    continue
  }
  set fill [expr {$filled / $area}]
  set text [format "region %s %.0f%% filled (%d cells)" [$region getName] [expr {100 * $fill}] \
    [llength [lsort -unique $members]]]
  if {$fill <= 0.65} {
    pass $text
  } else {
    fail "$text, limit 65%"
  }
}

# Transmit corridor
# The fence holds the clk_tx flops of u_tx_pipe and their buffers, and nothing else.
set corridor [$block findRegion tx_corridor]
if {$corridor eq "NULL"} {
  fail "no transmit corridor"
} else {
  lassign [box_microns [lindex [$corridor getBoundaries] 0]] fx0 fy0 fx1 fy1
  set tx_inside 0
  set tx_outside 0
  set buffers_inside 0
  set strangers 0
  foreach cell $cells {
    lassign [box_microns [$cell getBBox]] cx0 cy0 cx1 cy1
    set x [expr {($cx0 + $cx1) / 2.0}]
    set y [expr {($cy0 + $cy1) / 2.0}]
    set inside [expr {$x > $fx0 && $x < $fx1 && $y > $fy0 && $y < $fy1}]
    set is_tx [regexp {^u_tx_pipe[./]} [plain_name $cell]]
    if {$is_tx && $inside} {
      incr tx_inside
    } elseif {$is_tx} {
      incr tx_outside
    } elseif {$inside && [is_repeater $cell]} {
      incr buffers_inside
    } elseif {$inside && [[$cell getMaster] getType] eq "CORE"} {
      if {[incr strangers] <= 5} {
        fail "[plain_name $cell] inside the transmit corridor"
      }
    }
  }
  if {$tx_outside > 0} {
    fail "$tx_outside cells of u_tx_pipe outside the transmit corridor"
  } elseif {$strangers == 0} {
    pass [format "transmit corridor %.1f um wide: %d clk_tx cells, %d buffers" \
      [expr {$fx1 - $fx0}] $tx_inside $buffers_inside]
  }
}

# Pin sides
# Each port by edge, and for the south edge by its side of the centre.
set port_sides {
  {clk_adc rst_adc_n adc_valid adc_rate adc_i adc_q} west any
  {clk_core_rng clk_core_dat rst_core_n mode_data} south west
  {clk_tx rst_tx_n tx_din} north centre
  {tx_dout} south centre
  {hclk hresetn hsel haddr htrans hwrite hsize hwdata hready hreadyout hresp hrdata irq
    pay_data pay_valid pay_last pay_ready} east any
  {tck test_mode scan_en scan_in scan_out} south east
}
set expected [dict create]
foreach {names edge part} $port_sides {
  foreach name $names {
    dict set expected $name [list $edge $part]
  }
}
set pin_faults 0
set buses [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [plain_name $bterm]
  set base [regsub {\[\d+\]$} $name ""]
  if {![dict exists $expected $base]} {
    fail "port $name not in the port table"
    incr pin_faults
    continue
  }
  lassign [dict get $expected $base] edge part
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    fail "port $name has no pin"
    incr pin_faults
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  lassign [box_microns $box] x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2.0}]
  set y [expr {($y0 + $y1) / 2.0}]
  set distances [list north [expr {$die_y1 - $y1}] south [expr {$y0 - $die_y0}] \
    east [expr {$die_x1 - $x1}] west [expr {$x0 - $die_x0}]]
  set placed_edge [lindex [lsort -real -stride 2 -index 1 $distances] 0]
  set fault ""
  if {$placed_edge ne $edge} {
    set fault "on the $placed_edge edge, planned $edge"
  } elseif {$part eq "west" && $x >= $centre_x} {
    set fault "east of the centre, planned west"
  } elseif {$part eq "east" && $x <= $centre_x} {
    set fault "west of the centre, planned east"
  } elseif {$part eq "centre" && abs($x - $centre_x) > 60.0} {
    set fault [format "%.1f um from the centre" [expr {abs($x - $centre_x)}]]
  } elseif {$layer ni {Metal2 Metal3 Metal4 Metal5}} {
    set fault "on $layer, outside Metal2 to Metal5"
  }
  if {$fault ne ""} {
    fail "port $name $fault"
    incr pin_faults
  }
  if {[regexp {\[(\d+)\]$} $name -> index]} {
    dict lappend buses $base [list $index [expr {$edge in {north south} ? $x : $y}]]
  }
}
dict for {bus bits} $buses {
  set positions [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
  if {$positions ne [lsort -real $positions]} {
    fail "bus $bus out of index order along its edge"
    incr pin_faults
  }
}
if {$pin_faults == 0} {
  pass "[llength [$block getBTerms]] ports on their planned edges, buses in order"
}

# Routing layers
if {[dict exists $settings MIN_ROUTING_LAYER] && [dict get $settings MIN_ROUTING_LAYER] eq "Metal2" &&
    [dict exists $settings MAX_ROUTING_LAYER] && [dict get $settings MAX_ROUTING_LAYER] eq "Metal5"} {
  pass "signal routing set to Metal2 to Metal5"
} else {
  fail "signal routing layers in the flow settings are not Metal2 to Metal5"
}
set wrong_layer 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach shape [$wire getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getName] ni {Metal2 Metal3 Metal4 Metal5}} {
      incr wrong_layer
      break
    }
  }
}
if {$wrong_layer > 0} {
  fail "$wrong_layer signal nets routed outside Metal2 to Metal5"
}

# Scan chains
# Every flop that may be scanned is in one of eight chains of balanced length from scan_in[i]
# to scan_out[i]. A chain changes clock tree only through a lockup latch, and it ends on a flop
# with an asynchronous reset, so scan_out is known after reset in functional mode. A hop from
# one flop to the next is short: the mean must stay under 100 um, since chains ordered across
# the die once filled Metal2 and Metal4 with hops of 700 um on average.
set hop_limit 100.0
source [file join [file dirname [info script]] scan_rules.tcl]

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# Where a scan signal goes from a net: scan flops by SCD, lockup latches by D, or a scan_out
# port, looking through repeaters
proc scan_loads {net} {
  set found {}
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out*} [plain_name $bterm]]} {
        lappend found [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        lappend found [list flop $inst]
      } elseif {$pin eq "D" && [string match {scan_lockup*} [plain_name $inst]]} {
        lappend found [list latch $inst]
      } elseif {[is_repeater $inst]} {
        lappend pending [output_of $inst]
      }
    }
  }
  return $found
}

proc has_reset {inst} {
  if {![has_pin $inst RESET_B]} {
    return 0
  }
  set net [[$inst findITerm RESET_B] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    return [expr {[llength [$net getBTerms]] > 0}]
  }
  return [expr {![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]}]
}

proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return unclocked
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return [plain_name $net]
    }
    set source [$driver getInst]
    if {[has_pin $source GCLK]} {
      set net [[$source findITerm CLK] getNet]
    } elseif {[is_repeater $source]} {
      foreach iterm [$source getITerms] {
        if {[$iterm isInputSignal]} {
          set net [$iterm getNet]
        }
      }
    } else {
      return [plain_name $source]
    }
  }
  return unresolved
}

set scan_flops [dict create]
set unscanned 0
foreach inst $cells {
  set name [plain_name $inst]
  if {[has_pin $inst SCD] && [has_pin $inst CLK]} {
    dict set scan_flops [$inst getId] $inst
    if {[is_scan_excluded $name $scan_excluded]} {
      fail "$name is scanned, but must stay out of the chains"
    }
  } elseif {[has_pin $inst CLK] && [has_pin $inst D] && ![has_pin $inst GCLK]} {
    if {![is_scan_excluded $name $scan_excluded]} {
      if {[incr unscanned] <= 5} {
        fail "$name is not a scan flop"
      }
    }
  }
}
if {$unscanned > 5} {
  fail "[expr {$unscanned - 5}] more flops are not scan flops"
}

if {$stage eq "floorplan" && [dict size $scan_flops] == 0} {
  puts "--   scan chains not judged before placement"
} else {
  set lengths {}
  set chained 0
  set step_limit [expr {[dict size $scan_flops] + 64}]
  set chain_faults 0
  set lockups 0
  set hops 0
  set hop_total 0.0
  for {set chain 0} {$chain < 8} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      fail "scan_in\[$chain\] missing or unconnected"
      incr chain_faults
      continue
    }
    set net [$port getNet]
    set length 0
    set previous ""
    set pending_latch 0
    set ended 0
    for {set step 0} {$step <= $step_limit} {incr step} {
      set loads [scan_loads $net]
      if {[llength $loads] != 1} {
        fail "chain $chain splits or stops after $length flops ([llength $loads] loads)"
        incr chain_faults
        break
      }
      lassign [lindex $loads 0] kind object
      if {$kind eq "port"} {
        if {[plain_name $object] ne "scan_out\[$chain\]"} {
          fail "chain $chain ends at [plain_name $object]"
          incr chain_faults
        } elseif {$previous eq "" || $pending_latch || ![has_reset $previous]} {
          fail "chain $chain does not end on a flop with a reset"
          incr chain_faults
        }
        set ended 1
        break
      } elseif {$kind eq "latch"} {
        set pending_latch 1
        incr lockups
        set net [output_of $object]
      } else {
        if {![dict exists $scan_flops [$object getId]]} {
          fail "chain $chain passes [plain_name $object] twice or outside the scan flops"
          incr chain_faults
          break
        }
        dict unset scan_flops [$object getId]
        if {$previous ne "" && [clock_root $previous] ne [clock_root $object] && !$pending_latch} {
          fail "chain $chain changes clock tree at [plain_name $object] without a lockup latch"
          incr chain_faults
        }
        if {$previous ne ""} {
          lassign [$previous getLocation] x0 y0
          lassign [$object getLocation] x1 y1
          set hop_total [expr {$hop_total + [microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]}]
          incr hops
        }
        set pending_latch 0
        set previous $object
        incr length
        set net [[$object findITerm Q] getNet]
      }
    }
    if {!$ended && $chain_faults == 0} {
      fail "chain $chain does not reach scan_out\[$chain\]"
      incr chain_faults
    }
    lappend lengths $length
    incr chained $length
  }
  if {[dict size $scan_flops] > 0} {
    fail "[dict size $scan_flops] scan flops in no chain"
    incr chain_faults
  }
  if {[llength $lengths] == 8 && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    fail "chain lengths unbalanced: $lengths"
    incr chain_faults
  }
  if {$chain_faults == 0} {
    pass "8 chains of $lengths flops, $lockups lockup latches"
  }
  if {$hops > 0} {
    set hop_mean [expr {$hop_total / $hops}]
    set hop_text [format "scan hops %.1f um on average, %.2f m in all" $hop_mean [expr {$hop_total / 1e6}]]
    if {$hop_mean > $hop_limit} {
      fail "$hop_text, over $hop_limit um"
    } else {
      pass $hop_text
    }
  }
}

# Any fault fails the check
puts [expr {$failures == 0 ? "floorplan check passed" : "floorplan check failed: $failures faults"}]
exit [expr {$failures == 0 ? 0 : 1}]
