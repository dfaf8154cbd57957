proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "crossing_report: setting $name is missing"
  }
  return [string trim $::env($name)]
}

# one corner a session, as sign-off times them
if {[llength [setting CORNERS]] != 1} {
  error "crossing_report: CORNERS names [llength [setting CORNERS]] corners, not one"
}
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner [setting CORNERS]
set odb_file [setting CROSSING_ODB]
read_db $odb_file
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "crossing_report: $odb_file holds no design"
}

# The port budgets take the mean clock arrival when the constraints are read, so the parasitics come first.
read_spef -corner $corner [setting CROSSING_SPEF]
set ::clock_tree_built 1
read_sdc [setting CROSSING_SDC]
set_propagated_clock [all_clocks]

set macros [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [$inst getName] 1
  }
}

proc endpoint_kind {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  set name [get_full_name $pin]
  return [expr {[dict exists $::macros [string range $name 0 [string last / $name]-1]] ? "macro" : "flop"}]
}

proc stats {label values} {
  set count [llength $values]
  if {$count == 0} {
    return [format "%-44s none" $label]
  }
  set sorted [lsort -real $values]
  return [format "%-44s %5d  worst %7.1f  p10 %7.1f  median %7.1f ps" $label $count [lindex $sorted 0] \
    [lindex $sorted [expr {int($count * 0.1)}]] [lindex $sorted [expr {$count / 2}]]]
}

# worst path to each endpoint, by launching clock, check and endpoint kind
set lines {}
set empty {}
foreach {from to} {mem_clk core_clk core_clk mem_clk} {
  foreach delay {max min} {
    set check [expr {$delay eq "max" ? "setup" : "hold"}]
    set slacks [dict create macro {} flop {} port {}]
    set paths [find_timing_paths -path_delay $delay -corner $corner -from [get_clocks $from] -to [get_clocks $to] \
      -group_path_count 1000000 -endpoint_path_count 1]
    foreach path $paths {
      dict lappend slacks [endpoint_kind [get_property $path endpoint]] [get_property $path slack]
    }
    if {![llength [dict get $slacks macro]] && ![llength [dict get $slacks flop]]} {
      lappend empty "$check $from->$to"
    }
    foreach kind {macro flop port} {
      lappend lines [stats "$corner $check $from->$to $kind" [dict get $slacks $kind]]
    }
  }
}

set out_file [setting CROSSING_OUT]
set out [open $out_file w]
puts $out "crossing report, corner $corner, [file tail $odb_file], parasitics [file tail [setting CROSSING_SPEF]]"
puts $out [join $lines \n]
close $out
puts [join $lines \n]

# Both directions carry register paths at both checks, so a direction without a path to a register or macro means
# lost clocks or constraints, not a clean crossing.
if {[llength $empty]} {
  error "crossing_report: no path to a register or macro for [join $empty {, }]"
}
puts "crossing_report: wrote $out_file"
