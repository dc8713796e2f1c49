# Port buffers
# Every switching port must meet a buffer before any logic. The chain ends are stitched onto
# flops that also drive logic, and placement repair takes port buffers out again, which left
# mode_data and two scan outputs bare. A port on more than one pin, or on one that is not a
# buffer's, gets its own buffer here, and every port buffer is kept with dont_touch.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]

# Clock ports keep the tree that was built from them.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set added 0
set kept 0

foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || [$net isSpecial] \
      || [$bterm getName] in $clock_ports} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 1} {
    set inst [[lindex $iterms 0] getInst]
    if {[regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
      set_dont_touch [$inst getName]
      incr kept
      continue
    }
  }
  if {[llength $iterms] == 0} {
    continue
  }

  set buffer [odb::dbInst_create $block $buffer_master "port_buffer_$added"]
  set inner [odb::dbNet_create $block "port_net_$added"]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner
  } else {
    $bterm connect $inner
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner
  }
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 5000)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 5000)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set_dont_touch [$buffer getName]
  utl::info FLW 960 "port_buffers.tcl: [$bterm getName] buffered by [$buffer getName]"
  incr added
}
utl::info FLW 961 "port_buffers.tcl: $added ports buffered, $kept port buffers kept"
