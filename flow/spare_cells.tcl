# Spare cells for metal-only ECOs, spread over the standard-cell area in proportion to its logic

set block [ord::get_db_block]
set db [ord::get_db]

# Group contents
# Each kind gives its master, its count in a group and the tie cell that holds its inputs. A
# group has one tie cell of each polarity, so an ECO finds both constants beside the gates, and
# each drives 8 inputs, the Liberty fanout limit.
set kinds {
  nand2 sg13g2_nand2_1 2 low
  nor2  sg13g2_nor2_1  2 low
  and2  sg13g2_and2_1  1 high
  inv   sg13g2_inv_2   2 high
  mux2  sg13g2_mux2_1  1 high
  buf   sg13g2_buf_2   1 high
}
set ties {low {tielo sg13g2_tielo} high {tiehi sg13g2_tiehi}}
set group_count 150
set bin_size 160.0

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc inside {x y box} {
  return [expr {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]}]
}

# Region box at a point, as a list of region and box, or an empty list
proc region_box_at {regions x y} {
  foreach region $regions {
    foreach box [$region getBoundaries] {
      if {[inside $x $y $box]} {
        return [list $region $box]
      }
    }
  }
  return {}
}

# Places a spare must not take
# The transmit corridor is an exclusive fence, and the glitch-free mux region is 40 um square
# and sized for the mux alone. Keep-outs and the soft blockages at the channel mouths stay
# clear too.
set regions [$block getRegions]
set avoided [lmap blockage [$block getBlockages] {$blockage getBBox}]
foreach region $regions {
  if {[$region getRegionType] eq "EXCLUSIVE" || [$region getName] eq "clock_mux"} {
    lappend avoided {*}[$region getBoundaries]
  }
}

proc allowed {avoided x y} {
  foreach box $avoided {
    if {[inside $x $y $box]} {
      return 0
    }
  }
  return 1
}

# Logic by bin
# Each placed logic cell that a spare could stand beside counts with its area in the bin of its
# centre. SRAMs, keep-outs and fences thus get no spares.
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set columns [expr {int(ceil([microns [$core dx]] / $bin_size))}]
set bin_cells [dict create]
set bin_area [dict create]
set total_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$inst getPlacementStatus] in {NONE UNPLACED}} {
    continue
  }
  set box [$inst getBBox]
  if {![allowed $avoided [$box xCenter] [$box yCenter]]} {
    continue
  }
  set x [microns [$box xCenter]]
  set y [microns [$box yCenter]]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  set bin [expr {int(($y - $core_y0) / $bin_size) * $columns + int(($x - $core_x0) / $bin_size)}]
  if {![dict exists $bin_area $bin]} {
    dict set bin_area $bin 0.0
  }
  dict lappend bin_cells $bin [list $x $y $area]
  dict set bin_area $bin [expr {[dict get $bin_area $bin] + $area}]
  set total_area [expr {$total_area + $area}]
}
if {$total_area <= 0.0} {
  utl::error FLW 945 "spare_cells.tcl: no placed logic cells to spread spares over"
}

# Groups by bin
# Each bin gets the whole part of its share of the groups, and the largest remainders take the
# groups that are left.
set shares {}
set groups_in [dict create]
set given 0
dict for {bin area} $bin_area {
  set share [expr {$group_count * $area / $total_area}]
  dict set groups_in $bin [expr {int($share)}]
  incr given [expr {int($share)}]
  lappend shares [list $bin [expr {$share - int($share)}]]
}
foreach entry [lrange [lsort -real -decreasing -index 1 $shares] 0 [expr {$group_count - $given - 1}]] {
  dict incr groups_in [lindex $entry 0]
}

