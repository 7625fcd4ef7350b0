# Marooner-TDU top: spine logic, descriptor memory and four slice instances.
kind = "block"
kit = "asap7"
cells = 34000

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

[[timing.clock]]
name = "ring_clk"
modes = ["func", "bist", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

# Raster port, north edge: the fragment backend sits across the cluster.
[[timing.port]]
name = "rast_*"
modes = ["func", "bist"]
input_ns = [0.05, 0.81]
output_ns = [0.0, 0.81]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Shader-core links, two on the west edge and two on the east edge.
[[timing.port]]
name = "link*"
modes = ["func", "bist"]
input_ns = [0.05, 0.56]
output_ns = [0.0, 0.56]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Dispatch commands, south edge.
[[timing.port]]
name = "disp_*"
modes = ["func", "bist"]
input_ns = [0.05, 0.50]
output_ns = [0.0, 0.50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Register ring, south edge, on its own 100 MHz clock.
[[timing.port]]
name = "ring_in_*"
modes = ["func", "bist", "shift"]
input_ns = [0.05, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ring_out_*"
modes = ["func", "bist", "shift"]
input_ns = [0.05, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Scan data in shift mode, at 100 MHz.
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.05, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# 3 mW for the 128x64 is its Liberty power at 800 MHz (2.28 mW) plus this.
[power]
macro_mw.fakeram7_128x64 = 0.72

# Raster writes and compute accesses granted per 1,000 cycles, steady window of the sustained workload.
[[goal]]
figure = "bench_quads_per_kcycle"
min = 3960

# Die outline from RTL freeze on: 332.910 x 250.020 um, four slices at 54% starting utilization around the spine.
[[goal]]
figure = "die_area_um2"
max = 83235
