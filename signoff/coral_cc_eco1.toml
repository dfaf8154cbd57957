include = "signoff/coral_cc_eco1.limits.toml"
design = "eco/design.json"
related_clocks = [["core_clk", "mem_clk"]]
# time-outs at three times the defaults for a block of 70,000 cells
patience = 3

# the patched RTL through the release's synthesis script, and the ECO's database
[files]
synth = "build/eco1/orfs/results/asap7/coral_cc/base/1_2_yosys.v"
odb = "build/flow/orfs/results/asap7/coral_cc/eco1/6_final.odb"
gds = "build/flow/orfs/results/asap7/coral_cc/eco1/6_final.gds"

# the base layout's final database, from the same RTL and flow
[frozen]
start = "build/flow/orfs/results/asap7/coral_cc/close/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "ECO 1 adds the null-descriptor term to the descriptor unit of the base layout and changes nothing else"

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
reason = "each reset pin is asserted at any time and released through the two-stage synchronizer of its own domain. The assertion clears the synchronizer's first pair at once, which forces the domain's port pins low; on the memory side it reaches no register but the synchronizer's plain pair, and a fill goes to the core side two edges after its last beat, when the domain's synchronous reset clears it if the pin was low at that beat's edge. On the core side it also enables the request buffer's registers, and the synchronous reset holds every core register by the third edge, the first at which those registers could raise a fetch (Coral-CC design plan, Resets)"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "mem_rst_n"]
modes = ["shift"]
reason = "the synchronizer flops stay out of the scan chains, so shifting leaves the reset path as in functional mode"

# unread request bits
[[allow]]
what = "unread_input"
names = ["req_offset[48]", "req_offset[49]", "req_offset[64]", "req_offset[65]", "req_offset[80]",
  "req_offset[81]", "req_offset[96]", "req_offset[97]", "req_offset[112]", "req_offset[113]", "req_offset[128]",
  "req_offset[129]", "req_offset[144]", "req_offset[145]", "req_offset[160]", "req_offset[161]", "req_offset[176]",
  "req_offset[177]", "req_offset[192]", "req_offset[193]", "req_offset[208]", "req_offset[209]", "req_offset[224]",
  "req_offset[225]", "req_offset[240]", "req_offset[241]", "req_offset[256]", "req_offset[257]", "req_offset[272]",
  "req_offset[273]", "req_offset[288]", "req_offset[289]", "req_offset[304]", "req_offset[305]", "req_offset[320]",
  "req_offset[321]", "req_offset[336]", "req_offset[337]", "req_offset[352]", "req_offset[353]", "req_offset[368]",
  "req_offset[369]", "req_offset[384]", "req_offset[385]", "req_offset[400]", "req_offset[401]", "req_offset[416]",
  "req_offset[417]", "req_offset[432]", "req_offset[433]", "req_offset[448]", "req_offset[449]", "req_offset[464]",
  "req_offset[465]", "req_offset[480]", "req_offset[481]", "req_offset[496]", "req_offset[497]"]
reason = "bits 1:0 of each lane offset are ignored, since loads are dword aligned, and only lanes 0 to 2 carry them in a configuration packet"

# the ECO's size, from its estimate of 16 cells added and 71 nets changed (Coral-CC design plan, ECO 1: null
# descriptors). The router also takes up the wires of neighbouring nets: run eco1-1 routed 274 nets again for 35
# changed ones, which gives about 560 here. A threshold swap of a new cell leaves it an added cell, so no cell of the
# release is resized.
[[goal]]
figure = "cells_added"
max = 16

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 600

# the new error terms of the descriptor unit, each taken out of the patched RTL alone
[[fault]]
name = "hit_term_dropped"
build = "sed -i 's/^  assign hit_usable = .*/  assign hit_usable = hit_word[1];/' build/eco1/rtl/coral_desc.v"
fails = "bench"

[[fault]]
name = "fill_term_dropped"
build = "sed -i 's/^  assign fill_usable = .*/  assign fill_usable = fill_entry[96];/' build/eco1/rtl/coral_desc.v"
fails = "bench"
