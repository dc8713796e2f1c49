# Liberty model of the routed block for one mode and one corner
# Each corner gets a session of its own, because with two corners loaded the model writer can
# give the fast model the slow corner's clock-to-output delays.

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set corner $::env(CORNER)

# The SRAM's fast corner is characterized at -55 C, the cells' at -40 C.
set cell_views {slow slow_1p08V_125C fast fast_1p32V_m40C}
set sram_views {slow slow_1p08V_125C fast fast_1p32V_m55C}

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty $platform/lib/sg13g2_stdcell_[dict get $cell_views $corner].lib
foreach macro $::env(SRAM_MACROS) {
  read_lef $sram/lef/$macro.lef
  read_liberty $sram/lib/${macro}_[dict get $sram_views $corner].lib
}
read_def $::env(DEF_FILE)
read_spef $::env(SPEF_FILE)

set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_timing_model -library_name $::env(MODEL_NAME) -cell_name cssrx $::env(MODEL_FILE)
