# cssrx, scan shift: tck on every clock root

# Test clock
create_clock -name tck -period 40.0 [get_ports tck]
set_clock_uncertainty -setup 1.2 [get_clocks tck]
set_clock_uncertainty -hold 0.05 [get_clocks tck]

# Shift mode
# Test mode turns every test clock mux and reset bypass to the tck side, and scan enable holds
# every chain in shift.
set_case_analysis 1 [get_ports {test_mode scan_en}]

# Variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Every other port, timed from the mean tck arrival at the registers
# The tester drives the resets and mode_data in step with tck here, so they are ordinary inputs.
set clock_ports [get_ports {tck clk_core_rng clk_core_dat clk_adc hclk clk_tx test_mode scan_en}]
set tester_inputs [all_inputs]
foreach port $clock_ports {
    set tester_inputs [delete_from_list $tester_inputs $port]
}
# The register clock pin nearest the mean tck arrival of the routed block
set tck_outside [list -clock tck -reference_pin [get_pins {u_symbol_stage.work_peak[15]$_DFF_P_/CLK}]]
set_input_delay {*}$tck_outside -max 16.0 $tester_inputs
set_input_delay {*}$tck_outside -min 0.0 $tester_inputs
set_output_delay {*}$tck_outside -max 16.0 [all_outputs]
set_output_delay {*}$tck_outside -min 0.0 [all_outputs]
