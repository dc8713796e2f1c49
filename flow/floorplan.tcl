# SRAM columns, keep-outs, fences and regions of cssrx

# The flow sources this file inside a procedure, so what our procedures share is global.
global block macros core_x1

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set row_site [[lindex [$block getRows] 0] getSite]
set site_width [ord::dbu_to_microns [$row_site getWidth]]
set row_height [ord::dbu_to_microns [$row_site getHeight]]

source [file join [file dirname [info script]] sram_columns.tcl]
set pin_halo 4.0
set capture_reach 30.0

# Cell density of the regions before repair, which adds some 10%. The west lane bands fill the
# room between the west column and the corridor, and that sets the lane density, which may not
# pass 60%. The symbol strip is kept at 55%, since at 61% it was the most congested area of the
# die.
set lane_limit 0.60
set strip_density 0.55

# Instance names without the escapes of the netlist
proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

proc snap {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

proc bbox_microns {inst} {
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

proc dbu {value} {
  return [ord::microns_to_dbu $value]
}

# SRAMs by master
# Each wrapper holds exactly one macro, so the wrapper's name is the first level of the
# macro's instance name.
set sram_masters {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_1P_256x48_c2_bm_bist}
set macros [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $sram_masters} {
    set wrapper [lindex [split [plain_name $inst] "./"] 0]
    dict set macros $wrapper $inst
  }
}
set wrappers {sb_ping_even sb_ping_odd sb_pong_even sb_pong_odd acc_ref0 acc_ref1 acc_ref2
  acc_ref3 records payload ref_table}
foreach wrapper $wrappers {
  if {![dict exists $macros $wrapper]} {
    utl::error FLW 910 "floorplan.tcl: no SRAM below $wrapper"
  }
}
if {[dict size $macros] != [llength $wrappers]} {
  utl::error FLW 911 "floorplan.tcl: [dict size $macros] SRAMs, expected [llength $wrappers]"
}

proc macro_height {wrapper} {
  return [ord::dbu_to_microns [[[dict get $::macros $wrapper] getMaster] getHeight]]
}

proc macro_width {wrapper} {
  return [ord::dbu_to_microns [[[dict get $::macros $wrapper] getMaster] getWidth]]
}

# Place one SRAM by its lower left corner. Every pin of these macros lies on the bottom edge
# (Metal2), so R0 faces the pins down and MX faces them up. None is ever rotated. The pins are
# off the track grid whatever the position, so the macro is placed exactly where asked.
proc place_sram {wrapper x y orient} {
  set inst [dict get $::macros $wrapper]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# SRAM columns
# Every SRAM stands at the core's west or east edge. The 10 um between ref_table and
# sb_pong_even, and between payload and acc_ref2, is one keep-out, too short for a row.
set columns [sram_columns $core_y0 $core_y1 $channel $halo]
foreach wrapper {sb_ping_even sb_ping_odd sb_pong_even sb_pong_odd ref_table} {
  place_sram $wrapper $core_x0 {*}[dict get $columns $wrapper]
}
foreach wrapper {acc_ref0 acc_ref1 acc_ref2 acc_ref3 records payload} {
  place_sram $wrapper [expr {$core_x1 - [macro_width $wrapper]}] {*}[dict get $columns $wrapper]
}

# Keep-outs
# Cells stay 10 um from an SRAM's plain edges and 4 um from its pin edge, clipped to the core.
proc pin_edge_up {wrapper} {
  return [expr {[[dict get $::macros $wrapper] getOrient] eq "MX"}]
}
dict for {wrapper inst} $macros {
  lassign [bbox_microns $inst] x0 y0 x1 y1
  set below [expr {[pin_edge_up $wrapper] ? $halo : $pin_halo}]
  set above [expr {[pin_edge_up $wrapper] ? $pin_halo : $halo}]
  odb::dbBlockage_create $block \
    [dbu [expr {max($core_x0, $x0 - $halo)}]] [dbu [expr {max($core_y0, $y0 - $below)}]] \
    [dbu [expr {min($core_x1, $x1 + $halo)}]] [dbu [expr {min($core_y1, $y1 + $above)}]]
}

# Channel mouths
# Logic packed into a channel's open end leaves the nets into the channel no room to enter,
# so a soft blockage keeps that end clear of everything but buffers.
set mouth 20.0
foreach {upper lower} {sb_ping_even sb_ping_odd sb_pong_even sb_pong_odd acc_ref0 acc_ref1
  records payload acc_ref2 acc_ref3} {
  lassign [bbox_microns [dict get $macros $upper]] ux0 uy0 ux1 uy1
  lassign [bbox_microns [dict get $macros $lower]] lx0 ly0 lx1 ly1
  set bottom [expr {$ly1 + $pin_halo}]
  set top [expr {$uy0 - $pin_halo}]
  if {$ux0 <= $core_x0 + 1.0} {
    set right [expr {min($ux1, $lx1)}]
    set mouth_box [list [expr {$right - $mouth}] $bottom [expr {$right + $halo}] $top]
  } else {
    set left [expr {max($ux0, $lx0)}]
    set mouth_box [list [expr {$left - $halo}] $bottom [expr {$left + $mouth}] $top]
  }
  set blockage [odb::dbBlockage_create $block {*}[lmap value $mouth_box {dbu $value}]]
  $blockage setSoft
}

# Rows around the SRAMs
# A row that holds a placed cell is never cut, so the rows are cut here, before the capture
# registers go in. ref_table and payload stand at the same height, and the capture rows above
# ref_table once kept their rails across payload, shorted to its Metal1. rows.tcl cuts with the
# same halos.
source [file join [file dirname [info script]] rows.tcl]

# Read-data capture registers
# Each register that an SRAM output feeds is placed in the row next to its pin, at the pin's x
# position, and held there. Bits too close for one row take the next row out. The path from the
# macro's clock-to-output into this register is the tightest in the block.
proc capture_registers {inst} {
  set registers {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach sink [[$iterm getNet] getITerms] {
      set sink_inst [$sink getInst]
      if {$sink_inst ne $inst && [[$sink_inst getMaster] isSequential] && [$sink isInputSignal]} {
        lappend registers [list $sink_inst $iterm]
      }
    }
  }
  return $registers
}

proc row_orient {y} {
  foreach row [$::block getRows] {
    if {abs([ord::dbu_to_microns [lindex [$row getOrigin] 1]] - $y) < 0.01} {
      return [$row getOrient]
    }
  }
  utl::error FLW 919 "floorplan.tcl: no row at y $y"
}

proc pin_x {iterm} {
  set box [$iterm getBBox]
  return [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}

set capture_count 0
dict for {wrapper inst} $macros {
  lassign [bbox_microns $inst] x0 y0 x1 y1
  set up [pin_edge_up $wrapper]
  set rows [expr {int(($capture_reach - $pin_halo) / $row_height)}]
  set row_end [lrepeat $rows [expr {$core_x0 + [snap [expr {$x0 - $core_x0}] $site_width]}]]
  foreach pair [lsort -real -index 2 [lmap entry [capture_registers $inst] {
    list {*}$entry [pin_x [lindex $entry 1]]}]] {
    lassign $pair register iterm x_pin
    set width [ord::dbu_to_microns [[$register getMaster] getWidth]]
    set x [snap [expr {max($x0, min($x1 - $width, $x_pin - $width / 2.0)) - $core_x0}] $site_width]
    set x [expr {$x + $core_x0}]
    set placed 0
    for {set row 0} {$row < $rows} {incr row} {
      if {$x >= [lindex $row_end $row]} {
        lset row_end $row [expr {$x + $width}]
        set placed 1
        break
      }
    }
    if {!$placed} {
      utl::error FLW 912 "floorplan.tcl: no room for [$register getName] beside $wrapper"
    }
    if {$up} {
      set y [expr {ceil(($y1 + $pin_halo - $core_y0) / $row_height - 1e-6) * $row_height}]
      set y [expr {$core_y0 + $y + $row * $row_height}]
    } else {
      set y [expr {floor(($y0 - $pin_halo - $core_y0) / $row_height + 1e-6) * $row_height}]
      set y [expr {$core_y0 + $y - ($row + 1) * $row_height}]
    }
    place_inst -name [$register getName] -location [list $x $y] -orientation [row_orient $y] \
      -status FIRM
    incr capture_count
  }
}
utl::info FLW 913 "floorplan.tcl: $capture_count read-data capture registers placed at their pins"

# Regions
proc make_region {name type boxes insts} {
  set region [odb::dbRegion_create $::block $name]
  $region setRegionType $type
  foreach box $boxes {
    odb::dbBox_create $region {*}[lmap value $box {dbu $value}]
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  return $region
}

proc cell_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] \
      * [ord::dbu_to_microns [$master getHeight]]}]
  }
  return $area
}

