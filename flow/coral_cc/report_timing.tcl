source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_ODB)

# Extracted parasitics and propagated clocks on a routed database, else placement estimates with ideal clocks. The
# port budgets take the mean clock arrival when the constraints are read, so the parasitics come first: read the
# other way round, the fast corner's hold read 5 ps better than sign-off's on the final database of run signoff-9.
if {[info exists ::env(REPORT_SPEF)]} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(REPORT_SPEF)
  }
  set ::clock_tree_built 1
  read_sdc $::env(CORAL_SDC)
} else {
  read_sdc $::env(CORAL_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# setup slack by capturing clock at the session's first corner
set ::main_corner [lindex $::env(CORNERS) 0]
proc clock_slack {clock} {
  set worst 0.0
  set total 0.0
  set count 0
  foreach path [find_timing_paths -path_delay max -corner $::main_corner -to [get_clocks $clock] -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max 0.0] {
    set slack [get_property $path slack]
    set worst [expr {min($worst, $slack)}]
    set total [expr {$total + $slack}]
    incr count
  }
  return [format "%-9s WNS %8.1f ps  TNS %10.1f ps  %5d failing endpoints" $clock $worst $total $count]
}

proc worst_path {label args} {
  set paths [find_timing_paths -path_delay max -corner $::main_corner {*}$args]
  if {![llength $paths]} {
    puts "$label: no path"
    return
  }
  set path [lindex [lsort -real -index 1 [lmap path $paths {list $path [get_property $path slack]}]] 0 0]
  puts [format "%s: slack %.1f ps, from %s to %s" $label [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  report_checks -path_delay max -corner $::main_corner -format full_clock_expanded -fields {cap slew fanout} -digits 1 \
    -from [get_property $path startpoint] -to [get_property $path endpoint]
}

puts "timing at the $::main_corner corner, [file tail $::env(REPORT_ODB)]"
foreach clock {core_clk mem_clk} {
  puts [clock_slack $clock]
}
report_worst_slack -max -digits 1
report_tns -digits 1
foreach corner $::env(CORNERS) {
  puts [format "corner %s: worst setup slack %.2f ps, worst hold slack %.2f ps" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

worst_path "replay loop" -from [get_pins -hierarchical u_replay_loop/*/CLK] -to [get_pins -hierarchical u_replay_loop/*/D]
worst_path "tag to bank" -from [get_pins u_tag_ram.u_macro/clk] -to [get_pins {u_bank*.u_macro/addr_in* u_bank*.u_macro/ce_in}]
worst_path "bank to collector" -from [get_pins u_bank*.u_macro/clk] -to [get_pins u_collector*/D]
worst_path "worst overall"

# cells and threshold voltages
set count 0
set slvt 0
set area 0.0
foreach inst [get_cells *] {
  set cell [get_property $inst ref_name]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $cell] || [string match fakeram* $cell]} continue
  incr count
  if {[string match *_ASAP7_75t_SL $cell]} {
    incr slvt
  }
}
puts [format "standard cells %d, SLVT %d (%.1f%%)" $count $slvt [expr {100.0 * $slvt / $count}]]
report_design_area
