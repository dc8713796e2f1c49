# Registers that stay out of the scan chains
# The first stage of every synchronizer, both stages of the reset synchronizers, and the enable
# flops of the glitch-free mux, which must never see a shift clock. Names are matched without
# the netlist's escapes, with "." or "/" between levels.
set scan_excluded {
  {(^|[./])u_sync[^./]*[./]stage1_q}
  {(^|[./])u_rst_[^./]+[./]}
  {^u_clocks[./]u_core_mux[./]}
}

proc is_scan_excluded {name patterns} {
  foreach pattern $patterns {
    if {[regexp $pattern $name]} {
      return 1
    }
  }
  return 0
}
