# Placement picture of cssrx, drawn from the DEF of a stage

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_1P_256x48_c2_bm_bist} {
  read_lef $sram/$macro.lef
}
read_def $::env(DEF_FILE)

# Cells, SRAMs and blockages only
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Regions" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# Units in colour
# Cells of the fences and regions by their group: lanes west and east of the corridor, the
# clk_tx flops and the symbol strip. Then by hierarchical name the front end, the fabric side
# and the feeds to the lanes.
set block [ord::get_db_block]
set lane_groups [lsort -dictionary [lmap group [$block getGroups] {
  expr {[string match lane_group_* [$group getName]] ? [$group getName] : [continue]}
}]]
set half [expr {[llength $lane_groups] / 2}]
set coloured [dict create]
foreach group [$block getGroups] {
  set name [$group getName]
  if {[string match lane_group_* $name]} {
    set colour [expr {[lsearch $lane_groups $name] < $half ? 0 : 1}]
  } elseif {$name eq "tx_corridor"} {
    set colour 2
  } elseif {$name eq "symbol_strip"} {
    set colour 3
  } else {
    continue
  }
  foreach inst [$group getInsts] {
    gui::highlight_inst [$inst getName] $colour
    dict set coloured [$inst getId] 1
  }
}
set units {
  {^u_(adc_fifo|derotator|capture)[./]} 4
  {^u_hclk_side[./]} 5
  {^u_(window_feed|coef_feed)[./]} 6
}
foreach inst [$block getInsts] {
  if {[dict exists $coloured [$inst getId]]} {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  foreach {pattern colour} $units {
    if {[regexp $pattern $name]} {
      gui::highlight_inst [$inst getName] $colour
      break
    }
  }
}

# The viewer has no window here, so each picture is given its area, the whole die. The width
# keeps the file small enough to commit.
set die [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
  ord::dbu_to_microns $value
}]
save_image -area $area -width 480 $::env(IMAGE_FILE)

# Placement density in 40 um bins, beside the picture
set map_dir [file dirname $::env(IMAGE_FILE)]
gui::clear_highlights -1
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Heat Maps/Placement Density" visible true
gui::set_heatmap Placement GridX 40
gui::set_heatmap Placement GridY 40
gui::set_heatmap Placement ShowLegend 1
save_image -area $area -width 720 [file rootname $::env(IMAGE_FILE)]_density.png
gui::dump_heatmap Placement $map_dir/placement_density.csv

# Routing demand by the wires' bounding boxes, for a first look at congestion
gui::set_heatmap RUDY GridX 40
gui::set_heatmap RUDY GridY 40
gui::dump_heatmap RUDY $map_dir/routing_demand.csv
