# cssrx for placement, clock tree and routing: ranging and scan shift in one set

# Core clocks
# No generated clock is made at the glitch-free mux here. clk_core_rng and tck pass through it
# to the core, which gives the tree builder a single clock per root.
create_clock -name clk_core_rng -period 7.692 [get_ports clk_core_rng]
create_clock -name clk_core_dat -period 15.385 [get_ports clk_core_dat]
set_clock_uncertainty -setup 0.231 [get_clocks clk_core_rng]
set_clock_uncertainty -setup 0.462 [get_clocks clk_core_dat]

# Front end, fabric and transmit clocks
create_clock -name clk_adc -period 15.625 [get_ports clk_adc]
set_clock_uncertainty -setup 0.469 [get_clocks clk_adc]
create_clock -name hclk -period 20.0 [get_ports hclk]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
create_clock -name clk_tx -period 15.625 [get_ports clk_tx]
set_clock_uncertainty -setup 0.469 [get_clocks clk_tx]

# Test clock
# test_mode is left free, so every root carries both its own clock and tck, and the shift paths
# are repaired in the same pass as the functional ones. The sign-off modes hold it instead.
create_clock -name tck -period 40.0 [get_ports tck]
set_clock_uncertainty -setup 1.2 [get_clocks tck]
set_clock_uncertainty -hold 0.05 [all_clocks]

# test_mode selects either tck or the functional clock at every test clock mux, never both,
# so tck shares no timed path with the functional clocks.
set_clock_groups -logically_exclusive -group tck -group {clk_core_rng clk_core_dat clk_adc hclk clk_tx}

# Clock mux
# The data-rate side of the glitch-free mux stays off in ranging. Holding its enable at the
# output NAND keeps clk_core_dat out of the core tree. That NAND's output is held high as well,
# which is the same state in ranging and in scan shift, so the side stays off at any step that
# lifts the hold on the enable.
set_case_analysis 0 [get_pins u_clocks.u_core_mux.u_nand_dat/B]
set_case_analysis 1 [get_pins u_clocks.u_core_mux.u_nand_out/B]

# Variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Front end, timed from the clk_adc pin
set adc_inputs [get_ports {adc_valid adc_rate adc_i[*] adc_q[*]}]
set_input_delay -clock clk_adc -max 6.2 $adc_inputs
set_input_delay -clock clk_adc -min 0.5 $adc_inputs

# Transmit bus, timed from the clk_tx pin
set_input_delay -clock clk_tx -max 6.2 [get_ports {tx_din[*]}]
set_input_delay -clock clk_tx -min 0.0 [get_ports {tx_din[*]}]
set_output_delay -clock clk_tx -max 6.2 [get_ports {tx_dout[*]}]
set_output_delay -clock clk_tx -min 0.0 [get_ports {tx_dout[*]}]

# AHB-Lite and payload, timed from the mean hclk arrival at the registers
source /opt/signoff/sdc.tcl
set fabric_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready pay_ready}]
set fabric_outputs [get_ports {hreadyout hresp hrdata[*] irq pay_data[*] pay_valid pay_last}]
set hclk_outside [at_mean_arrival hclk]
set_input_delay {*}$hclk_outside -max 10.0 $fabric_inputs
set_input_delay {*}$hclk_outside -min 0.0 $fabric_inputs
set_output_delay {*}$hclk_outside -max 10.0 $fabric_outputs
set_output_delay {*}$hclk_outside -min 0.0 $fabric_outputs

# The fabric releases hresetn in step with hclk and the fabric side takes it without a
# synchronizer, so its release is timed like any fabric input.
set_input_delay {*}$hclk_outside -max 10.0 [get_ports hresetn]
set_input_delay {*}$hclk_outside -min 0.0 [get_ports hresetn]

# Scan ports, timed from the mean tck arrival
# scan_en is left free, so that the chains are timed for hold and scan_en gets its own tree.
# test_mode is a static strap and gets no delay.
set tck_outside [at_mean_arrival tck]
set_input_delay {*}$tck_outside -max 16.0 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$tck_outside -min 0.0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$tck_outside -max 16.0 [get_ports {scan_out[*]}]
set_output_delay {*}$tck_outside -min 0.0 [get_ports {scan_out[*]}]

# A chain hop into SCD is a shift path and is timed against tck, which also repairs its hold.
# The functional clocks would time the same hops, across domains too, so they are cut at SCD
# once the scan flops are in. Proof: make mode-constants reads every SCE at 0 in both functional
# modes, and at 1 only in shift mode, where tck drives every root.
if {[llength [get_pins -quiet */SCD]]} {
    set_false_path -from [get_clocks {clk_core_rng clk_core_dat clk_adc hclk clk_tx}] -to [get_pins */SCD]
}

# Crossings
# The FIFO's Gray pointers, its reset handshake and its held words cross between clk_adc and the
# core through two-flop synchronizers. Each direction is bounded by the core period.
set_max_delay 7.692 -ignore_clock_latency -from [get_clocks clk_adc] -to [get_clocks clk_core_rng]
set_max_delay 7.692 -ignore_clock_latency -from [get_clocks clk_core_rng] -to [get_clocks clk_adc]
set_false_path -hold -from [get_clocks clk_adc] -to [get_clocks clk_core_rng]
set_false_path -hold -from [get_clocks clk_core_rng] -to [get_clocks clk_adc]

# Configuration, status, reference writes and the record and payload pointers cross between the
# core and hclk through synchronizers and handshakes, bounded by the core period.
set_max_delay 7.692 -ignore_clock_latency -from [get_clocks clk_core_rng] -to [get_clocks hclk]
set_max_delay 7.692 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_core_rng]
set_false_path -hold -from [get_clocks clk_core_rng] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core_rng]

# Each enable chain of the glitch-free mux samples the other chain's enable on its own falling
# edge, bounded by the clk_core_rng period.
set_max_delay 7.692 -ignore_clock_latency -from [get_clocks clk_core_rng] -to [get_clocks clk_core_dat]
set_max_delay 7.692 -ignore_clock_latency -from [get_clocks clk_core_dat] -to [get_clocks clk_core_rng]
set_false_path -hold -from [get_clocks clk_core_rng] -to [get_clocks clk_core_dat]
set_false_path -hold -from [get_clocks clk_core_dat] -to [get_clocks clk_core_rng]

# The data-side enable is read on hclk as the rate status, through a synchronizer, bounded by
# the clk_core_dat period.
set_max_delay 15.385 -ignore_clock_latency -from [get_clocks clk_core_dat] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk_core_dat] -to [get_clocks hclk]

# Asynchronous inputs
# rst_core_n, rst_adc_n and rst_tx_n assert asynchronously into their reset synchronizers, and in
# test mode straight into their domains. mode_data enters both enable chains of the mux. Each is
# bounded by the period of the functional clock it reaches.
set_max_delay 7.692 -ignore_clock_latency -from [get_ports {rst_core_n mode_data}]
set_max_delay 15.625 -ignore_clock_latency -from [get_ports {rst_adc_n rst_tx_n}]
set_false_path -hold -from [get_ports mode_data]

# In scan shift the tester releases the resets in step with tck, and each synchronizer takes
# the release on tck at the end of the core tree, so the ports get their early arrival against
# tck and hold repair pads the short path to the synchronizer. No late arrival is given, since
# it would put the 16 ns tester delay under the asynchronous bounds above.
set_input_delay {*}$tck_outside -min 0.0 [get_ports {rst_core_n rst_adc_n rst_tx_n}]
