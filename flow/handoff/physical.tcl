# LEF abstract and netlists of the routed block

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
set out $::env(HANDOFF_DIR)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $::env(SRAM_MACROS) {
  read_lef $sram_lef/$macro.lef
}
read_def $::env(DEF_FILE)

# Abstract
# Every layer that the block uses is blocked over the whole die, so the top crosses it on
# TopMetal2 only and lands its supply on the TopMetal1 pins.
write_abstract_lef -bloat_occupied_layers $out/cssrx.lef

# Netlists
# The netlist for timing and simulation leaves out the filler cells. The one with supply pins
# keeps every cell, as layout versus schematic needs them.
set fillers {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] eq "CORE_SPACER"} {
      lappend fillers [$master getName]
    }
  }
}
puts "left out of $out/cssrx.v: $fillers"
write_verilog -remove_cells $fillers $out/cssrx.v
write_verilog -include_pwr_gnd $out/cssrx_pg.v
