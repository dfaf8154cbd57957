# clock tree
# Clock buffers are LVT only, since the approved list keeps SLVT cells off clock nets and the plan builds the core tree in LVT.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
# Leaf clusters of 12 sinks within 25 um narrowed the spread of register arrivals by about 20 ps against the
# builder's own choice of 30 within 50 um.
export CTS_CLUSTER_SIZE = 12
export CTS_CLUSTER_DIAMETER = 25
export PRE_CTS_TCL = $(CORAL_ROOT)/flow/coral_cc/cts_pre.tcl
# The descriptor macros' read data reaches the DC sum registers, whose gated clocks arrive early. Their clock pins
# hang one tree stage higher than the other macros' (cts_post.tcl). The banks hang there too: their write data comes
# from the memory port's mem_clk beat registers, and the check against the banks' 55 ps derated hold time missed by
# 62 ps (median, FF) with the banks at their registers' stage (run hold-1), while their address and enable inputs
# kept 67 ps of setup at SS.
export CTS_EARLY_MACROS = u_desc_ram0.u_macro u_desc_ram1.u_macro u_bank0.u_macro u_bank1.u_macro u_bank2.u_macro \
                          u_bank3.u_macro
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(CORAL_ROOT)/flow/coral_cc/cts_post.tcl
# Hold margin of the repairs after the tree and after global route. On run signoff-9 (run hold-2), endpoints under
# 30 ps after the tree lost up to 6.8 ps (scan inputs), 9.3 ps (flop data) and 12.0 ps (macro write data) by the
# routed database at the 99th percentile, so 10 ps carries all but the write-data tail, which the repair stage on the
# routed database takes up.
export HOLD_SLACK_MARGIN = 10
# Scan chains are stitched again after the tree, by clock net (cts_post.tcl, scripts/scan_restitch.tcl); 0 keeps the
# chains of global placement.
export CORAL_SCAN_RESTITCH = 1
# delay of the mem_clk root at SS beyond the difference of the two clocks' mean register arrivals (cts_post.tcl), in
# ps. The root moves in steps of one delay buffer, about 25 ps. With the banks one stage early, 30 gave six buffers
# and took the write-data hold buffers after the tree from 3,298 to 1,084 on the release placement (trial hold-3), and
# the means stood 25.2 ps apart after the tree and 18.5 ps apart at sign-off's SS (run signoff-10). 50 gave the same
# six buffers. 60 gives seven: the means stood 49.3 ps apart after the tree, the write-data hold buffers at global
# route fell from 1,331 to 605 and all hold buffers from 3,689 to 3,002, the flop data took 38 more, and global route
# ended at -0.2 ps setup, with 3.3 ps on the worst mem_clk to core_clk path at SS (trial hold-4).
export CORAL_MEM_CLK_OFFSET = 60
# Clock gates whose registers capture data input ports move up the tree while those arrive more than this many ps
# after the clock's mean (cts_post.tcl), as other gates do at 20 ps. 0 moved the request buffer's entry gates and took
# 550 buffers from the input-port class after the tree, but added 230 on paths from those registers and 170 on scan
# links (trial hold-3), so it stays at 20.
export CORAL_PORT_GATE_LATE = 20
export CORAL_PORT_GATE_EARLY = 30

# global route
# routing layers of the global-route hook, kept under names of their own because the clock-tree stage erases the
# flow's layer variables
export CORAL_SIGNAL_LAYERS = $(MIN_ROUTING_LAYER)-$(MAX_ROUTING_LAYER)
# Clock nets between tree buffers route on M5 to M7. On M4 to M7, one such net of the trial scan-2 took M4 where the
# baseline took M6 and clocked two banks 21 ps later at FF; on the release placement the register clock pins' routed
# arrival less their placement estimate went from 0.9 / 20.2 / 68.9 ps (min / median / max) to -8.0 / 6.6 / 51.0 ps,
# and global route ended at +0.15 ps setup with the chains stitched again, against -4.70 ps (trial hold-3).
export CORAL_CLOCK_LAYERS = M5-$(MAX_ROUTING_LAYER)
export PRE_GLOBAL_ROUTE_TCL = $(CORAL_ROOT)/flow/coral_cc/global_route_pre.tcl

# final report
export PRE_FINAL_REPORT_TCL = $(CORAL_ROOT)/flow/coral_cc/final_report_pre.tcl
export GDS_ALLOW_EMPTY = fakeram.*