# Group sites
# A bin with k groups splits its cells by x into k parts of equal area. Each group stands at the
# cell nearest the centroid of its part, so it sits among the logic, never in a gap.
set sites {}
foreach bin [lsort -integer [dict keys $groups_in]] {
  set count [dict get $groups_in $bin]
  if {$count == 0} {
    continue
  }
  set cells [lsort -real -index 0 [dict get $bin_cells $bin]]
  set part_area [expr {[dict get $bin_area $bin] / $count}]
  set parts {}
  set sum_x 0.0
  set sum_y 0.0
  set sum_area 0.0
  foreach cell $cells {
    lassign $cell x y area
    set sum_x [expr {$sum_x + $x * $area}]
    set sum_y [expr {$sum_y + $y * $area}]
    set sum_area [expr {$sum_area + $area}]
    if {$sum_area >= $part_area * 0.999 && [llength $parts] < $count - 1} {
      lappend parts [list [expr {$sum_x / $sum_area}] [expr {$sum_y / $sum_area}]]
      set sum_x 0.0
      set sum_y 0.0
      set sum_area 0.0
    }
  }
  if {$sum_area > 0.0} {
    lappend parts [list [expr {$sum_x / $sum_area}] [expr {$sum_y / $sum_area}]]
  }
  foreach part $parts {
    lassign $part centre_x centre_y
    set best ""
    set best_distance 0.0
    foreach cell $cells {
      lassign $cell x y
      set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best [list $x $y]
        set best_distance $distance
      }
    }
    lappend sites $best
  }
}

# Cells and ties
# The cells of a group stand in two rows around its site, inside the region box there, and
# join that region's group, so legalizing keeps the group together.
set members {}
foreach {kind cell count tie} $kinds {
  for {set index 0} {$index < $count} {incr index} {
    lappend members [list ${kind}_$index $cell $tie]
  }
}
dict for {tie entry} $ties {
  lassign $entry kind cell
  lappend members [list ${kind}_0 $cell $tie]
}
set widths [lmap member $members {microns [[$db findMaster [lindex $member 1]] getWidth]}]
set row_width [expr {[tcl::mathfunc::max {*}$widths] + [::tcl::mathop::+ {*}$widths] / 2.0}]
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]

set group 0
set spares {}
set tie_nets {}
set spare_area 0.0
set joined 0
foreach site $sites {
  lassign $site x y
  set name [format "spare_%03d" $group]
  set found [region_box_at $regions [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]]
  set limits [expr {[llength $found] ? [lindex $found 1] : $core}]
  set x0 [expr {$x - $row_width / 2.0}]
  set y0 [expr {$y - $row_height}]
  set x1 [expr {$x + $row_width / 2.0}]
  set y1 [expr {$y + $row_height}]
  set x0 [expr {$x0 + max(0.0, [microns [$limits xMin]] - $x0) - max(0.0, $x1 - [microns [$limits xMax]])}]
  set y0 [expr {$y0 + max(0.0, [microns [$limits yMin]] - $y0) - max(0.0, $y1 - [microns [$limits yMax]])}]
  set region_group "NULL"
  if {[llength $found] && [llength [[lindex $found 0] getGroups]] > 0} {
    set region_group [lindex [[lindex $found 0] getGroups] 0]
  }

  set nets [dict create]
  foreach tie [dict keys $ties] {
    set net [odb::dbNet_create $block ${name}_$tie]
    dict set nets $tie $net
    lappend tie_nets $net
  }
  set along 0.0
  set row 0
  foreach member $members width $widths {
    lassign $member suffix cell tie
    set inst [odb::dbInst_create $block [$db findMaster $cell] ${name}_$suffix]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] || ([$iterm isOutputSignal] && [string match tie* $suffix])} {
        $iterm connect [dict get $nets $tie]
      }
    }
    if {$row == 0 && $along + $width > $row_width / 2.0 + 0.001} {
      set row 1
      set along 0.0
    }
    $inst setOrient R0
    $inst setLocation [ord::microns_to_dbu [expr {$x0 + $along}]] \
      [ord::microns_to_dbu [expr {$y0 + $row * $row_height}]]
    $inst setPlacementStatus PLACED
    if {$region_group ne "NULL"} {
      $region_group addInst $inst
      incr joined
    }
    set along [expr {$along + $width}]
    set spare_area [expr {$spare_area + $width * $row_height}]
    lappend spares $inst
  }
  incr group
}

# Supplies are connected ahead of dont_touch, which global_connect skips.
global_connect
foreach inst $spares {
  $inst setDoNotTouch 1
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}

utl::info FLW 946 [format "spare_cells.tcl: %d groups, %d cells, %.1f um2, %d cells in region groups" \
  $group [llength $spares] $spare_area $joined]
