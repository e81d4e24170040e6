# Pearlfish-REX top level: limits from the specification
kind = "block"
kit = "ihp-sg13g2"

# Planned size of the top's own logic as synthesized, corrected after the trial synthesis
cells = 42000

# The partitions take the other 2.0% of the 3% per rail
[limits]
ir_drop_pct = 1.0

# Every layer through TopMetal2
[routing]
top_layer = "TopMetal2"
top_supply_layer = "TopMetal2"

# Core clock, 118 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.47
uncertainty_ns = [0.05, 0.25]

# AXI clock, core clock divided by 2
[[timing.clock]]
name = "aclk"
modes = ["func"]
period_ns = 16.94
uncertainty_ns = [0.05, 0.25]

# Scan shift, 25 MHz on both clock ports
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "aclk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# Pixel ports from the sensor receiver
[[timing.port]]
name = "pix*"
modes = ["func"]
input_ns = [0.0, 3.4]

# Cluster record output to the base caller
[[timing.port]]
name = "rec_valid"
modes = ["func"]
output_ns = [0.0, 3.8]

[[timing.port]]
name = "rec_data*"
modes = ["func"]
output_ns = [0.0, 3.8]

# AXI4-Lite register port on the AXI clock
[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 8.5]
output_ns = [0.0, 8.5]

# Sustained line rate: one 512-pixel line per tap every 512 core cycles
[[goal]]
figure = "bench_line_cycles"
max = 512

# Outline: four partitions at 56% in a row with 20 um channels, under a 460 um strip
[[goal]]
figure = "die_area_um2"
max = 10610000
