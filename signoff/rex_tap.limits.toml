# Pearlfish-REX tap partition: limits from the specification
kind = "block"
kit = "ihp-sg13g2"

# Planned size as synthesized, corrected after the trial synthesis at 25 lags
cells = 40000

# The top takes the other 1.0% of the 3% per rail
[limits]
ir_drop_pct = 2.0

# Signals on Metal1 to Metal5, grid on TopMetal1
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Core clock, 118 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.47
uncertainty_ns = [0.05, 0.25]

# Scan shift, 25 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# Outline at 56% utilization: about 1,230 x 1,634 um around 827,000 um2 of cells and three SRAMs
[[goal]]
figure = "die_area_um2"
max = 2010000
