# Split clock leaves
# The tree builder drives the lane clock gates from buf_16 leaves with four to seven gates spread
# over a lane band. Those nets reach 100 to 130 ps of slew at the slow corner in the estimate and
# 135 ps with the sign-off's extraction, and they are the latest branches of clk_core, since a
# gate and its own tree follow them. A tree buffer whose output slew is over the limit here gets
# a twin of the same size on the same input, and the twin takes the loads on one side of the
# median along the longer extent of the loads. Both then sit at the centre of their own loads.
# Buffers of the upper levels and the flop clusters stay as built, since a twin there loads the
# level above and delays every branch below it.
set leaves_block [ord::get_db_block]
set leaves_max_slew 0.085
set leaves_split {}

proc leaves_output {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return NULL
}

proc leaves_input {inst} {
  foreach term [$inst getITerms] {
    if {[$term isInputSignal]} {
      return $term
    }
  }
  return NULL
}

proc leaves_centre {terms} {
  set x 0.0
  set y 0.0
  foreach term $terms {
    set box [[$term getInst] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  return [list [expr {round($x / [llength $terms])}] [expr {round($y / [llength $terms])}]]
}

proc leaves_place {inst terms} {
  lassign [leaves_centre $terms] x y
  set box [$inst getBBox]
  $inst setLocation [expr {$x - ([$box xMax] - [$box xMin]) / 2}] [expr {$y - ([$box yMax] - [$box yMin]) / 2}]
  $inst setPlacementStatus PLACED
}

set candidates {}
foreach inst [$leaves_block getInsts] {
  if {![string match clkbuf_* [$inst getName]] || ![regexp {^sg13g2_buf_[0-9]+$} [[$inst getMaster] getName]]} {
    continue
  }
  set output [leaves_output $inst]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
  set clocks [lmap clock [get_property $pin clocks] {get_property $clock name}]
  if {"clk_core" ni $clocks && "clk_core_rng" ni $clocks} {
    continue
  }
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  set gates 0
  foreach term [[$output getNet] getITerms] {
    if {[$term isInputSignal] && [regexp {^sg13g2_s?lgcp_} [[[$term getInst] getMaster] getName]]} {
      incr gates
    }
  }
  if {$gates > 0 && $slew > $leaves_max_slew} {
    lappend candidates [list $inst $slew]
  }
}

foreach candidate $candidates {
  lassign $candidate inst slew
  set net [[leaves_output $inst] getNet]
  set loads {}
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      lappend loads $term
    }
  }
  if {[llength $loads] < 2} {
    continue
  }

  # Loads ordered along the longer extent of their box
  set xs {}
  set ys {}
  foreach term $loads {
    set box [[$term getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >=
    ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
  set ordered {}
  foreach term $loads x $xs y $ys {
    lappend ordered [list [expr {$axis == 0 ? $x : $y}] $term]
  }
  set ordered [lsort -integer -index 0 $ordered]
  set half [expr {[llength $ordered] / 2}]
  set kept [lmap item [lrange $ordered 0 [expr {$half - 1}]] {lindex $item 1}]
  set moved [lmap item [lrange $ordered $half end] {lindex $item 1}]

  set name [$inst getName]
  set twin [odb::dbInst_create $leaves_block [$inst getMaster] ${name}_twin]
  set twin_net [odb::dbNet_create $leaves_block [$net getName]_twin]
  $twin_net setSigType CLOCK
  [leaves_input $twin] connect [[leaves_input $inst] getNet]
  [leaves_output $twin] connect $twin_net
  foreach term $moved {
    $term disconnect
    $term connect $twin_net
  }
  leaves_place $inst $kept
  leaves_place $twin $moved
  lappend leaves_split $inst $twin
  utl::info FLW 982 [format "clock_leaves.tcl: %s (%s, %.0f ps) split %d + %d loads" $name \
    [[$inst getMaster] getName] [expr {$slew * 1000}] [llength $kept] [llength $moved]]
}
global_connect
utl::info FLW 983 "clock_leaves.tcl: [expr {[llength $leaves_split] / 2}] clk_core leaves of clock gates split"
