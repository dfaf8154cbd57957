# Closing stage on the final database of the threshold swap: the last port-register clock and setup misses, mended
# with few cells, and only the changed nets routed again.
#
# 1. Port registers whose clock arrives more than CLOSE_PORT_LATE after their clock's mean over all registers, and
#    whose clock pin hangs on a leaf-balancing buffer (leaf_delay_*) of the clock-tree hook, lose that buffer: its
#    loads go onto its input net. The hook delayed those leaves on the placement estimate, and their routed wires were
#    slower than that estimate, so the delay overshot.
# 2. Setup, then hold, repaired by the resizer with small margins, the extracted parasitics on every unchanged net.
# 3. Unchanged cells held in place, new and resized cells legalized, the changed nets routed again from their guides.
#
# Settings (environment): CLOSE_IN, CLOSE_SPEF, CLOSE_OUT, CLOSE_PORT_LATE, CLOSE_SETUP_MARGIN, CLOSE_HOLD_MARGIN,
# CLOSE_ROUTE_TRIES.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CLOSE_IN)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(CLOSE_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(CORAL_SDC)
# scan shift paths are repaired with the functional ones, scan_en at the early end of its shift budget (cts_post.tcl)
unset_case_analysis [get_ports scan_en]
set_input_delay -min 0 {*}[at_mean_arrival core_clk] [get_ports scan_en]

proc fail {message} {
  error "close: $message"
}

set block [ord::get_db_block]
proc figures {when} {
  puts "close: $when, setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps,\
    setup TNS [format %.1f [total_negative_slack -max]] ps"
}
figures start

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK}} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

remove_fillers
source [file join [file dirname [info script]] global_route_pre.tcl]
global_route -start_incremental

# 1. late port registers
# A register is on a port path when an input port other than a clock, a scan port or test_mode reaches its data pin,
# or when it starts a path to an output port other than a scan output (as in the clock report).
set skip {^(scan_|test_mode)}
set inputs [lmap port [all_inputs -no_clocks] {if {[regexp $skip [get_full_name $port]]} continue; set port}]
set outputs [lmap port [all_outputs] {if {[regexp $skip [get_full_name $port]]} continue; set port}]
set port_cells [dict create]
foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
  dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
}
foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
  if {[get_property $pin is_port]} continue
  dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
}
if {![dict size $port_cells]} {
  fail "no port registers found"
}

# the slow corner's arrivals (the first corner read), as the clock report gives them
proc clock_arrivals {clock} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} continue
    lappend arrivals [list $pin [expr {double($arrival)}]]
  }
  if {![llength $arrivals]} {
    fail "no register arrival for clock $clock"
  }
  return $arrivals
}
proc mean_of {arrivals} {
  return [expr {[tcl::mathop::+ {*}[lmap entry $arrivals {lindex $entry 1}]] / [llength $arrivals]}]
}

set removed {}
set late_kept 0
foreach clock {core_clk mem_clk} {
  set arrivals [clock_arrivals $clock]
  set mean [mean_of $arrivals]
  set leaves [dict create]
  foreach entry $arrivals {
    lassign $entry pin arrival
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {![dict exists $port_cells $cell] || $arrival - $mean <= $::env(CLOSE_PORT_LATE)} continue
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    set driver_cell [get_full_name [get_cells -of_objects $driver]]
    puts [format "close: %s port register %s at %+.1f ps from the mean (%.1f ps), clock from %s" $clock $cell \
      [expr {$arrival - $mean}] $mean $driver_cell]
    if {[string match leaf_delay_* $driver_cell]} {
      dict set leaves $driver_cell 1
    } else {
      incr late_kept
    }
  }
  # The buffer's driver and every load of its input and output nets go onto a net of a new name, so that the
  # extracted parasitics, read again below, leave the new net to its global-route estimate.
  foreach name [dict keys $leaves] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      fail "no instance $name"
    }
    set in_net [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm Y] getNet]
    if {[llength [$in_net getBTerms]] || [llength [$out_net getBTerms]]} {
      fail "$name is next to a port"
    }
    set net [odb::dbNet_create $block close_[$in_net getName]]
    if {$net eq "NULL"} {
      fail "no new net for [$in_net getName]"
    }
    $net setSigType CLOCK
    if {[$in_net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule [$in_net getNonDefaultRule]
    }
    set moved 0
    foreach iterm [concat [$in_net getITerms] [$out_net getITerms]] {
      if {[$iterm getInst] eq $inst} continue
      $iterm disconnect
      $iterm connect $net
      incr moved
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
    set in_name [$in_net getName]
    odb::dbNet_destroy $in_net
    lappend removed $name
    puts "close: $name removed; the $moved pins of $in_name and of its output net are on [$net getName]"
  }
}
puts "close: [llength $removed] leaf-balancing buffers removed; $late_kept late port registers hang on other drivers and\
  keep them"

