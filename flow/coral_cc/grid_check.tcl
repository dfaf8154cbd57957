# The platform gives M8 and M9 no resistance, and the grid analysis stops without one.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Only fixed cells are legal at this stage, so the check covers the straps, rails, taps and macros.
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $::env(REPORTS_DIR)/2_grid_$net.rpt
}
