include = "signoff/coral_cc.limits.toml"
design = "design.json"
related_clocks = [["core_clk", "mem_clk"]]

[files]
synth = "build/flow/orfs/results/asap7/coral_cc/base/1_synth.v"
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
