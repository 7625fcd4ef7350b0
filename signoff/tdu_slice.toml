include = "signoff/tdu_slice.limits.toml"
design = "designs/tdu_slice.json"

[files]
synth = "build/tdu_slice/synth/tdu_slice.v"
def = "build/tdu_slice/final/tdu_slice.def"
gds = "build/tdu_slice/final/tdu_slice.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/tdu_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tdu_slice_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/tdu_slice_bist.sdc"]

# Slice port budgets: each side owns half the cycle less uncertainty and skew (doc/timing.rst).
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func", "bist"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["rast_*", "cmp_*", "sbop_*", "ft_*", "bist_*", "rst_n"]
input_ns = [0.0, 0.62]
output_ns = [0.0, 0.62]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["clk"]
driver = "BUFx4_ASAP7_75t_R"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after the floorplan"