# The new nets get their global routes here, since the estimate below needs a route for every net (EST-0005), and a
# second incremental round follows the repair.
global_route -end_incremental -allow_congestion
global_route -start_incremental

# 2. repair
# The changed nets are timed on their incremental global route, every other net on its extracted parasitics, read
# again after the estimate (as in the repair stage).
estimate_parasitics -global_routing
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(CLOSE_SPEF)
}
foreach clock {core_clk mem_clk} {
  set arrivals [clock_arrivals $clock]
  set mean [mean_of $arrivals]
  set worst 0.0
  foreach entry $arrivals {
    lassign $entry pin arrival
    if {[dict exists $port_cells [get_full_name [get_cells -of_objects $pin]]]} {
      set worst [expr {max($worst, abs($arrival - $mean))}]
    }
  }
  puts [format "close: %s port registers within %.1f ps of the mean after the removal, on the estimate" $clock $worst]
}
figures "after the removal, on the estimate"
repair_timing -setup -setup_margin $::env(CLOSE_SETUP_MARGIN) -skip_buffer_removal -verbose
figures "after the setup repair"
repair_timing -hold -hold_margin $::env(CLOSE_HOLD_MARGIN) -verbose
figures "after the hold repair"

# 3. placement and routing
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
check_placement -verbose

set added 0
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr added
  } elseif {[dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    incr changed_cells
  }
}
puts "close: $added cells added, [llength $removed] removed, $changed_cells resized or moved"

proc destroy_wires {nets} {
  set count 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}
set touched {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    lappend touched $net
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[dict get $before [$inst getName]] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      lappend touched $net
      break
    }
  }
}
puts "close: [llength $touched] nets changed, [destroy_wires $touched] of them lose their wires"
set congestion_report $::env(REPORTS_DIR)/close_congestion.rpt
file delete -force $congestion_report
global_route -end_incremental -allow_congestion -congestion_report_file $congestion_report
if {[file exists $congestion_report]} {
  set congested 0
  set stream [open $congestion_report]
  foreach line [split [read $stream] "\n"] {
    if {[string match "violation type:*" $line]} {
      incr congested
    }
  }
  close $stream
  puts "close: incremental global route ends with $congested congested regions"
} else {
  puts "close: the incremental global route wrote no congestion report; its GRT-0115 warning above, if any, says it ended congested"
}

# On DRT-1231 (a pin without an access point, on a net that kept its wires) the nets of the named pins lose their
# wires too and the route runs again, up to CLOSE_ROUTE_TRIES routes in all.
set_propagated_clock [all_clocks]
set route_args [list -output_drc $::env(REPORTS_DIR)/close_route_drc.rpt -droute_end_iter 64 -verbose 1]
for {set try 1} {1} {incr try} {
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$route_args} message]
  set output [utl::teeStringEnd]
  if {!$failed} {
    puts "close: detailed route done at try $try"
    break
  }
  set stuck {}
  foreach {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $output] {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} [string range $pin 0 [expr {$slash - 1}]]]]
    }
    if {$inst eq "NULL"} {
      fail "no instance for pin $pin of DRT-1231"
    }
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    if {$net ne "NULL"} {
      lappend stuck $net
    }
  }
  if {![llength $stuck]} {
    fail "detailed route failed without DRT-1231 pins: $message"
  }
  if {$try >= $::env(CLOSE_ROUTE_TRIES)} {
    fail "detailed route failed at try $try: $message"
  }
  puts "close: DRT-1231 at try $try on [llength $stuck] pins, their nets lose their wires: [lmap net $stuck {$net getName}]"
  destroy_wires $stuck
}
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

orfs_write_db $::env(CLOSE_OUT)
