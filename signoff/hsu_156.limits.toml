# Lourmarin-HSU raised-clock revision (156 MHz): the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 210000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 6.4

# Functional mode: 156 MHz core, 50 MHz register port, 3% setup and 50 ps hold uncertainty
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 6.4103
uncertainty_ns = [0.05, 0.1923]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# Scan shift: every clock at 25 MHz
[[timing.clock]]
name = ["*"]
modes = ["scan_shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Raster input from the adjacent DMA: 40% of the period
[[timing.port]]
name = ["ras_*"]
modes = ["func", "scan_shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Head ports to the head interface across the die: 50% of the period
[[timing.port]]
name = ["hd_*"]
modes = ["func", "scan_shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Register port: 45% of its own period
[[timing.port]]
name = ["reg_*"]
modes = ["func", "scan_shift"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

# Scan and test ports on the south edge: 45% of the period
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func", "scan_shift"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

# Drivers and loads of every port
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

# Outline frozen at RTL freeze: 2116.32 x 3175.20 um, height 1.5 times width, 56% starting utilization, within 7 mm2
[[goal]]
figure = "die_area_um2"
max = 6720000

# Both bars at 144.6 kHz each, 4% above the base line rate: still at most 540 cycles a bar line
[[goal]]
figure = "bench_line_cycles"
max = 540

# Readout of a bar line at lane width 32, head ports ready: at most 280 cycles
[[goal]]
figure = "bench_max_readout_cycles"
max = 280

# Fire trigger to the first beat on every head port
[[goal]]
figure = "bench_max_fire_latency_cycles"
max = 9
