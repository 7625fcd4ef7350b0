# The power sources are generated from the M9 straps (scripts/top_power_sources.py).
include = ["signoff/tdu_top.limits.toml", "signoff/tdu_top_power.toml"]
design = "designs/tdu_top.json"
patience = 3

[files]
synth = "build/tdu_top/synth/tdu_top.v"
def = "build/tdu_top/final/tdu_top.def"
gds = "build/tdu_top/final/tdu_top.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name = "tdu_slice"
lef = "build/tdu_slice/abstract/tdu_slice.lef"
gds = "build/tdu_slice/final/tdu_slice.gds"
lib = { slow = "build/tdu_slice/abstract/tdu_slice_slow.lib", typical = "build/tdu_slice/abstract/tdu_slice_typical.lib", fast = "build/tdu_slice/abstract/tdu_slice_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/tdu_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tdu_top_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/tdu_top_bist.sdc"]

# Functional ports keep their budgets in shift, so no input is left without a delay.
[[timing.port]]
name = ["rast_*"]
modes = ["shift"]
input_ns = [0.05, 0.81]
output_ns = [0.0, 0.81]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["link*"]
modes = ["shift"]
input_ns = [0.05, 0.56]
output_ns = [0.0, 0.56]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["disp_*"]
modes = ["shift"]
input_ns = [0.05, 0.50]
output_ns = [0.0, 0.50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Scan data pins are timed at speed too, at 40% of the cycle as in shift.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "bist"]
input_ns = [0.05, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["clk", "ring_clk", "rst_n", "ring_rst_n"]
driver = "BUFx4_ASAP7_75t_R"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after the floorplan"
