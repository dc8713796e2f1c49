# Verilog netlist of a layout database, without fill, decap, tap and antenna cells

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set def_file $::env(DEF_FILE)
if {![file exists $def_file]} {
  puts "ERROR: no database $def_file"
  exit 1
}

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_1P_256x48_c2_bm_bist} {
  read_lef $sram_dir/lef/$macro.lef
}
read_def $def_file

# Physical-only masters, by their LEF class
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP}} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(NETLIST_FILE)
puts "wrote $::env(NETLIST_FILE) from $def_file, without [llength $physical] physical-only masters"
