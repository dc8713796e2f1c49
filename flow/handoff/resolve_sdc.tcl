# Hand-off copy of one mode's SDC with the mean clock arrival written out
# The mode files take the fabric and shift budgets from the register clock pin nearest the mean
# arrival, which the sign-off's sdc.tcl finds on the routed block. The integrator gets that pin
# by name instead, so the copy reads without sdc.tcl.

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set views $::env(HANDOFF_DIR)

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $::env(SRAM_MACROS) {
  read_liberty $sram/${macro}_slow_1p08V_125C.lib
}
read_verilog $views/cssrx.v
link_design cssrx
read_spef $views/cssrx_slow.spef

set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)

# Each at_mean_arrival call of the file, with the pin it chose
set source [open $::env(MODE_SDC)]
set text [read $source]
close $source
set lines {}
set resolved 0
foreach line [split $text "\n"] {
  if {[regexp {^source .*sdc\.tcl$} $line]} {
    continue
  }
  if {[regexp {^set (\S+) \[at_mean_arrival (\S+)\]$} $line -> name clock]} {
    set chosen [array names ::clock_arrival::chosen "$clock,*"]
    if {[llength $chosen] != 1} {
      puts "ERROR: [llength $chosen] reference pins for $clock"
      exit 1
    }
    set pin [get_full_name $::clock_arrival::chosen([lindex $chosen 0])]
    lappend lines "# The register clock pin nearest the mean $clock arrival of the routed block"
    lappend lines "set $name \[list -clock $clock -reference_pin \[get_pins \{$pin\}\]\]"
    incr resolved
    continue
  }
  if {[string match "*at_mean_arrival*" $line] || [string match "*sdc.tcl*" $line]} {
    puts "ERROR: unresolved line: $line"
    exit 1
  }
  lappend lines $line
}

set out [open $::env(RESOLVED_SDC) w]
puts -nonewline $out [join $lines "\n"]
close $out
puts "resolved $resolved reference pins into $::env(RESOLVED_SDC)"
