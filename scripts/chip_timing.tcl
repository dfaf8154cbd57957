# stock commands only, on the hand-off views as a chip team reads them

foreach library $::env(CHIP_LIBS) {
  read_liberty $library
}
read_verilog $::env(CHIP_NETLIST)
link_design coral_cc
read_spef $::env(CHIP_SPEF)
read_sdc $::env(CHIP_SDC)

puts "views of corner $::env(CHIP_CORNER), mode $::env(CHIP_MODE)"
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2
report_tns -digits 2
report_checks -path_delay max -format full_clock_expanded -digits 2
report_checks -path_delay min -format full_clock_expanded -digits 2
