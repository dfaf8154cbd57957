# Times the named arcs of one side, the routed database or the timing model in an empty chip, from the model's
# context to the sign-off context one part at a time, and then every port arc under the functional constraints. One
# corner a session.

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "model_session: setting $name is missing"
  }
  return [string trim $::env($name)]
}

set corner [setting MODEL_CORNER]
foreach lib [setting MODEL_LIBS] {
  read_liberty $lib
}

# The database side runs in openroad. The model side runs in sta, and puts the model in a chip of its own, whose
# ports join the model's pins without wire, so that the chip's drivers, loads, derates and uncertainty are those of
# the constraints.
set side [setting MODEL_SIDE]
switch -- $side {
  database {
    read_db [setting MODEL_ODB]
    if {[ord::get_db_block] eq "NULL"} {
      error "model_session: [setting MODEL_ODB] holds no design"
    }
    read_spef [setting MODEL_SPEF]
  }
  model {
    read_liberty -max [setting MODEL_LIB]
    read_liberty -min [setting MODEL_LIB_MIN]
    source [file join [file dirname [info script]] model_arcs.tcl]
    set wrapper [setting MODEL_WORK]/coral_cc_chip_$corner.v
    write_wrapper [setting MODEL_NETLIST] $wrapper
    read_verilog $wrapper
    link_design coral_cc_chip
  }
  default {
    error "model_session: side $side is not database or model"
  }
}
# The constraints are read without their drivers and loads, which OpenSTA can't take away again, and every part that
# the trace adds later is taken from the constraints' own lines.
set stream [open [setting MODEL_SDC]]
set constraints [split [read $stream] "\n"]
close $stream
set parts [dict create load {} driver {} derate {} uncertainty {}]
set kept {}
foreach line $constraints {
  switch -regexp -- $line {
    {^set_load } { dict lappend parts load $line }
    {^set_driving_cell } { dict lappend parts driver $line }
    {^set_timing_derate } { dict lappend parts derate $line; lappend kept $line }
    {^set_clock_uncertainty } { dict lappend parts uncertainty $line; lappend kept $line }
    default { lappend kept $line }
  }
}
dict for {part lines} $parts {
  if {![llength $lines]} {
    error "model_session: the constraints have no $part lines"
  }
}
set filtered [setting MODEL_WORK]/[file rootname [file tail [setting MODEL_SDC]]]_$side.sdc
set stream [open $filtered w]
puts $stream [join $kept "\n"]
close $stream
set ::clock_tree_built 1
read_sdc $filtered
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] model_arcs.tcl]

# named arcs, from the model's context to the sign-off context one part at a time
set out [open [setting MODEL_OUT] w]
proc trace {context} {
  foreach {kind port clock} $::arcs {
    set value [database_arc $kind $port $clock]
    puts $::out "trace $context $kind $port $clock [expr {$value eq "" ? "none" : [format %.3f $value]}]"
  }
}

foreach clock [all_clocks] {
  set_clock_uncertainty -setup 0 $clock
  set_clock_uncertainty -hold 0 $clock
}
foreach from {core_clk mem_clk} to {mem_clk core_clk} {
  set_clock_uncertainty -setup 0 -from [get_clocks $from] -to [get_clocks $to]
  set_clock_uncertainty -hold 0 -from [get_clocks $from] -to [get_clocks $to]
}
foreach type {cell_delay net_delay} {
  set_timing_derate -early 1.0 -$type
  set_timing_derate -late 1.0 -$type
}
set macros [get_lib_cells -quiet {*/fakeram_256x128 */fakeram7_64x256}]
if {[llength $macros]} {
  set_timing_derate -early 1.0 -cell_delay $macros
  set_timing_derate -late 1.0 -cell_delay $macros
  set_timing_derate -late 1.0 -cell_check $macros
}
trace model
foreach part {load driver derate uncertainty} {
  foreach line [dict get $parts $part] {
    uplevel #0 $line
  }

  # A load set after the parasitics is timed wrongly until they are read again.
  if {$part eq "load" && $side eq "database"} {
    read_spef [setting MODEL_SPEF]
  }
  trace $part
}

# every port arc under the whole functional constraints
set count 0
foreach port [lsort [lmap port [all_inputs] {get_name $port}]] {
  if {$port in {core_clk mem_clk}} continue
  foreach kind {setup hold} {
    foreach clock {core_clk mem_clk} {
      set value [database_arc $kind $port $clock]
      if {$value ne ""} {
        puts $out "arc $kind $port $clock [format %.3f $value]"
        incr count
      }
    }
  }
}
foreach port [lsort [lmap port [all_outputs] {get_name $port}]] {
  foreach kind {output_max output_min} {
    foreach clock {core_clk mem_clk} {
      set value [database_arc $kind $port $clock]
      if {$value ne ""} {
        puts $out "arc $kind $port $clock [format %.3f $value]"
        incr count
      }
    }
  }
}
close $out
puts "model_session: $count port arcs timed on the $side side at the $corner corner"
