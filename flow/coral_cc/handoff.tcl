source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_ODB)

set out $::env(HANDOFF_DIR)
set view $::env(HANDOFF_VIEW)
set ::clock_tree_built 1

# The timing model comes from one corner a session, since with both corners loaded the fast model took the slow
# clock-to-output. It is written from the constraints without their drivers and loads, so that the chip's own
# drivers and loads count once. write_timing_model leaves out the derates, and model_fix.tcl times the check arcs
# again with them and with no uncertainty, which the chip adds, and writes a second model with the shortest
# clock-to-output paths for the chip's hold checks.
if {$view eq "liberty"} {
  read_spef $::env(HANDOFF_SPEF)
  read_sdc $::env(HANDOFF_SDC)
  set_propagated_clock [all_clocks]
  set_clock_latency -source 0 [all_clocks]
  set raw $::env(HANDOFF_WORK)/coral_cc_$::env(CORNERS)_written.lib
  write_timing_model -library_name coral_cc_$::env(CORNERS) $raw

  foreach clock [all_clocks] {
    set_clock_uncertainty -setup 0 $clock
    set_clock_uncertainty -hold 0 $clock
  }
  foreach from {core_clk mem_clk} to {mem_clk core_clk} {
    set_clock_uncertainty -setup 0 -from [get_clocks $from] -to [get_clocks $to]
    set_clock_uncertainty -hold 0 -from [get_clocks $from] -to [get_clocks $to]
  }
  source $::env(CORAL_ROOT)/scripts/model_fix.tcl

  # The data inputs' drivers are put back for the transition they give inside the block, and their own delay is
  # taken out of each check value again.
  set ::ideal_arrivals [load_arrivals]
  set drivers 0
  set stream [open $::env(HANDOFF_CONSTRAINTS)]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^set_driving_cell } $line] && ![regexp {\$clock_ports$} $line]} {
      uplevel #0 $line
      incr drivers
    }
  }
  close $stream
  if {!$drivers} {
    error "handoff: no data input drivers in $::env(HANDOFF_CONSTRAINTS)"
  }
  set ::driven_arrivals [load_arrivals]

  set stream [open $raw]
  set text [read $stream]
  close $stream
  lassign [fix_model $text] text checks
  puts "model_fix: $checks check values timed with derates and the data inputs' $drivers driver lines"
  puts "model_fix: check groups without a register check, dropped: [join $::model_dropped {, }]"

  set load [lindex [regexp -inline -line {^set_load (\S+) } [read [set stream [open $::env(HANDOFF_CONSTRAINTS)]]]] 1]
  close $stream
  if {![string is double -strict $load] || $load <= 0} {
    error "handoff: no output load in $::env(HANDOFF_CONSTRAINTS)"
  }
  lassign [output_tables $text coral_cc_$::env(CORNERS)_min $load [list read_spef $::env(HANDOFF_SPEF)]] latest earliest tables
  foreach {name text} [list coral_cc_$::env(CORNERS).lib $latest coral_cc_$::env(CORNERS)_min.lib $earliest] {
    set stream [open $out/$name w]
    puts -nonewline $stream $text
    close $stream
  }
  puts "model_fix: $tables clock-to-output tables given the wire's load slope, and moved to the shortest path for hold"
}

# constraints with each port budget's reference register written out
if {$view eq "sdc"} {
  read_spef $::env(HANDOFF_SPEF)
  read_sdc $::env(HANDOFF_SDC)
  write_sdc -no_timestamp $out/[file tail $::env(HANDOFF_SDC)]
}

if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $out/coral_cc.lef
}
