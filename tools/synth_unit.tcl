# Synthesis of one module of cssrx for an equivalence proof, with the settings in the environment
# It keeps the register and cell policy of synth.tcl and has no timing constraints.

set top $::env(UNIT_TOP)
set out [file normalize $::env(SYNTH_DIR)]
file mkdir $out
set_thread_count $::env(SYNTH_THREADS)

# Libraries
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
    read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef

# Cell and register policy of the block
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdf*}
set_dont_use -quiet {sg13g2_IOPad*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Sources
set parameters {}
foreach setting $::env(UNIT_PARAMETERS) {
    lappend parameters -parameter $setting
}
read_rtl -top $top {*}$parameters {*}$::env(RTL_FILES)
link_design $top
set placed [get_cells -hierarchical * -filter {ref_name =~ sg13g2_*}]
if {[llength $placed] > 0} {
    set_dont_touch $placed
}

synthesize -stages $out/stages
write_netlist $out/$top.v
report_results > $out/results.txt