# Members of the regions, by hierarchical name
# The netlist is flat. Its names keep the RTL hierarchy with "." or "/" between levels.
set tx_flops {}
set clock_mux {}
set lane_groups [dict create]
set strip_cells {}
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  if {[regexp {^u_tx_pipe[./]} $name]} {
    lappend tx_flops $inst
  } elseif {[regexp {^u_clocks[./]u_core_mux[./]} $name]} {
    lappend clock_mux $inst
  } elseif {[regexp {^u_bank[./]g_lane\[(\d+)\][./]u_lane[./]} $name -> lane]} {
    dict lappend lane_groups [expr {$lane / 4}] $inst
  } elseif {[regexp {^u_bank[./]g_group\[(\d+)\][./]} $name -> group]} {
    dict lappend lane_groups $group $inst
  } elseif {[regexp {^u_(symbol_stage|acquisition)[./]} $name]} {
    lappend strip_cells $inst
  }
}

# Gates without a hierarchical name
# Synthesis may give the gates of a flat netlist made-up names at the top level, and keep the
# hierarchy only in register names. Such a gate joins a region when it lies in the input cone
# of that region's registers alone. Cones end at registers, named cells, macros and ports, so
# logic shared by several regions, the reset tree among it, stays free.
proc is_unnamed_gate {inst} {
  return [expr {![regexp {[./]} [plain_name $inst]] && ![[$inst getMaster] isSequential] \
    && ![[$inst getMaster] isBlock]}]
}

