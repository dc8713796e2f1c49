# Scan flop swap
# Every flop that may be scanned takes its kit twin with a scan mux (sg13g2_dfrbpq_1 becomes
# sg13g2_sdfrbpq_1, and so on). SCE goes to scan_en, and SCD loops back to the flop's own Q
# until the chains are stitched after global placement. It runs at the floorplan, ahead of the
# power grid and placement.

set block [ord::get_db_block]
set db [ord::get_db]

source [file join [file dirname [info script]] scan_rules.tcl]

proc has_pin {master name} {
  return [expr {[$master findMTerm $name] ne "NULL"}]
}

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  set scan_port [$block findBTerm scan_en]
  if {$scan_port eq "NULL"} {
    utl::error FLW 920 "scan_swap.tcl: the design has no scan_en port"
  }
  set scan_enable [$scan_port getNet]
}

set swapped 0
set kept 0
set loop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![has_pin $master CLK] || ![has_pin $master D] || [has_pin $master SCE]} {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  if {[is_scan_excluded $name $scan_excluded]} {
    incr kept
    continue
  }
  set twin_name [regsub {^sg13g2_} [$master getName] sg13g2_s]
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    utl::error FLW 921 "scan_swap.tcl: [$master getName] of $name has no scan twin"
  }

  # Rebuild the instance under its own name with the twin master
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set inst_name [$inst getName]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $inst_name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable

  set q_net [[$scan_flop findITerm Q] getNet]
  if {$q_net eq "NULL"} {
    set q_net [odb::dbNet_create $block "scan_loop_[incr loop_count]"]
    [$scan_flop findITerm Q] connect $q_net
  }
  [$scan_flop findITerm SCD] connect $q_net
  incr swapped
}

utl::info FLW 922 "scan_swap.tcl: $swapped flops swapped to scan flops, $kept kept out of the chains"
