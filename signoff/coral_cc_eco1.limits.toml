# functional ECO 1 on the release 1.1.1 database: the same limits as coral_cc
kind = "block"
kit = "asap7"

# ceiling, twice the planned 50,000 placed instances
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x128 = 6.0, fakeram7_64x256 = 5.0 }

# clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "mem_clk"
modes = ["func"]
period_ns = 1.818
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# request and response ports
[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "rsp_*"
modes = ["func"]
output_ns = [0.0, 0.500]
load_ff = 5.0

# memory port
[[timing.port]]
name = "mem_req_*"
modes = ["func"]
input_ns = [0.0, 0.730]
output_ns = [0.0, 0.730]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "mem_rsp_*"
modes = ["func"]
input_ns = [0.0, 0.730]
output_ns = [0.0, 0.730]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# scan
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# clocks and resets
[[timing.port]]
name = "*_clk"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*_rst_n"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"

# bench figures
[[goal]]
figure = "bench_hit_latency_cycles"
max = 9

[[goal]]
figure = "bench_hit_cycles_per_pass"
max = 1.0

# outline at RTL freeze: 155.88 x 233.82 um, 48% starting utilization, 1.5 times taller than wide
[[goal]]
figure = "die_area_um2"
max = 36450
