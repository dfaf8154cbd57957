include = "signoff/coral_cc.limits.toml"
design = "design.json"
related_clocks = [["core_clk", "mem_clk"]]

[files]
synth = "build/flow/orfs/results/asap7/coral_cc/base/1_2_yosys.v"
odb = "build/flow/orfs/results/asap7/coral_cc/base/6_final.odb"
gds = "build/flow/orfs/results/asap7/coral_cc/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/coral_cc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/coral_cc_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["model/sram/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["model/sram/fakeram7_64x256.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement"

# scan pins in functional mode, held to the budget of a port of their chain's clock
[[timing.port]]
name = "scan_in[14]"
modes = ["func"]
input_ns = [0.0, 0.730]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_in[15]"
modes = ["func"]
input_ns = [0.0, 0.730]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out[14]"
modes = ["func"]
output_ns = [0.0, 0.730]
load_ff = 5.0

[[timing.port]]
name = "scan_out[15]"
modes = ["func"]
output_ns = [0.0, 0.730]
load_ff = 5.0

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# functional pins in shift mode keep their functional budgets
[[timing.port]]
name = "req_*"
modes = ["shift"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "rsp_*"
modes = ["shift"]
output_ns = [0.0, 0.500]
load_ff = 5.0

[[timing.port]]
name = "mem_*"
modes = ["shift"]
input_ns = [0.0, 0.730]
output_ns = [0.0, 0.730]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "mem_rst_n"]
modes = ["func"]
reason = "each reset pin is asserted at any time and released through the two-stage synchronizer of its own domain"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "mem_rst_n"]
modes = ["shift"]
reason = "the synchronizer flops stay out of the scan chains, so shifting leaves the reset path as in functional mode"
