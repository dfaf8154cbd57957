# grid analysis needs a resistance on M8 and M9
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Repair adds cells without supply connections, so every placed cell is connected and must reach the grid.
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $::env(REPORTS_DIR)/3_grid_$net.rpt
}
