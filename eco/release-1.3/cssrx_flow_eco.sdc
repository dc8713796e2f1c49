# cssrx for the ECO and the next layout: the release 1.2 flow set, with the data side of the core clock mux held where no hook releases it

# Release 1.2 flow set
# The flow reads a copy of its SDC from the results folder, where the release 1.2 set is not
# beside it. CSSRX_FLOW_SDC then names this file in the constraints folder.
set flow_base [file join [file dirname [info script]] cssrx_flow.sdc]
if {![file exists $flow_base] && [info exists ::env(CSSRX_FLOW_SDC)]} {
    set flow_base [file join [file dirname $::env(CSSRX_FLOW_SDC)] cssrx_flow.sdc]
}
source $flow_base

# Clock mux
# The data-side NAND output is held high as well as its enable low, which is the same state in
# ranging and in scan shift. The balance steps of the clock tree and routing stages hold the
# enable at 0 and release it again, which drops the hold above, and clk_core_dat then reached
# the whole core tree. Its crossings to clk_adc and hclk have no bound in this set, so the repair
# timed them as synchronous paths 0.215 ns apart (u_adc_fifo.u_xdom_clear.ack_b_q into
# u_sync_ack_b, -2.6 ns) and the power recovery took back every step.
set_case_analysis 1 [get_pins u_clocks.u_core_mux.u_nand_out/B]