proc input_cone {seeds} {
  set cone [dict create]
  set pending {}
  foreach inst $seeds {
    lappend pending $inst
  }
  while {[llength $pending] > 0} {
    set inst [lindex $pending end]
    set pending [lreplace $pending end end]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach driver [[$iterm getNet] getITerms] {
        if {![$driver isOutputSignal]} {
          continue
        }
        set source [$driver getInst]
        if {[is_unnamed_gate $source] && ![dict exists $cone [$source getId]]} {
          dict set cone [$source getId] $source
          lappend pending $source
        }
      }
    }
  }
  return $cone
}

set owners [dict create]
set seed_sets [dict create]
dict for {group insts} $lane_groups {
  dict set seed_sets lane_$group $insts
}
dict set seed_sets strip $strip_cells
dict for {key seeds} $seed_sets {
  dict for {id inst} [input_cone $seeds] {
    dict lappend owners $id $key
  }
}
set cone_count 0
dict for {id keys} $owners {
  if {[llength $keys] != 1} {
    continue
  }
  set inst [odb::dbInst_getInst $block $id]
  set key [lindex $keys 0]
  if {$key eq "strip"} {
    lappend strip_cells $inst
  } else {
    dict lappend lane_groups [string range $key 5 end] $inst
  }
  incr cone_count
}
utl::info FLW 923 "floorplan.tcl: $cone_count gates without a hierarchical name joined a region by their cone"

set group_count [dict size $lane_groups]
if {$group_count < 2 || $group_count % 2 != 0} {
  utl::error FLW 914 "floorplan.tcl: $group_count lane groups found, expected an even number"
}

