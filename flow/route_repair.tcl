# Timing repair on extracted parasitics
# Repair before routing works on estimates. Extracted, the routed block kept its setup slack, but
# 45 endpoints, scan hops among them, fell under the 0.1 ns hold margin, the worst to +0.011 ns.
# The routed design is extracted, repaired for setup and hold and routed again, for as long as a
# round gains. The setup margin covers the gap to the sign-off extraction, which read the
# wire-heavy paths into the payload flags up to 0.45 ns slower than this one (last_flags[13]
# at -0.023 ns against +0.42 ns here), while most endpoints agreed within 0.1 ns.
repair_routed_timing -setup_margin 0.5 -hold_margin $::env(CSSRX_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]

# Clock mux cells after the last repair
# The block is routed here, so a resized mux cell is legalized and its nets are routed again
# incrementally. Global routing has to be in incremental mode before the cells change.
global_route -start_incremental
source [file join [file dirname [info script]] clock_mux_sizing.tcl]
if {[llength $::clock_mux_resized]} {
  detailed_placement
}
global_route -end_incremental
if {[llength $::clock_mux_resized]} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_clock_mux_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
}
