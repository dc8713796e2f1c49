# Curlew-CSSRX receiver: the specification's limits for the one level, cssrx.
kind = "block"
kit = "ihp-sg13g2"
cells = 200000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Clocks. Setup uncertainty is 3% of each period, hold uncertainty 50 ps.
# Both core inputs are clocked in both functional modes; the mux output is clk_core.
[[timing.clock]]
name = ["clk_core_rng"]
modes = ["ranging", "data"]
period_ns = 7.692
uncertainty_ns = [0.05, 0.231]

[[timing.clock]]
name = ["clk_core_dat"]
modes = ["ranging", "data"]
period_ns = 15.385
uncertainty_ns = [0.05, 0.462]

[[timing.clock]]
name = ["clk_core"]
modes = ["ranging"]
period_ns = 7.692
uncertainty_ns = [0.05, 0.231]
optional = true

[[timing.clock]]
name = ["clk_core"]
modes = ["data"]
period_ns = 15.385
uncertainty_ns = [0.05, 0.462]
optional = true

[[timing.clock]]
name = ["clk_adc"]
modes = ["ranging"]
period_ns = 15.625
uncertainty_ns = [0.05, 0.469]

[[timing.clock]]
name = ["clk_adc"]
modes = ["data"]
period_ns = 31.25
uncertainty_ns = [0.05, 0.938]

[[timing.clock]]
name = ["hclk"]
modes = ["ranging", "data"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = ["clk_tx"]
modes = ["ranging", "data"]
period_ns = 15.625
uncertainty_ns = [0.05, 0.469]

# Scan shift: tck drives every clock root.
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Ports. The front end and the transmit bus are timed from the clock pin.
[[timing.port]]
name = ["adc_*"]
modes = ["ranging"]
input_ns = [0.5, 6.2]
against = "pin"

[[timing.port]]
name = ["adc_*"]
modes = ["data"]
input_ns = [0.5, 12.5]
against = "pin"

[[timing.port]]
name = ["hsel", "haddr", "htrans", "hwrite", "hsize", "hwdata", "hready", "hreadyout", "hresp", "hrdata", "pay_*", "irq"]
modes = ["ranging", "data"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["tx_*"]
modes = ["ranging", "data"]
input_ns = [0.0, 6.2]
output_ns = [0.0, 6.2]
against = "pin"

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# Throughput: clk_core cycles that the matched-filter bank spends on one subchirp slot.
[[goal]]
figure = "bench_slot_cycles"
max = 160

# Outline from the frozen RTL: 1.847 mm2 of cells and 1.523 mm2 of SRAM at 62%
# utilization, 1.3:1 wide, with the 10 um pin margin around the core.
[[goal]]
figure = "die_area_um2"
max = 5540000

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.28
max = 1.32
