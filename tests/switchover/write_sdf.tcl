# SDF of a routed cssrx netlist at one corner, from its extracted parasitics

set corner $::env(CORNER)
set cell_views {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set sram_views {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
if {![dict exists $cell_views $corner]} {
  puts "ERROR: no corner $corner, only [dict keys $cell_views]"
  exit 1
}
foreach name {NETLIST_FILE SPEF_FILE} {
  if {![file exists $::env($name)]} {
    puts "ERROR: no file $::env($name) for $name"
    exit 1
  }
}

# Liberty
# The SRAM's fast corner is characterized at -55 C, the cells' at -40 C.
set cell_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $cell_dir/sg13g2_stdcell_[dict get $cell_views $corner].lib
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_1P_256x48_c2_bm_bist} {
  read_liberty $sram_dir/${macro}_[dict get $sram_views $corner].lib
}

# Netlist and wires
read_verilog $::env(NETLIST_FILE)
link_design cssrx
read_spef $::env(SPEF_FILE)
report_parasitic_annotation

# Every clock input gets the slew of a port buffer, as in the duty-cycle report
set clock_ports [get_ports {clk_core_rng clk_core_dat clk_adc hclk clk_tx tck}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $clock_ports

write_sdf -digits 4 -no_timestamp $::env(SDF_FILE)
puts "wrote $::env(SDF_FILE) at corner $corner"
