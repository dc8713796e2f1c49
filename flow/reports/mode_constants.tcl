# Constants that the mode constraints rely on, read from the layout with one mode SDC loaded.
# Functional modes: every scan flop has SCE at 0, so its SCD is never sampled. Shift mode: every
# SCE is at 1, and the core clock select is held on the ranging input, so a toggling mode_data
# can't stop clk_core.

set here [file dirname [info script]]
set ::env(NO_PARASITICS) 1
source $here/load.tcl

set mode $::env(MODE)
set lines [list "cssrx mode constants, $mode mode" "database $def_file, constraints $::env(MODE_SDC)" ""]
set failed 0

proc logic_value {pin} {
  return [sta::pin_sim_logic_value $pin]
}

proc expect_pins {label pins value} {
  upvar lines lines failed failed
  set count [llength $pins]
  set wrong {}
  foreach pin $pins {
    if {[logic_value $pin] ne $value} {
      lappend wrong "[get_full_name $pin]=[logic_value $pin]"
    }
  }
  if {$count == 0} {
    lappend lines "FAIL $label: no such pin in the database"
    set failed 1
  } elseif {[llength $wrong]} {
    lappend lines "FAIL $label: [llength $wrong] of $count pins not at $value, first [lrange $wrong 0 4]"
    set failed 1
  } else {
    lappend lines "ok   $label: $count pins at $value"
  }
}

# Scan enables
set scan_flops [get_cells -quiet -filter "ref_name =~ sg13g2_sdf*" *]
set scan_enable [expr {$mode eq "shift" ? 1 : 0}]
expect_pins "SCE of every scan flop" [get_pins -quiet -of_objects $scan_flops -filter "name == SCE"] \
  $scan_enable

# Core clock select in shift mode
# The data side's first enable flop takes sel & ~rng_en_q, so its D pin shows the select.
if {$mode eq "shift"} {
  set dat_sync [get_pins -quiet -of_objects [get_cells -quiet *u_core_mux.dat_sync_q*] -filter "name == D"]
  expect_pins "core clock select into the data-side enable chain" $dat_sync 0
}

lappend lines "" [expr {$failed ? "mode constants FAILED" : "mode constants passed"}]
set report [open $::env(REPORT_FILE) w]
puts $report [join $lines "\n"]
close $report
exit $failed
