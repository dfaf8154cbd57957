# Scan-enable report: the setup and hold paths from the scan_en port to the SE pin of every scan flop and every clock
# gate, under one mode's constraints, at one corner.
#
# Settings (environment): SCAN_ENABLE_ODB (database), SCAN_ENABLE_SDC (constraints), SCAN_ENABLE_CORNER (SS or FF),
# SCAN_ENABLE_OUT (report file) and SCAN_ENABLE_SPEF (extracted parasitics). Without parasitics the clocks stay ideal
# and placement estimates price the wires, for a database before the clock tree; the flow builds the scan_en buffer
# tree after the clock tree, so there the report judges only that every SE pin is timed and gives the slack unjudged.
# The flow's environment gives the Liberty lists. The report fails when an SE pin has no timed setup or hold path from
# scan_en (a port under case analysis or without an input delay gives none) or, with parasitics, when a slack is
# negative; a missing input stops it.

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "scan_enable_report: setting $name is missing"
  }
  return [string trim $::env($name)]
}

set corner [setting SCAN_ENABLE_CORNER]
switch -- $corner {
  SS { set libs [setting WC_NLDM_LIB_FILES] }
  FF { set libs [setting BC_NLDM_LIB_FILES] }
  default { error "scan_enable_report: corner $corner is not SS or FF" }
}
foreach lib [concat $libs [setting ADDITIONAL_LIBS]] {
  read_liberty $lib
}
read_db [setting SCAN_ENABLE_ODB]
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "scan_enable_report: [setting SCAN_ENABLE_ODB] holds no design"
}
set spef ""
if {[info exists ::env(SCAN_ENABLE_SPEF)]} {
  set spef [string trim $::env(SCAN_ENABLE_SPEF)]
}
if {$spef ne ""} {
  set ::clock_tree_built 1
  read_sdc [setting SCAN_ENABLE_SDC]
  set_propagated_clock [all_clocks]
  read_spef $spef
  set parasitics "extracted, [file tail $spef], propagated clocks"
} else {
  read_sdc [setting SCAN_ENABLE_SDC]
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimates, ideal clocks"
}

# SE pins of the scan flops and the clock gates, counted against the database's instances
set flops 0
set gates 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr flops
  } elseif {[string match ICG* $master]} {
    incr gates
  }
}
if {!$flops || !$gates} {
  error "scan_enable_report: $flops scan flops and $gates clock gates in the database"
}
set se_pins {}
foreach pin [get_pins */SE] {
  if {[regexp {^(SDFH|ICG)} [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend se_pins $pin
  }
}
if {[llength $se_pins] != $flops + $gates} {
  error "scan_enable_report: [llength $se_pins] SE pins found for $flops scan flops and $gates clock gates"
}
set port [get_ports scan_en]

set failures {}
set lines {}
foreach {side kind} {max setup min hold} {
  set ends [dict create]
  set worst ""
  set worst_pin ""
  foreach end [find_timing_paths -from $port -to $se_pins -path_delay $side -group_path_count 1000000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [get_full_name [$end pin]]
    set slack [$end slack]
    dict set ends $pin $slack
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_pin $pin
    }
  }
  set missing [expr {[llength $se_pins] - [dict size $ends]}]
  if {$missing} {
    set unreached {}
    foreach pin $se_pins {
      if {![dict exists $ends [get_full_name $pin]]} { lappend unreached [get_full_name $pin] }
      if {[llength $unreached] == 3} break
    }
    lappend failures "$kind: $missing of [llength $se_pins] SE pins have no timed path from scan_en ([join $unreached {, }])"
  }
  if {$worst eq ""} {
    lappend lines [format "%-6s no path from scan_en" $kind]
    continue
  }
  set worst_ps [expr {$worst * 1e12}]
  if {$worst < 0 && $spef ne ""} {
    lappend failures [format "%s: worst slack %.1f ps at %s" $kind $worst_ps $worst_pin]
  }
  set negative 0
  dict for {pin slack} $ends {
    if {$slack < 0} { incr negative }
  }
  lappend lines [format "%-6s %d of %d SE pins timed, worst slack %.1f ps at %s, %d negative" $kind [dict size $ends] \
    [llength $se_pins] $worst_ps $worst_pin $negative]
}

set chan [open [setting SCAN_ENABLE_OUT] w]
puts $chan "scan_en paths at $corner, [file tail [setting SCAN_ENABLE_SDC]], [file tail [setting SCAN_ENABLE_ODB]], $parasitics"
puts $chan "endpoints: SE pins of $flops scan flops and $gates clock gates"
foreach line $lines {
  puts $chan $line
}
if {[llength $failures]} {
  foreach failure $failures {
    puts $chan "FAIL $failure"
  }
} else {
  if {$spef ne ""} {
    puts $chan "PASS every SE pin timed from scan_en, setup and hold met"
  } else {
    puts $chan "PASS every SE pin timed from scan_en; slack not judged before the scan_en buffer tree"
  }
}
close $chan
foreach failure $failures {
  puts "scan_enable_report: FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "scan_enable_report: PASS, see [setting SCAN_ENABLE_OUT]"
