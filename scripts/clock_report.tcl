# Clock report: insertion delay and spread of each clock's register arrivals, and how far the registers on port
# paths stand from their clock's mean, at one corner.
#
# Settings (environment): CLOCK_ODB (database), CLOCK_SDC (constraints), CLOCK_CORNER (SS, TT or FF), CLOCK_OUT
# (report file), CLOCK_SPEF (extracted parasitics) and CLOCK_ESTIMATE (placement or global_routing, for a database
# without extracted parasitics; global_routing reads the routes stored in a global-route database). Without either,
# placement estimates with the tree's M5 clock wire.
# The flow's environment gives the Liberty lists. A register is on a port path when an input port other than a clock,
# a scan port or test_mode reaches its data pin, or when it starts a path to an output port other than a scan output.
# The report states a figure; it passes or fails nothing, but it stops on a missing input or an empty result.

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "clock_report: setting $name is missing"
  }
  return [string trim $::env($name)]
}

set corner [setting CLOCK_CORNER]
switch -- $corner {
  SS { set libs [setting WC_NLDM_LIB_FILES] }
  TT { set libs [setting TC_NLDM_LIB_FILES] }
  FF { set libs [setting BC_NLDM_LIB_FILES] }
  default { error "clock_report: corner $corner is not SS, TT or FF" }
}
foreach lib [concat $libs [setting ADDITIONAL_LIBS]] {
  read_liberty $lib
}
read_db [setting CLOCK_ODB]
if {[ord::get_db_block] eq "NULL"} {
  error "clock_report: [setting CLOCK_ODB] holds no design"
}
set ::clock_tree_built 1
read_sdc [setting CLOCK_SDC]
set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
  set parasitics "extracted, [file tail $::env(CLOCK_SPEF)]"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  set estimate placement
  if {[info exists ::env(CLOCK_ESTIMATE)] && $::env(CLOCK_ESTIMATE) ne ""} {
    set estimate $::env(CLOCK_ESTIMATE)
  }
  if {$estimate ni {placement global_routing}} {
    error "clock_report: CLOCK_ESTIMATE $estimate is not placement or global_routing"
  }
  estimate_parasitics -$estimate
  set parasitics "$estimate estimates, clock wires as M5 where not routed"
}

# registers on port paths
set skip {^(scan_|test_mode)}
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {![regexp $skip [get_full_name $port]]} { lappend inputs $port }
}
set outputs {}
foreach port [all_outputs] {
  if {![regexp $skip [get_full_name $port]]} { lappend outputs $port }
}
set port_cells [dict create]
foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
  dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
}
foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
  if {[get_property $pin is_port]} continue
  dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
}

proc percentile {values fraction} {
  set sorted [lsort -real $values]
  set index [expr {int(round($fraction * ([llength $sorted] - 1)))}]
  return [lindex $sorted $index]
}

set out [open [setting CLOCK_OUT] w]
puts $out "clock report, corner $corner, [file tail [setting CLOCK_ODB]], parasitics $parasitics"
puts $out "ports: [llength $inputs] inputs and [llength $outputs] outputs, scan ports and test_mode left out"
puts $out "times in ps (the libraries' unit); deviation is a register's arrival less its clock's mean over all registers"
set reported 0
foreach clock [all_clocks] {
  set name [get_name $clock]
  set arrivals {}
  set ports {}
  foreach pin [all_registers -clock $name -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} continue
    set arrival [expr {double($arrival)}]
    lappend arrivals $arrival
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $port_cells $cell]} { lappend ports [list $cell $arrival] }
  }
  if {![llength $arrivals]} continue
  incr reported
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts $out [format "%s: %d registers, mean %.1f, min %.1f, 2nd to 98th percentile %.1f to %.1f, max %.1f" $name \
    [llength $arrivals] $mean [tcl::mathfunc::min {*}$arrivals] [percentile $arrivals 0.02] \
    [percentile $arrivals 0.98] [tcl::mathfunc::max {*}$arrivals]]
  if {![llength $ports]} {
    puts $out "$name: no registers on port paths"
    continue
  }
  set worst {}
  set worst_value -1.0
  set over35 0
  set over45 0
  foreach entry $ports {
    set deviation [expr {abs([lindex $entry 1] - $mean)}]
    if {$deviation > 35.0} { incr over35 }
    if {$deviation > 45.5} { incr over45 }
    if {$deviation > $worst_value} {
      set worst_value $deviation
      set worst $entry
    }
  }
  set port_arrivals [lmap entry $ports {lindex $entry 1}]
  puts $out [format "%s: %d port registers, arrivals %.1f to %.1f, worst deviation %.1f at %s (%.1f), %d over 35, %d over 45.5" \
    $name [llength $ports] [tcl::mathfunc::min {*}$port_arrivals] [tcl::mathfunc::max {*}$port_arrivals] \
    $worst_value [lindex $worst 0] [lindex $worst 1] $over35 $over45]
}

# routed clock wire by layer
proc wire_lengths {net lengths_name} {
  upvar $lengths_name lengths
  set wire [$net getWire]
  if {$wire eq "NULL"} return
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
      set last {}
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set layer [[$decoder getLayer] getName]
      lassign [$decoder getPoint] x y
      if {[llength $last] && [lindex $last 0] eq $layer} {
        set length [expr {(abs($x - [lindex $last 1]) + abs($y - [lindex $last 2])) / 1000.0}]
        if {![dict exists $lengths $layer]} { dict set lengths $layer 0.0 }
        dict set lengths $layer [expr {[dict get $lengths $layer] + $length}]
      }
      set last [list $layer $x $y]
    }
  }
}
set lengths [dict create]
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK"} { wire_lengths $net lengths }
}
if {[dict size $lengths]} {
  set total [tcl::mathop::+ {*}[dict values $lengths]]
  set line "clock wire: [format %.0f $total] um,"
  foreach layer [lsort [dict keys $lengths]] {
    append line [format " %s %.0f (%.0f%%)" $layer [dict get $lengths $layer] [expr {100.0 * [dict get $lengths $layer] / $total}]]
  }
  puts $out $line
} else {
  puts $out "clock wire: not routed"
}
close $out
if {$reported == 0} {
  error "clock_report: no clock reaches a register"
}
puts "clock_report: wrote [setting CLOCK_OUT]"
