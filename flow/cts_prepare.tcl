# Clock tree preparation
set block [ord::get_db_block]

proc plain_name {object} {
  return [string map {\\ ""} [$object getName]]
}

# Regions released
# The lane bands, the symbol strip and the mux region keep their cells out of the tree's reach:
# the tree builder and the legalizer put no cell of another group inside them, so leaves for
# the symbol band east of the lanes ended 380 um from their flops, with 450 ps of slew. These
# regions have done their work once the cells are placed and are removed. The transmit
# corridor stays, since it is exclusive and only keeps other logic out.
set released 0
foreach group [$block getGroups] {
  set region [$group getRegion]
  if {$region eq "NULL" || [$region getRegionType] eq "EXCLUSIVE"} {
    continue
  }
  foreach inst [$group getInsts] {
    $group removeInst $inst
    incr released
  }
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}
utl::info FLW 952 "cts_prepare.tcl: $released cells released from their regions"

# Test clock muxes beside their domains
# Placement leaves each test clock mux where tck, test_mode and its clock port pull it, which put
# the core's up to 800 um west of the glitch-free mux it feeds. Each mux is moved to the centre of
# the pins its output drives, so that every tree starts inside its own domain.
set muxes [dict create]
set outputs [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^u_clocks[./](u_tmux_[a-z]+)[./]u_nand_(clk|tck|out)$} [plain_name $inst] -> mux stage]} {
    dict lappend muxes $mux $inst
    if {$stage eq "out"} {
      dict set outputs $mux $inst
    }
  }
}

set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
dict for {mux cells} $muxes {
  set net [[[dict get $outputs $mux] findITerm Y] getNet]
  set x 0.0
  set y 0.0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr loads
    }
  }
  if {$loads == 0} {
    utl::error FLW 950 "cts_prepare.tcl: $mux drives nothing"
  }
  set x [expr {$x / $loads}]
  set y [expr {$y / $loads}]

  # The two core test muxes go beside the glitch-free mux instead. At the centre of their loads,
  # which include the mux's enable flops, one stood 300 um from the NAND it feeds, and the long
  # wire from its nand2_2 gave clk_core_rng 66 ps of duty-cycle error.
  if {$mux in {u_tmux_rng u_tmux_dat}} {
    set box [[$block findInst u_clocks.u_core_mux.u_nand_out] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  }
  utl::info FLW 951 [format "cts_prepare.tcl: %s moved to (%.1f, %.1f) um, the centre of %d loads" \
    $mux [ord::dbu_to_microns [expr {round($x)}]] [ord::dbu_to_microns [expr {round($y)}]] $loads]
  set step [ord::microns_to_dbu $row_height]
  foreach cell $cells {
    $cell setLocation [expr {round($x)}] [expr {round($y)}]
    $cell setPlacementStatus PLACED
    set y [expr {$y + $step}]
  }
}

source [file join [file dirname [info script]] region_members.tcl]
detailed_placement

# SRAMs ahead of their flops
# The read path from an SRAM into its capture flop has only 0.14 to 0.17 ns to spare at the slow
# corner, while its address and data inputs have ns. The SRAM clock pins get a latency of
# -0.2 ns, which the tree builds as skew (-latency_as_skew) and then removes. With -0.3 ns, as in
# releases 1.2 and 1.3, the tree of release 1.4's netlist came out 3.15 to 3.3 ns deep after
# routing, over the 3.0 ns limit, and -0.25 ns left 0.76 ns of skew.
set sram_clocks [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] \
  -filter "name =~ ?_CLK"]
set_clock_latency -0.2 $sram_clocks
utl::info FLW 953 "cts_prepare.tcl: [llength $sram_clocks] SRAM clock pins 0.2 ns ahead"
