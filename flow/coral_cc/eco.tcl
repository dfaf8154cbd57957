source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_IN)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)

# The kit has one extraction rule set, so both corners read the same extracted parasitics. Each corner reads them
# in its own right, since one read left fast-corner hold a few picoseconds off sign-off's.
set ::clock_tree_built 1
read_sdc $::env(CORAL_SDC)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}

# The scan shift paths are repaired together with the functional ones, as after the clock tree.
unset_case_analysis [get_ports scan_en]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# clock pin slew
# A few leaf-balancing buffers drive registers spread over long wires, and their clock pins slew past the limit of
# the typical corner. Their drivers go up one size before the timing repair, so that the repair sees the earlier
# clock.
set clock_sizes {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set slow_drivers [dict create]
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] > $::env(ECO_CLOCK_SLEW)} {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    dict set slow_drivers [get_full_name $driver] [get_cells -of_objects $driver]
  }
}
dict for {name cell} $slow_drivers {
  set size [lsearch $clock_sizes [get_property $cell ref_name]]
  if {$size < 0 || $size == [llength $clock_sizes] - 1} {
    puts "eco: clock driver $name ([get_property $cell ref_name]) has no larger size"
    continue
  }
  replace_cell $cell [lindex $clock_sizes [expr {$size + 1}]]
  puts "eco: clock driver $name up to [lindex $clock_sizes [expr {$size + 1}]]"
}

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# repair
# The routed wires of some high-fanout nets slew past the library's 320 ps, so the slew repair comes first. It aims
# 15% under the slew limit and 10% under the capacitance limit, since the second route below moved slews by up to 9%
# (34 pins up to 349 ps in run signoff-2, after a repair without margin).
remove_fillers
global_route -start_incremental
repair_design -slew_margin 15 -cap_margin 10 -verbose
repair_timing -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

# Cells that kept their master and place stay where they are, so that only new and resized cells move.
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend kept $inst
    }
  } elseif {[$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
foreach inst $kept {
  $inst setPlacementStatus PLACED
}
if {[catch {check_placement -verbose} message]} {
  puts "eco: $message, placing again with every cell free"
  detailed_placement
  check_placement -verbose
}

set added 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    incr added
  }
}
puts "eco: $added instances added"
global_route -end_incremental

# Every signal and clock net loses its wires and is routed again from its guides. Rerouting only the touched nets
# stopped two passes in with DRT-1231 on a scan input that the repair had not touched.
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "eco: $rerouted nets to route again"

# detailed route
set_propagated_clock [all_clocks]
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

orfs_write_db $::env(ECO_OUT)
