# Spare cells of the layout in DEF_FILE, by group, into REPORT_FILE

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
set def_file $::env(DEF_FILE)
if {![file exists $def_file]} {
  puts "ERROR: no database $def_file"
  exit 1
}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_1P_256x48_c2_bm_bist} {
  read_lef $sram_dir/$macro.lef
}
read_def $def_file
set block [ord::get_db_block]

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

# Spares by group
# A spare is named spare_<group>_<kind>_<n>. One whose output drives a load has been taken by
# an ECO and counts as used. An input left open is a fault, like an unplaced spare.
set groups [dict create]
set kinds [dict create]
set faults {}
set used 0
set total_area 0.0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^spare_(\d+)_([a-z0-9]+)_\d+$} $name -> group kind]} {
    continue
  }
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  set total_area [expr {$total_area + $area}]
  dict lappend groups $group $inst
  dict set kinds $kind [$master getName]
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    lappend faults "$name is unplaced"
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net eq "NULL"} {
      lappend faults "$name/[[$iterm getMTerm] getName] is open"
    } elseif {[$iterm isOutputSignal] && ![string match tie* $kind] && $net ne "NULL" &&
              [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr used
    }
  }
}

# Table
set lines [list "cssrx spare cells in $def_file" ""]
lappend lines [format "%-10s %9s %9s  %-14s %5s %8s  %s" group "x um" "y um" region cells "area um2" kinds]
set kind_counts [dict create]
foreach group [lsort [dict keys $groups]] {
  set insts [dict get $groups $group]
  set xs {}
  set ys {}
  set area 0.0
  set counts [dict create]
  set regions {}
  foreach inst $insts {
    set box [$inst getBBox]
    lappend xs [microns [$box xMin]] [microns [$box xMax]]
    lappend ys [microns [$box yMin]] [microns [$box yMax]]
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    regexp {^spare_\d+_([a-z0-9]+)_\d+$} [$inst getName] -> kind
    dict incr counts $kind
    dict incr kind_counts $kind
    set region_group [$inst getGroup]
    if {$region_group ne "NULL" && [$region_group getRegion] ne "NULL"} {
      lappend regions [[$region_group getRegion] getName]
    }
  }
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
  set regions [lsort -unique $regions]
  set region [expr {[llength $regions] == 0 ? "-" : [join $regions ,]}]
  set kind_text [join [lmap {kind count} $counts {list $kind $count}] ", "]
  lappend lines [format "spare_%-4s %9.2f %9.2f  %-14s %5d %8.1f  %s" $group $x $y $region [llength $insts] \
    $area $kind_text]
}

set cell_count [::tcl::mathop::+ 0 {*}[dict values $kind_counts]]
lappend lines "" [format "total: %d groups, %d cells, %.1f um2, %d used by an ECO" [dict size $groups] \
  $cell_count $total_area $used]
dict for {kind count} $kind_counts {
  lappend lines [format "  %-6s %5d  %s" $kind $count [dict get $kinds $kind]]
}

# Verdict
if {$cell_count == 0} {
  lappend faults "no spare cell found"
}
foreach fault [lrange $faults 0 9] {
  lappend lines "FAIL $fault"
}
if {[llength $faults] > 10} {
  lappend lines "FAIL [expr {[llength $faults] - 10}] more faults"
}
lappend lines [expr {[llength $faults] == 0 ? "spare cells passed" : "spare cells failed: [llength $faults] faults"}]
set report [open $::env(REPORT_FILE) w]
puts $report [join $lines \n]
close $report
exit [expr {[llength $faults] == 0 ? 0 : 1}]