# Transmit corridor
# An exclusive fence 60 um wide on the die's centre line holds only the clk_tx flops and their
# buffers. The bus routes through it on Metal2 and Metal4, and the lane traffic crosses it on
# Metal3 and Metal5.
set die [$block getDieArea]
set centre_x [ord::dbu_to_microns [expr {([$die xMin] + [$die xMax]) / 2}]]
set centre_y [ord::dbu_to_microns [expr {([$die yMin] + [$die yMax]) / 2}]]
set corridor_x0 [expr {$core_x0 + [snap [expr {$centre_x - 30.0 - $core_x0}] $site_width]}]
set corridor_x1 [expr {$corridor_x0 + 125 * $site_width}]
make_region tx_corridor EXCLUSIVE [list [list $corridor_x0 $core_y0 $corridor_x1 $core_y1]] \
  $tx_flops
utl::info FLW 915 "floorplan.tcl: transmit corridor x $corridor_x0 to $corridor_x1, [llength $tx_flops] flops"

# Lane groups
# Samples and results run down the lane chain, from the top lane of each half, and the results
# of the east half continue into the top west lane. The east half is stacked upwards from its top
# lane, so its chain ends at the top of the die, and its last group (lanes NH to NH+3) stands west
# of the corridor on top of the west half. The chain then crosses the corridor once, at the top,
# between neighbouring groups, and the east side keeps room beside the lanes for the symbol
# strip. The glitch-free mux takes a notch at the die centre from the west bands next to it.
set west_edge [expr {$core_x0 + [macro_width sb_ping_even] + $halo}]
set east_edge [expr {$core_x1 - [macro_width payload] - $halo}]
set half [expr {$group_count / 2}]
set west_groups [list $half]
for {set group [expr {$half - 1}]} {$group >= 0} {incr group -1} {
  lappend west_groups $group
}
set east_groups {}
for {set group [expr {$half + 1}]} {$group < $group_count} {incr group} {
  lappend east_groups $group
}
set west_height [expr {($core_y1 - $core_y0) / [llength $west_groups]}]
set east_height [expr {($core_y1 - $core_y0) / [llength $east_groups]}]
set largest 0.0
dict for {group insts} $lane_groups {
  set largest [expr {max($largest, [cell_area $insts])}]
}
set mux_width 40.0
set mux_x1 [expr {$corridor_x0 - $halo}]
set west_width [snap [expr {$mux_x1 - $west_edge}] $site_width]
set lane_density [expr {$largest / ($west_width * $west_height)}]
if {$lane_density > $lane_limit} {
  utl::error FLW 924 [format "floorplan.tcl: the west lanes would be %.0f%% filled, at most %.0f%%" \
    [expr {100.0 * $lane_density}] [expr {100.0 * $lane_limit}]]
}
set east_width [expr {ceil($largest / ($lane_density * $east_height) / $site_width) * $site_width}]
set mux_box [list [expr {$mux_x1 - $mux_width}] [expr {$centre_y - $mux_width / 2}] $mux_x1 \
  [expr {$centre_y + $mux_width / 2}]]
make_region clock_mux INCLUSIVE [list $mux_box] $clock_mux
set notch [list [expr {$mux_x1 - $mux_width - $halo}] [expr {$centre_y - $mux_width / 2 - $halo}] \
  $mux_x1 [expr {$centre_y + $mux_width / 2 + $halo}]]

# A box less a hole, as up to four boxes
proc cut_box {box hole} {
  lassign $box x0 y0 x1 y1
  lassign $hole hx0 hy0 hx1 hy1
  if {$hx0 >= $x1 || $hx1 <= $x0 || $hy0 >= $y1 || $hy1 <= $y0} {
    return [list $box]
  }
  set boxes {}
  if {$hy0 > $y0} {
    lappend boxes [list $x0 $y0 $x1 $hy0]
  }
  if {$hy1 < $y1} {
    lappend boxes [list $x0 $hy1 $x1 $y1]
  }
  set my0 [expr {max($y0, $hy0)}]
  set my1 [expr {min($y1, $hy1)}]
  if {$hx0 > $x0} {
    lappend boxes [list $x0 $my0 $hx0 $my1]
  }
  if {$hx1 < $x1} {
    lappend boxes [list $hx1 $my0 $x1 $my1]
  }
  return $boxes
}

