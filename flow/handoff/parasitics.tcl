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

# Corner files
# The rules hold one nominal model, and sign-off takes its slow and fast corners as the nominal
# extraction with every capacitance 12% higher or lower, resistance unchanged. The corner files
# carry that scale in their C_UNIT line, which every SPEF reader applies to each value.
foreach {corner scale} {slow 1.12 fast 0.88} {
  set nominal [open $out/cssrx_typ.spef]
  set scaled [open $out/cssrx_$corner.spef w]
  set found 0
  while {!$found && [gets $nominal line] >= 0} {
    if {[regexp {^\*C_UNIT\s+1\s+PF\s*$} $line]} {
      set line "*C_UNIT $scale PF"
      set found 1
    }
    puts $scaled $line
  }
  if {!$found} {
    puts "ERROR: no *C_UNIT 1 PF line in the header of $out/cssrx_typ.spef"
    exit 1
  }
  fcopy $nominal $scaled
  close $nominal
  close $scaled
}
