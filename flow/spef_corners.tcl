# Sign-off corner files of a nominal SPEF
# The extraction rules hold one nominal model, and the sign-off takes its slow and fast corners as
# the nominal extraction with every capacitance 12% higher or lower, resistance unchanged. A corner
# file carries that scale in its C_UNIT line, which every SPEF reader applies to each value.
# spef_corners NOMINAL DIR PREFIX writes DIR/PREFIXslow.spef and DIR/PREFIXfast.spef and returns
# 1, or returns 0 where the nominal file has no "*C_UNIT 1 PF" line in its header.
proc spef_corners {nominal_file dir prefix} {
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set nominal [open $nominal_file]
    set scaled [open $dir/$prefix$corner.spef w]
    set found 0
    while {!$found && [gets $nominal line] >= 0} {
      if {[regexp {^\*C_UNIT\s+1\s+PF\s*$} $line]} {
        set line "*C_UNIT $scale PF"
        set found 1
      }
      puts $scaled $line
    }
    if {$found} {
      fcopy $nominal $scaled
    }
    close $nominal
    close $scaled
    if {!$found} {
      return 0
    }
  }
  return 1
}
