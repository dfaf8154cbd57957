source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_IN)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)

# The kit has one extraction rule set, so both corners read the same extracted parasitics. Each corner reads them
# in its own right, since one read left fast-corner hold a few picoseconds off sign-off's.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
# The port budgets take the mean clock arrival when the constraints are read, so the parasitics come first: read the
# other way round, three port-fed endpoints of run signoff-9 read 7 ps more hold slack here than at sign-off (run hold-2).
set ::clock_tree_built 1
read_sdc $::env(CORAL_SDC)

# The scan shift paths are repaired together with the functional ones, as after the clock tree, scan_en with the
# early end of its shift budget (cts_post.tcl).
unset_case_analysis [get_ports scan_en]
set_input_delay -min 0 {*}[at_mean_arrival core_clk] [get_ports scan_en]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# cells and nets as routed, to find what the repair and the clock-driver sizing below change
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# the pins of each routed net, to find the nets that the repair changes
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK}} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# Global route follows every change from here, the clock-driver sizing too. Clock nets keep the layers of the first
# route (global_route_pre.tcl).
remove_fillers
source [file join [file dirname [info script]] global_route_pre.tcl]
global_route -start_incremental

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

# Nets that the repair changes are timed on their incremental global route. Without an estimate the resizer timed
# them with no wire at all (EST-0027): in run signoff-5 its own view reached +35 ps and the second route gave
# -13.9 ps. The extracted parasitics are read again afterwards, so every other net keeps them. This comes after the
# clock-driver sizing, because a cell replaced after the estimate stopped the repair with EST-0104 (inconsistent
# parasitics state).
estimate_parasitics -global_routing
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}

# repair
# The routed wires of some high-fanout nets slew past the library's 320 ps, so the slew repair comes first. It aims
# 15% under the slew limit and 10% under the capacitance limit, since the full second route of run eco-1 moved slews
# by up to 9% (34 pins up to 349 ps in run signoff-2, after a repair without margin).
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

# routing
# ECO_ROUTE_SCOPE says which nets lose their wires and go back to their guides:
# - changed: only the nets whose pins the repair changed, or whose cells it resized or moved. The route of the 2,065
#   changed nets of signoff-6's repair spent over 30 minutes at 6 threads in the router's first pass and had done 20%
#   of it (trial eco-3), where the full first pass of a whole route takes 8 minutes at 14 threads, and earlier routes
#   of this kind stopped with DRT-1231 (runs eco-1, signoff-3 and eco-2).
# - signal: every signal net, and the clock nets that the repair changed. Every other clock net keeps the wires that
#   its extracted parasitics came from, so that the second route does not move the clock arrivals that the repair
#   timed against. In run signoff-6 the full second route cost 45 ps against the repair's own view, and its worst
#   path was captured by a gated clock 51 ps early.
# - all: every signal and clock net (runs signoff-4 to signoff-6).
# On DRT-1231 (a pin without an access point, on a net that kept its wires), the nets of the named pins lose their
# wires too and the route runs again, up to ECO_ROUTE_TRIES routes in all; the next try after that puts every signal
# and clock net back to its guides.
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

set touched [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set touched $name $net
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[dict get $before [$inst getName]] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      dict set touched $name $net
      break
    }
  }
}

proc routed_nets {block} {
  return [lmap net [$block getNets] {if {[$net getSigType] ni {SIGNAL CLOCK}} continue; set net}]
}
set scope $::env(ECO_ROUTE_SCOPE)
switch -- $scope {
  changed {
    set stripped [dict values $touched]
  }
  signal {
    set stripped [lmap net [routed_nets $block] {
      if {[$net getSigType] eq "CLOCK" && ![dict exists $touched [$net getName]]} continue
      set net
    }]
  }
  all {
    set stripped [routed_nets $block]
  }
  default {
    error "eco: ECO_ROUTE_SCOPE $scope is not changed, signal or all"
  }
}
set kept_clock 0
foreach net [routed_nets $block] {
  if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL" && [lsearch -exact $stripped $net] < 0} {
    incr kept_clock
  }
}
puts "eco: scope $scope, [dict size $touched] changed nets, [destroy_wires $stripped] of [llength $stripped] nets lose\
  their wires (the others had none left after the repair), $kept_clock clock nets keep theirs"
# With the nets between tree buffers on M5 to M7 and the unchanged clock nets' routed wires kept, this route ended congested
# (GRT-0116) in run signoff-10 and stopped the stage. The detailed route below resolves a small overflow, and sign-off's
# routing and DRC checks hold what it leaves, so the global route may end congested. Its report gives the overflow.
set congestion_report $::env(REPORTS_DIR)/eco_congestion.rpt
file delete -force $congestion_report
global_route -end_incremental -allow_congestion -congestion_report_file $congestion_report
# In its incremental mode the router wrote no such report in run signoff-10 (its warning GRT-0115 gives the
# congestion), so a missing report is said as such and not counted as none.
if {[file exists $congestion_report]} {
  set congested 0
  set stream [open $congestion_report]
  foreach line [split [read $stream] "\n"] {
    if {[string match "violation type:*" $line]} {
      incr congested
    }
  }
  close $stream
  puts "eco: incremental global route ends with $congested congested regions"
} else {
  puts "eco: the incremental global route wrote no congestion report; its GRT-0115 warning above, if any, says it ended congested"
}

set_propagated_clock [all_clocks]
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1]
for {set try 1} {1} {incr try} {
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$route_args} message]
  set output [utl::teeStringEnd]
  if {!$failed} {
    puts "eco: detailed route done at try $try"
    break
  }
  set stuck {}
  foreach {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $output] {
    # The database keeps the escapes of the names as the router prints them.
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} [string range $pin 0 [expr {$slash - 1}]]]]
    }
    if {$inst eq "NULL"} {
      error "eco: no instance for pin $pin of DRT-1231"
    }
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    if {$net ne "NULL"} {
      lappend stuck $net
    }
  }
  if {![llength $stuck]} {
    error "eco: detailed route failed without DRT-1231 pins: $message"
  }
  if {$try > $::env(ECO_ROUTE_TRIES)} {
    error "eco: detailed route failed after every wire went back to its guide: $message"
  } elseif {$try < $::env(ECO_ROUTE_TRIES)} {
    puts "eco: DRT-1231 at try $try on [llength $stuck] pins, their nets lose their wires: [lmap net $stuck {$net getName}]"
    destroy_wires $stuck
  } else {
    puts "eco: DRT-1231 at try $try, [destroy_wires [routed_nets $block]] signal and clock nets go back to their guides"
  }
}
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

orfs_write_db $::env(ECO_OUT)
