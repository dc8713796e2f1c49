# Cell, SRAM and core area of the layout in DB_FILE, and the utilization they give

set db_file $::env(DB_FILE)
if {![file readable $db_file]} {
  utl::error FLW 970 "utilization.tcl: cannot read $db_file"
}
read_db $db_file
set block [ord::get_db_block]
if {$block eq "NULL"} {
  utl::error FLW 971 "utilization.tcl: no block in $db_file"
}

proc area {master} {
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# Instances by kind
# Fill and decap cells are the kit's spacer class. They are counted apart and left out of the
# cell area.
set cell_area 0.0
set cell_count 0
set sram_area 0.0
set sram_count 0
set fill_area 0.0
set fill_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + [area $master]}]
    incr sram_count
  } elseif {[$master getType] eq "CORE_SPACER"} {
    set fill_area [expr {$fill_area + [area $master]}]
    incr fill_count
  } else {
    set cell_area [expr {$cell_area + [area $master]}]
    incr cell_count
  }
}
if {$cell_count == 0 || $sram_count == 0} {
  utl::error FLW 972 "utilization.tcl: $cell_count cells and $sram_count SRAMs in $db_file"
}

set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]

puts [format "%-22s %12s %10s" "" "um2" "count"]
puts [format "%-22s %12.0f %10d" "standard cells" $cell_area $cell_count]
puts [format "%-22s %12.0f %10d" "SRAMs" $sram_area $sram_count]
puts [format "%-22s %12.0f %10d" "fill (left out)" $fill_area $fill_count]
puts [format "%-22s %12.0f" "core" $core_area]
puts [format "die %.2f x %.2f um, %.0f um2, %.4f:1" $die_width $die_height \
  [expr {$die_width * $die_height}] [expr {$die_width / $die_height}]]
puts [format "utilization %.2f%% ((cells + SRAMs) / core)" \
  [expr {100.0 * ($cell_area + $sram_area) / $core_area}]]
