# Hold cells of the layout by the endpoints they delay
# The flow's hold repair names its cells hold*. Each is followed forward through buffers and
# other hold cells to the register or SRAM pins it reaches, and counted by the unit of those
# pins and by pin kind: a scan input (SCD) is timed in shift mode alone, since the functional
# clocks are cut there, and any other pin in the functional modes and shift mode alike.
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
  read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$macro.lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]

proc endpoints {inst depth} {
  set found {}
  foreach term [$inst getITerms] {
    if {![$term isOutputSignal] || [$term getNet] eq "NULL"} {
      continue
    }
    foreach load [[$term getNet] getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set next [$load getInst]
      if {$depth < 8 && [regexp {^sg13g2_(buf|dlygate)} [[$next getMaster] getName]]} {
        lappend found {*}[endpoints $next [expr {$depth + 1}]]
      } else {
        lappend found [list $next [[$load getMTerm] getName]]
      }
    }
  }
  return $found
}

set groups [dict create]
set cells 0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  incr cells
  set ends [endpoints $inst 0]
  if {![llength $ends]} {
    dict incr groups "(not traced to a pin)|-"
    continue
  }
  lassign [lindex $ends 0] end pin
  set name [string map {\\ ""} [$end getName]]
  set master [[$end getMaster] getName]
  if {![regexp {^sg13g2_(s?dfr|dll|dlh|sdf)|^RM_IHPSG13} $master]} {
    dict incr groups "(logic ahead of a register)|data pin, all modes"
    continue
  }
  set unit [lindex [split $name .] 0]
  if {$unit in {u_bank u_hclk_side} && [llength [split $name .]] > 2} {
    set unit [join [lrange [split $name .] 0 1] .]
    regsub {\[[0-9]+\]} $unit {[*]} unit
  }
  set kind [expr {$pin eq "SCD" ? "scan input, shift" : "data pin, all modes"}]
  dict incr groups "$unit|$kind"
}
set report [open $::env(REPORT_FILE) w]
puts $report "hold cells of $::env(DEF_FILE): $cells"
puts $report [format "%-40s %-22s %6s" unit "endpoint pin" cells]
foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $groups] {
  lassign [split $key |] unit kind
  puts $report [format "%-40s %-22s %6d" $unit $kind $count]
}
close $report
