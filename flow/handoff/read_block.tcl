# Read-back of the LEF abstract and one Liberty model, with the block placed in a small top

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set views $::env(HANDOFF_DIR)
set work $::env(WORK_DIR)
set failures {}

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $views/cssrx.lef
read_liberty $::env(MODEL_FILE)

# Abstract
set master [[ord::get_db] findMaster cssrx]
if {$master eq "NULL"} {
  puts "ERROR: the abstract defines no macro cssrx"
  exit 1
}
set lef_pins {}
set supply_pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supply_pins [$mterm getName]
  } else {
    lappend lef_pins [$mterm getName]
  }
}
set obstructed {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  if {$layer ni $obstructed} {
    lappend obstructed $layer
  }
}
puts [format "abstract: %s, %.2f x %.2f um, %d signal pins, supply pins %s, obstructions on %s" \
  [$master getType] [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}] \
  [llength $lef_pins] [lsort $supply_pins] [lsort $obstructed]]

# Top netlist from the ports of the hand-off netlist
set netlist [open $views/cssrx.v]
set header ""
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*(wire|sg13g2_|RM_IHPSG13_)} $line]} {
    break
  }
  append header $line "\n"
}
close $netlist
set declarations [regexp -all -inline {(input|output|inout)\s*(\[\d+:\d+\])?\s*([A-Za-z_][A-Za-z0-9_]*)\s*;} $header]
if {![llength $declarations]} {
  puts "ERROR: no port declarations found in $views/cssrx.v"
  exit 1
}
set top [open $work/top.v w]
set names {}
set connections {}
foreach {match direction range name} $declarations {
  lappend names $name
  lappend connections ".$name\($name\)"
}
puts $top "module cssrx_top ([join $names {, }]);"
foreach {match direction range name} $declarations {
  puts $top "  $direction $range $name;"
}
puts $top "  cssrx u_block ([join $connections {, }]);"
puts $top "endmodule"
close $top

read_verilog $work/top.v
link_design cssrx_top

# Pins of the three views
set model_names [lmap pin [get_lib_pins */cssrx/*] {get_name $pin}]
set model_pins {}
foreach name $model_names {
  if {$name ni $supply_pins && [lsearch -glob $model_names "$name\\\[*"] < 0} {
    lappend model_pins $name
  }
}
set model_pins [lsort $model_pins]
set netlist_pins [lsort [lmap port [get_ports *] {get_full_name $port}]]
foreach {label pins} [list abstract [lsort $lef_pins] model $model_pins] {
  if {$pins ne $netlist_pins} {
    lappend failures "the $label's pins differ from the netlist's ports"
  }
}

# Clocks of the mode on the top's clock ports, asynchronous to each other, and every other port
# timed against each of them, so that only the model's own arcs make paths.
set clock_ports {}
set sdc [open $::env(MODE_SDC)]
foreach line [split [read $sdc] "\n"] {
  if {[regexp {^\s*create_clock\s+-name\s+(\S+)\s+-period\s+(\S+)\s+\[get_ports\s+(\S+)\]} $line \
      match name period port]} {
    create_clock -name $name -period $period [get_ports $port]
    lappend clock_ports $port
  }
}
close $sdc
if {![llength $clock_ports]} {
  puts "ERROR: no clock on a port in $::env(MODE_SDC)"
  exit 1
}
set groups {}
foreach clock [all_clocks] {
  lappend groups -group [get_name $clock]
}
if {[llength $groups] > 2} {
  set_clock_groups -asynchronous {*}$groups
}
set_propagated_clock [all_clocks]

set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend data_inputs $port
  }
}
foreach clock [all_clocks] {
  set_input_delay 0.0 -clock $clock -add_delay $data_inputs
  set_output_delay 0.0 -clock $clock -add_delay [all_outputs]
}

# Ports with a path through the model
# Slack here counts from zero port delays, so it is reported and not judged.
set checked 0
foreach port $data_inputs {
  set slack [get_property [get_pins u_block/[get_full_name $port]] slack_max]
  if {[string is double -strict $slack] && abs($slack) < 1e6} {
    incr checked
  }
}
set driven 0
foreach port [all_outputs] {
  set slack [get_property $port slack_max]
  if {[string is double -strict $slack] && abs($slack) < 1e6} {
    incr driven
  }
}
puts "model: $checked of [llength $data_inputs] data inputs checked against a clock,\
  $driven of [llength [all_outputs]] outputs timed from one"
if {$checked == 0 || $driven == 0} {
  lappend failures "the model has no path from a data input or to an output"
}

report_checks -path_delay max -group_path_count 3 -format end -digits 3
report_checks -path_delay min -group_path_count 3 -format end -digits 3
report_checks -path_delay max -through [get_pins u_block/*] -digits 3

foreach failure $failures {
  puts "ERROR: $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "script checks passed"