# The nets between the front-end band and the ping and pong channels pass sb_ping_odd and
# sb_pong_even on their east side, where Metal2 and Metal4 are blocked over the macros. The lane
# bands leave them a routing gap there, since with the lanes at the keep-out the corner of
# sb_ping_odd was the tightest area of the die in global routing.
set west_x0 [expr {$mux_x1 - $west_width}]
set feed_gap 20.0
set ping [bbox_microns [dict get $macros sb_ping_odd]]
set pong [bbox_microns [dict get $macros sb_pong_even]]
set holes [list $notch \
  [list $west_x0 [expr {[lindex $ping 1] - $halo}] [expr {$west_x0 + $feed_gap}] [lindex $ping 3]] \
  [list $west_x0 [lindex $pong 1] [expr {$west_x0 + $feed_gap}] [expr {[lindex $pong 3] + $halo}]]]
set slot [llength $west_groups]
foreach group $west_groups {
  incr slot -1
  set y0 [expr {$core_y0 + $slot * $west_height}]
  set boxes [list [list $west_x0 $y0 $mux_x1 [expr {$y0 + $west_height}]]]
  foreach hole $holes {
    set boxes [concat {*}[lmap box $boxes {cut_box $box $hole}]]
  }
  make_region lane_group_$group INCLUSIVE $boxes [dict get $lane_groups $group]
}
set east_x0 [expr {$corridor_x1 + $halo}]
set east_x1 [expr {$east_x0 + $east_width}]
set slot [llength $east_groups]
foreach group $east_groups {
  incr slot -1
  set y0 [expr {$core_y0 + $slot * $east_height}]
  make_region lane_group_$group INCLUSIVE [list [list $east_x0 $y0 $east_x1 \
    [expr {$y0 + $east_height}]]] [dict get $lane_groups $group]
}
utl::info FLW 916 [format "floorplan.tcl: %d lane groups, west bands %.1f x %.1f um, east bands %.1f x %.1f um, %.0f%% filled before repair" \
  $group_count $west_width $west_height $east_width $east_height \
  [expr {100.0 * $lane_density}]]

# Symbol stage and acquisition
# They take the strip between the east lanes and the east column. Where that strip is too small
# for their cells at the region density, it also takes the free band of the east column between
# records and acc_ref1, beside the accumulators that acquisition reads and writes.
set strip_x0 [expr {$east_x1 + $halo}]
set strip_width [expr {$east_edge - $strip_x0}]
if {$strip_width < 20.0} {
  utl::error FLW 917 [format "floorplan.tcl: %.1f um left east of the lanes for the symbol strip" \
    $strip_width]
}
set strip_boxes [list [list $strip_x0 $core_y0 $east_edge $core_y1]]
set strip_area [expr {$strip_width * ($core_y1 - $core_y0)}]
set strip_need [expr {[cell_area $strip_cells] / $strip_density}]
if {$strip_need > $strip_area} {
  set band_y0 [expr {[lindex [bbox_microns [dict get $macros records]] 3] + $halo}]
  set band_y1 [expr {[lindex [bbox_microns [dict get $macros acc_ref1]] 1] - $halo}]
  lappend strip_boxes [list $east_edge $band_y0 $core_x1 $band_y1]
  set strip_area [expr {$strip_area + ($core_x1 - $east_edge) * ($band_y1 - $band_y0)}]
}
make_region symbol_strip INCLUSIVE $strip_boxes $strip_cells
utl::info FLW 918 [format "floorplan.tcl: symbol strip %.1f um wide%s, %.0f%% filled before repair" \
  $strip_width [expr {[llength $strip_boxes] > 1 ? " with the band below acc_ref1" : ""}] \
  [expr {100.0 * [cell_area $strip_cells] / $strip_area}]]
