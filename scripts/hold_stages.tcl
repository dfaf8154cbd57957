proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "hold_stages: setting $name is missing"
  }
  return [string trim $::env($name)]
}

# fast corner only
foreach lib [concat [setting BC_NLDM_LIB_FILES] [setting ADDITIONAL_LIBS]] {
  read_liberty $lib
}
set odb_file [setting HOLD_ODB]
read_db $odb_file
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "hold_stages: $odb_file holds no design"
}
set ::clock_tree_built 1

# parasitics
# The same choice as the hold report: extracted parasitics where given, else the global route's where the database
# holds one, else placement estimates with clock wires as M5, as each repair stage saw them. The port budgets take
# the mean clock arrival when the constraints are read, so they are read after the parasitics.
if {[info exists ::env(HOLD_SPEF)] && $::env(HOLD_SPEF) ne ""} {
  read_spef $::env(HOLD_SPEF)
  set parasitics "extracted [file tail $::env(HOLD_SPEF)]"
} else {
  read_sdc [setting HOLD_SDC]
  set_propagated_clock [all_clocks]
  source $::env(PLATFORM_DIR)/setRC.tcl
  if {[grt::have_routes]} {
    estimate_parasitics -global_routing
    set parasitics "global route estimates"
  } else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "placement estimates, clock wires as M5"
  }
}
read_sdc [setting HOLD_SDC]
set_propagated_clock [all_clocks]

# Every hold repair of the flow frees scan_en from the functional case analysis and repairs the shift paths along
# with the functional ones, so the scan input and scan enable pins are timed here as well.
unset_case_analysis [get_ports scan_en]

# registers by instance
set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}

# endpoint classes, as the hold report names them
proc pin_class {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    switch -regexp -- $pin {
      {^wd_in} { return "macro write data" }
      {^addr_in} { return "macro address" }
      {^ce_in} { return "macro enable" }
      {^we_in} { return "macro write enable" }
      default { return "macro other" }
    }
  }
  set cell [$master getName]
  if {[string match ICG* $cell]} {
    return [expr {$pin in {ENA SE} ? "clock-gate enable" : "other"}]
  }
  if {[string match SDFH* $cell]} {
    switch -- $pin {
      SI { return "scan input" }
      SE { return "scan enable" }
      D { return "flop data" }
    }
    return "other"
  }
  if {$pin eq "D" && [dict exists $::registers [$inst getName]]} {
    return "flop data"
  }
  return "other"
}

# slack of every endpoint
# The timer also counts output pins without loads as endpoints (unused macro read data, the tree's dummy loads),
# which have no check and are left out. An endpoint that no clocked path reaches has no hold slack and is written as
# unconstrained, so that the comparison can count it instead of losing it.
set rows {}
set unloaded 0
set unconstrained 0
set worst ""
foreach pin [sta::endpoints] {
  set name [get_full_name $pin]
  if {[get_property $pin is_port]} {
    set class "output port"
  } elseif {[get_property $pin direction] ne "input"} {
    incr unloaded
    continue
  } else {
    set class [pin_class [sta::sta_to_db_pin $pin]]
  }
  set slack [get_property $pin slack_min]
  if {![string is double -strict $slack]} {
    error "hold_stages: slack of $name is '$slack'"
  }
  if {abs($slack) > 1e6} {
    set slack unconstrained
    incr unconstrained
  } else {
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    set slack [format %.2f $slack]
  }
  lappend rows [list $class $name $slack]
}
if {![llength $rows]} {
  error "hold_stages: $odb_file has no timing endpoints"
}
if {$unconstrained == [llength $rows]} {
  error "hold_stages: no endpoint of $odb_file has a hold check"
}

set out_file [setting HOLD_OUT]
set out [open $out_file w]
puts $out "database\t[file normalize $odb_file]\tcorner fast\tparasitics $parasitics"
foreach row [lsort -index 1 $rows] {
  puts $out [join $row \t]
}
puts $out "endpoints\t[llength $rows]"
close $out
puts "hold_stages: [llength $rows] endpoints, $unconstrained unconstrained, $unloaded unloaded outputs left out,\
  worst hold slack [format %.2f $worst] ps, wrote $out_file"
