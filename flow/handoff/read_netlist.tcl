# Read-back of the netlist with its SPEF at each corner, under one mode's constraints

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set views $::env(HANDOFF_DIR)
set corners $::env(CORNERS)
set failures {}

# The SRAM's fast corner is characterized at -55 C, the cells' at -40 C.
set cell_views {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set sram_views {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}

define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $platform/lib/sg13g2_stdcell_[dict get $cell_views $corner].lib
  foreach macro $::env(SRAM_MACROS) {
    read_liberty -corner $corner $sram/${macro}_[dict get $sram_views $corner].lib
  }
}
read_verilog $views/cssrx.v
link_design cssrx

# Parasitics
foreach corner $corners {
  read_spef -corner $corner $views/cssrx_$corner.spef
}
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
puts $annotation

# A driver without parasitics passes only if nothing loads its net, such as an SRAM output
# that the logic leaves unread, or if it has no net at all, as the outputs of the spare cells.
# The timer gives an open pin's net as NULL, which is taken for what it is, not looked up.
set unannotated 0
set loaded 0
set open 0
foreach line [split $annotation "\n"] {
  if {![regexp {^ (\S+)$} $line match name]} {
    continue
  }
  incr unannotated
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || $net eq "NULL"} {
      incr open
      continue
    }
  } else {
    set net [get_nets -quiet $name]
  }
  set loads [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] + \
    [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
  if {$net eq "" || $loads > 0} {
    incr loaded
    lappend failures "no parasitics for $name, whose net has a load"
  }
}
puts "parasitics: $unannotated unannotated drivers, $open of them open, $loaded with a load"

# Constraints of the mode, with the tree built
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
if {[info exists ::env(EXTRA_SDC)] && $::env(EXTRA_SDC) ne ""} {
  read_sdc $::env(EXTRA_SDC)
}
set_propagated_clock [all_clocks]

puts [format "%-8s %10s %10s %10s %10s" corner "setup ns" "tns ns" "hold ns" "tns ns"]
foreach corner $corners {
  puts [format "%-8s %10.3f %10.3f %10.3f %10.3f" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
report_checks -path_delay max -corner [lindex $corners 0] -digits 3
report_checks -path_delay min -corner [lindex $corners end] -digits 3

foreach failure [lrange $failures 0 19] {
  puts "ERROR: $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "script checks passed"
