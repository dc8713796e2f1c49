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
# and the feeds to the lanes. The regions are removed before the clock tree, so for a later
# stage the groups are read from the placed DEF in GROUP_DEF.
set block [ord::get_db_block]
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]

proc groups_of_def {path} {
  set groups [dict create]
  set file [open $path]
  set inside 0
  set text ""
  while {[gets $file line] >= 0} {
    if {[regexp {^GROUPS } $line]} {
      set inside 1
    } elseif {[regexp {^END GROUPS} $line]} {
      break
    } elseif {$inside} {
      append text " $line"
    }
  }
  close $file
  foreach entry [split $text ";"] {
    set words [regexp -all -inline {\S+} $entry]
    if {[lindex $words 0] ne "-"} {
      continue
    }
    set plus [lsearch -exact $words +]
    set members [lrange $words 2 [expr {$plus < 0 ? "end" : $plus - 1}]]
    dict set groups [lindex $words 1] $members
  }
  return $groups
}

set groups [dict create]
if {[info exists ::env(GROUP_DEF)] && $::env(GROUP_DEF) ne ""} {
  set groups [groups_of_def $::env(GROUP_DEF)]
} else {
  foreach group [$block getGroups] {
    dict set groups [$group getName] [lmap inst [$group getInsts] {$inst getName}]
  }
}

# Spare cells
# They come first and keep a colour of their own, also where they joined a lane group.
set coloured [dict create]
set spares {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    gui::highlight_inst [$inst getName] 7
    dict set coloured [$inst getId] 1
    lappend spares [$inst getName]
  }
}

# A lane group is west or east of the corridor by the mean x of its cells.
dict for {name members} $groups {
  set insts [lmap member $members {
    set inst [$block findInst $member]
    expr {$inst eq "NULL" ? [continue] : $inst}
  }]
  if {[string match lane_group_* $name]} {
    set sum 0.0
    foreach inst $insts {
      set sum [expr {$sum + [lindex [$inst getLocation] 0]}]
    }
    set colour [expr {[llength $insts] > 0 && $sum / [llength $insts] < $centre_x ? 0 : 1}]
  } elseif {$name eq "tx_corridor"} {
    set colour 2
  } elseif {$name eq "symbol_strip"} {
    set colour 3
  } else {
    continue
  }
  foreach inst $insts {
    if {![dict exists $coloured [$inst getId]]} {
      gui::highlight_inst [$inst getName] $colour
      dict set coloured [$inst getId] 1
    }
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
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
  ord::dbu_to_microns $value
}]
save_image -area $area -width 480 $::env(IMAGE_FILE)

# Spare cells
# Blue is hard to see among the units at this width, so a second picture shows the spares
# alone, in red.
if {[llength $spares] > 0} {
  gui::clear_highlights -1
  foreach name $spares {
    gui::highlight_inst $name 4
  }
  save_image -area $area -width 480 [file rootname $::env(IMAGE_FILE)]_spares.png
  gui::clear_highlights -1
}

# ECO cells
# With ECO_CHANGES naming the change list of an ECO stage, its added and resized cells are marked
# alone, once on the whole die and once in the box around them.
if {[info exists ::env(ECO_CHANGES)] && $::env(ECO_CHANGES) ne ""} {
  gui::clear_highlights -1
  set file [open $::env(ECO_CHANGES)]
  set marked {}
  while {[gets $file line] >= 0} {
    if {[regexp {^(added|resized)\s+([^\s,]+)\s+\S} $line -> kind name]} {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
      }
      if {$inst eq "NULL"} {
        error "picture.tcl: ECO cell $name is not in $::env(DEF_FILE)"
      }
      gui::highlight_inst [$inst getName] 0
      lappend marked $inst
    }
  }
  close $file
  if {![llength $marked]} {
    error "picture.tcl: no added or resized cell in $::env(ECO_CHANGES)"
  }
  save_image -area $area -width 480 [file rootname $::env(IMAGE_FILE)]_eco.png
  set xs {}
  set ys {}
  foreach inst $marked {
    lappend xs [ord::dbu_to_microns [lindex [$inst getLocation] 0]]
    lappend ys [ord::dbu_to_microns [lindex [$inst getLocation] 1]]
  }
  set box [list [expr {[tcl::mathfunc::min {*}$xs] - 40}] [expr {[tcl::mathfunc::min {*}$ys] - 40}] \
    [expr {[tcl::mathfunc::max {*}$xs] + 40}] [expr {[tcl::mathfunc::max {*}$ys] + 40}]]
  save_image -area $box -width 720 [file rootname $::env(IMAGE_FILE)]_eco_box.png
  gui::clear_highlights -1
}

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
