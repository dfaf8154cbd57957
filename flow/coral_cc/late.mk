# clock tree
# Clock buffers are LVT only, since the approved list keeps SLVT cells off clock nets and the plan builds the core tree in LVT.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
# Leaf clusters of 12 sinks within 25 um narrowed the spread of register arrivals by about 20 ps against the
# builder's own choice of 30 within 50 um.
export CTS_CLUSTER_SIZE = 12
export CTS_CLUSTER_DIAMETER = 25
export PRE_CTS_TCL = $(CORAL_ROOT)/flow/coral_cc/cts_pre.tcl
# The descriptor macros' read data reaches the DC sum registers, whose gated clocks arrive early. Their clock pins
# hang one tree stage higher than the other macros' (cts_post.tcl).
export CTS_EARLY_MACROS = u_desc_ram0.u_macro u_desc_ram1.u_macro
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(CORAL_ROOT)/flow/coral_cc/cts_post.tcl
export HOLD_SLACK_MARGIN = 10

# global route
# routing layers of the global-route hook, kept under names of their own because the clock-tree stage erases the
# flow's layer variables
export CORAL_SIGNAL_LAYERS = $(MIN_ROUTING_LAYER)-$(MAX_ROUTING_LAYER)
export CORAL_CLOCK_LAYERS = $(MIN_CLK_ROUTING_LAYER)-$(MAX_ROUTING_LAYER)
export PRE_GLOBAL_ROUTE_TCL = $(CORAL_ROOT)/flow/coral_cc/global_route_pre.tcl

# final report
export PRE_FINAL_REPORT_TCL = $(CORAL_ROOT)/flow/coral_cc/final_report_pre.tcl
export GDS_ALLOW_EMPTY = fakeram.*
