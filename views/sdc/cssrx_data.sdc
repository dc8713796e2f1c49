# cssrx, data mode: clk_core at 65 MHz from clk_core_dat

# Core clocks
create_clock -name clk_core_rng -period 7.692 [get_ports clk_core_rng]
create_clock -name clk_core_dat -period 15.385 [get_ports clk_core_dat]
set_clock_uncertainty -setup 0.231 [get_clocks clk_core_rng]
set_clock_uncertainty -setup 0.462 [get_clocks clk_core_dat]

# The glitch-free mux output is the root of the whole core tree. It is created as a combinational
# clock so that its latency is traced through the NAND stage and never through the enable flops.
create_generated_clock -name clk_core -combinational -source [get_ports clk_core_dat] -master_clock clk_core_dat \
    [get_pins u_clocks.u_core_mux.u_nand_out/Y]
set_clock_uncertainty -setup 0.462 [get_clocks clk_core]

# Front end, fabric and transmit clocks
create_clock -name clk_adc -period 31.25 [get_ports clk_adc]
set_clock_uncertainty -setup 0.938 [get_clocks clk_adc]
create_clock -name hclk -period 20.0 [get_ports hclk]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
create_clock -name clk_tx -period 15.625 [get_ports clk_tx]
set_clock_uncertainty -setup 0.469 [get_clocks clk_tx]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Functional mode
# Test mode and scan enable are held low in both functional modes, so tck reaches no register.
set_case_analysis 0 [get_ports {test_mode scan_en}]

# The mux holds the ranging side off in this mode. Holding its enable at the output NAND keeps
# clk_core_rng out of the core tree and leaves only clk_core below the mux.
set_case_analysis 0 [get_pins u_clocks.u_core_mux.u_nand_rng/B]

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
set_input_delay -clock clk_adc -max 12.5 $adc_inputs
set_input_delay -clock clk_adc -min 0.5 $adc_inputs

# Transmit bus, timed from the clk_tx pin
set_input_delay -clock clk_tx -max 6.2 [get_ports {tx_din[*]}]
set_input_delay -clock clk_tx -min 0.0 [get_ports {tx_din[*]}]
set_output_delay -clock clk_tx -max 6.2 [get_ports {tx_dout[*]}]
set_output_delay -clock clk_tx -min 0.0 [get_ports {tx_dout[*]}]

# AHB-Lite and payload, timed from the mean hclk arrival at the registers
set fabric_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready pay_ready}]
set fabric_outputs [get_ports {hreadyout hresp hrdata[*] irq pay_data[*] pay_valid pay_last}]
# The register clock pin nearest the mean hclk arrival of the routed block
set hclk_outside [list -clock hclk -reference_pin [get_pins {u_hclk_side.u_bridge.stat_sfd_fails[13]$_DFF_PN0_/CLK}]]
set_input_delay {*}$hclk_outside -max 10.0 $fabric_inputs
set_input_delay {*}$hclk_outside -min 0.0 $fabric_inputs
set_output_delay {*}$hclk_outside -max 10.0 $fabric_outputs
set_output_delay {*}$hclk_outside -min 0.0 $fabric_outputs

# The fabric releases hresetn in step with hclk and the fabric side takes it without a
# synchronizer, so its release is timed like any fabric input.
set_input_delay {*}$hclk_outside -max 10.0 [get_ports hresetn]
set_input_delay {*}$hclk_outside -min 0.0 [get_ports hresetn]

# Scan chains
# scan_en holds every scan flop on its D input in this mode, but the kit's Liberty puts no
# condition on the SCD checks, so the timer would still time each chain hop. They are disabled.
# Proof: make mode-constants reads every SCE pin of the layout at 0 under this file, and with
# SCE at 0 the flop's next state is D alone.
# scan_in carries nothing outside shift and then reaches no register, so it is held at 0.
set_disable_timing -from CLK -to SCD [get_lib_cells */sg13g2_sdf*]
set_case_analysis 0 [get_ports {scan_in[*]}]

# scan_out still follows the last flop of its chain, though nothing samples it in this mode. It
# keeps the 24 ns that shift mode leaves it (40 ns less the 16 ns budget), once scan flops exist.
# The bound relaxes no sampled path: the port has no output delay in this mode, and the chip
# reads scan_out only with test_mode high (Curlew-CSSRX interface, Ports).
if {[llength [get_cells -quiet -filter {ref_name =~ sg13g2_sdf*} *]]} {
    set_max_delay 24.0 -to [get_ports {scan_out[*]}]
}

# Crossings
# The FIFO's Gray pointers, its reset handshake and its held words cross between clk_adc and
# clk_core through two-flop synchronizers. Each direction is bounded by the clk_core period.
set_max_delay 15.385 -ignore_clock_latency -from [get_clocks clk_adc] -to [get_clocks clk_core]
set_max_delay 15.385 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_adc]
set_false_path -hold -from [get_clocks clk_adc] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_adc]

# Configuration, status, reference writes and the record and payload pointers cross between
# clk_core and hclk through synchronizers and handshakes, bounded by the clk_core period.
set_max_delay 15.385 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks hclk]
set_max_delay 15.385 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]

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
# rst_core_n, rst_adc_n and rst_tx_n assert asynchronously into their reset synchronizers, and
# mode_data enters both enable chains of the mux. Each is bounded by the period it reaches.
set_max_delay 7.692 -ignore_clock_latency -from [get_ports mode_data]
set_max_delay 15.385 -ignore_clock_latency -from [get_ports rst_core_n]
set_max_delay 15.625 -ignore_clock_latency -from [get_ports rst_tx_n]
set_max_delay 31.25 -ignore_clock_latency -from [get_ports rst_adc_n]
set_false_path -hold -from [get_ports {rst_core_n rst_adc_n rst_tx_n mode_data}]
