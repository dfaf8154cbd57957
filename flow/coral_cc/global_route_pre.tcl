# clock routing layers
# The tree is built and balanced on M5 wire parasitics (set_wire_rc -clock -layer M5 in cts_pre.tcl), but no stock
# script applies the platform's MIN_CLK_ROUTING_LAYER, so the router was free to lay clock nets on M2 and M3. One
# 53 um branch of signoff-4 went from 38.9 ps of wire delay in signoff-3 to 61.1 ps with its buffers in the same
# places, and put the core reset synchronizer 47.4 ps after the clock's mean. The nets between tree buffers now
# route on the clock layers of late.mk (M5 to M7), whose resistance (19 to 20 ohm/um on M5, 12 on M6 and M7) is at or
# under the one the tree was sized for. The global router takes the clock layers for those nets only, so leaf nets still route on M2 to M7.
# The layers come from CORAL_SIGNAL_LAYERS and CORAL_CLOCK_LAYERS (late.mk), since the flow erases its own layer
# variables in the clock-tree stage, whose hook (cts_post.tcl) routes the block globally too.
set_routing_layers -signal $::env(CORAL_SIGNAL_LAYERS) -clock $::env(CORAL_CLOCK_LAYERS)
puts "signal nets route on $::env(CORAL_SIGNAL_LAYERS), clock nets on $::env(CORAL_CLOCK_LAYERS)"
