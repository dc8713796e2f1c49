# Timing repair on extracted parasitics
# Repair before routing works on estimates. Extracted, the routed block kept its setup slack, but
# 45 endpoints, scan hops among them, fell under the 0.1 ns hold margin, the worst to +0.011 ns.
# The routed design is extracted, repaired for setup and hold and routed again, for as long as a
# round gains. The setup margin covers the gap to the sign-off extraction, which read the
# wire-heavy paths into the payload flags up to 0.45 ns slower than this one (last_flags[13]
# at -0.023 ns against +0.42 ns here), while most endpoints agreed within 0.1 ns.
repair_routed_timing -setup_margin 0.5 -hold_margin $::env(CSSRX_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
