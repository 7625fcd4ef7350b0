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

# Each slice draws its own sign-off power, 30.3 mW on the slice's workload
# (run R12), 19.07 mW of it in its four macros.
[power]
macro_mw.tdu_slice = 30.3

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

# Crossings between clk and ring_clk, and the reset pins (Specification,
# register ring and resets).
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["core_rst_n"]
reason = "synthesis maps the reset's scan bypass to an OA222 whose consensus term (rst_n | second_stage) keeps rst_n in the cone; with scan_mode at 0 the gate's output equals the second stage, so rst_n cannot change core_rst_n"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
to = ["u_reset_sync.first_stage", "u_ring_reset_sync.first_stage"]
reason = "each reset pin into its own two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.core_req", "u_core_regs.ring_ack", "u_monitor.core_ready"]
reason = "register access handshake: request, acknowledge and core-ready levels, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.core_addr", "u_ring_node.core_write", "u_ring_node.core_wdata"]
reason = "held while core_req is high; the core registers act only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.ring_rdata", "u_core_regs.ring_err"]
to = ["u_ring_node.rsp_data", "u_ring_node.rsp_err"]
reason = "loaded only by an access and never reset, so they hold from one access to the next; the ring node loads them only on the synchronized acknowledge, and the core makes no new access until it has seen the request fall and rise again"
