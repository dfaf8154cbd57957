# clock wire parasitics
# The platform estimates clock wires at M1-like resistance, so the tree is sized for M5, the layer that carries its trunks.
set_wire_rc -clock -layer M5

# macro clock pins
# The tree builder gives the macros a tree of their own, which clocks them well ahead of the registers. Their clock
# pins leave the net here and join the register tree after it is built.
set ::coral_macro_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set clock_pin [$inst findITerm clk]
  lappend ::coral_macro_clocks [list [$inst getName] [[$clock_pin getNet] getName]]
  $clock_pin disconnect
}
puts "macro clock pins taken off the tree: [llength $::coral_macro_clocks]"
