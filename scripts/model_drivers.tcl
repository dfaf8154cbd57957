# The delay that the chip's timer gives each driver of the constraints into the model's pin, as a lumped load, with
# the constraints' derates and without them. Runs in sta on the model that write_timing_model gave, whose pin
# capacitances are all that matters here.

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "model_drivers: setting $name is missing"
  }
  return [string trim $::env($name)]
}

foreach lib [setting MODEL_LIBS] {
  read_liberty $lib
}
read_liberty [setting MODEL_LIB]
source [file join [file dirname [info script]] model_arcs.tcl]
set wrapper [setting MODEL_WORK]/coral_cc_chip_drivers.v
write_wrapper [setting MODEL_NETLIST] $wrapper
read_verilog $wrapper
link_design coral_cc_chip
set ::clock_tree_built 1
read_sdc [setting MODEL_SDC]
set_propagated_clock [all_clocks]

# Arrival at the model's pin less the arrival at the chip's port, which OpenSTA gives before the driver. A clock pin
# has no data arrival, so its clock's arrival is taken there.
proc driver_delays {out context} {
  sta::find_timing -full_update
  set count 0
  foreach port [all_inputs] {
    set name [get_name $port]
    set pin [get_pins block/$name]
    set start [sta::get_port_pin $port]
    foreach edge {rise fall} {
      foreach side {max min} {
        set at_pin [get_property $pin arrival_${side}_$edge]
        set at_port [get_property $start arrival_${side}_$edge]
        if {![string is double -strict $at_pin] || ![string is double -strict $at_port] || abs($at_pin) > 1e6} {
          continue
        }
        puts $out "driver $context $name $edge $side [format %.4f [expr {$at_pin - $at_port}]]"
        incr count
      }
    }
  }
  return $count
}

set out [open [setting MODEL_OUT] w]
set derated [driver_delays $out derated]
foreach type {cell_delay net_delay} {
  set_timing_derate -early 1.0 -$type
  set_timing_derate -late 1.0 -$type
}
set nominal [driver_delays $out nominal]
close $out
puts "model_drivers: $derated derated and $nominal nominal driver delays"
