# Marooner-TDU slice: the hardened partition, placed four times (R0 and MY).
kind = "block"
kit = "asap7"
cells = 44000

[timing]
max_delay_ns = 1.25

[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"

# 5 mW for each 64x256 is its Liberty power at 800 MHz (2.28 mW) plus this.
# The 64x64 Liberty alone gives 4.43 mW, above the 2 mW planned, so nothing is added.
[power]
macro_mw.fakeram7_64x256 = 2.72

# Die outline from RTL freeze on: 118.962 x 121.23 um, the slice at 54% starting utilization.
[[goal]]
figure = "die_area_um2"
max = 14422
