# Parasitics of the routed block at the three RC corners of sign-off

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
set out $::env(HANDOFF_DIR)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $::env(SRAM_MACROS) {
  read_lef $sram_lef/$macro.lef
}
read_def $::env(DEF_FILE)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/cssrx_typ.spef

# Corner files, scaled from the nominal one as the sign-off does (flow/spef_corners.tcl)
source [file join [file dirname [file dirname [info script]]] spef_corners.tcl]
if {![spef_corners $out/cssrx_typ.spef $out cssrx_]} {
  puts "ERROR: no *C_UNIT 1 PF line in the header of $out/cssrx_typ.spef"
  exit 1
}
