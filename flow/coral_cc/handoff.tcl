source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_ODB)

set out $::env(HANDOFF_DIR)
set view $::env(HANDOFF_VIEW)
set ::clock_tree_built 1

# The timing model comes from one corner a session, since with both corners loaded the fast model took the slow
# clock-to-output. write_timing_model runs on the constraints without their drivers and loads, and model_fix.tcl
# then times its arcs again under the constraints, less what the chip's timer will give its own drivers.
if {$view eq "liberty"} {
  read_spef $::env(HANDOFF_SPEF)
  read_sdc $::env(HANDOFF_SDC)
  set_propagated_clock [all_clocks]
  set_clock_latency -source 0 [all_clocks]
  set corner $::env(CORNERS)
  set raw $::env(HANDOFF_WORK)/coral_cc_${corner}_written.lib
  write_timing_model -library_name coral_cc_$corner $raw

  # the chip's drivers into the model's pins, in a session of sta
  set drivers $::env(HANDOFF_WORK)/drivers_$corner.txt
  set ::env(MODEL_LIBS) $::env(HANDOFF_LIBS)
  set ::env(MODEL_LIB) $raw
  set ::env(MODEL_NETLIST) $::env(HANDOFF_NETLIST)
  set ::env(MODEL_SDC) $::env(HANDOFF_CONSTRAINTS)
  set ::env(MODEL_WORK) $::env(HANDOFF_WORK)
  set ::env(MODEL_OUT) $drivers
  set log [exec sta -no_init -exit $::env(CORAL_ROOT)/scripts/model_drivers.tcl 2>@1]
  puts [lindex [split [string trim $log] "\n"] end]

  foreach clock [all_clocks] {
    set_clock_uncertainty -setup 0 $clock
    set_clock_uncertainty -hold 0 $clock
  }
  foreach from {core_clk mem_clk} to {mem_clk core_clk} {
    set_clock_uncertainty -setup 0 -from [get_clocks $from] -to [get_clocks $to]
    set_clock_uncertainty -hold 0 -from [get_clocks $from] -to [get_clocks $to]
  }
  set stream [open $::env(HANDOFF_CONSTRAINTS)]
  set constraints [read $stream]
  close $stream
  set driver_lines [regexp -all -inline -line {^set_driving_cell .*$} $constraints]
  set load [lindex [regexp -inline -line {^set_load (\S+) } $constraints] 1]
  if {![llength $driver_lines] || ![string is double -strict $load] || $load <= 0} {
    error "handoff: no drivers or no output load in $::env(HANDOFF_CONSTRAINTS)"
  }
  foreach line $driver_lines {
    uplevel #0 $line
  }

  source $::env(CORAL_ROOT)/scripts/model_fix.tcl
  read_drivers $drivers
  set stream [open $raw]
  set text [read $stream]
  close $stream
  lassign [fix_checks $text] text checks
  puts "model_fix: $checks check values timed with derates and [llength $driver_lines] driver lines"
  puts "model_fix: check groups without a register check, dropped: [join $::model_dropped {, }]"
  lassign [fix_outputs $text coral_cc_${corner}_min $load [list read_spef $::env(HANDOFF_SPEF)]] latest earliest tables
  foreach {name text} [list coral_cc_$corner.lib $latest coral_cc_${corner}_min.lib $earliest] {
    set stream [open $out/$name w]
    puts -nonewline $stream $text
    close $stream
  }
  puts "model_fix: $tables clock-to-output tables timed again, from the longest paths and from the shortest for hold"
}

# Constraints with each port budget's reference register written out, one corner a session, since the register
# nearest the mean arrival is chosen for the corners loaded: from both corners at once, the fast corner's setup read
# 2 ps off sign-off's on the final database of run signoff-9.
if {$view eq "sdc"} {
  read_spef $::env(HANDOFF_SPEF)
  read_sdc $::env(HANDOFF_SDC)
  write_sdc -no_timestamp $out/[file rootname [file tail $::env(HANDOFF_SDC)]]_$::env(CORNERS).sdc
}

# The abstract obstructs every layer over the whole block but leaves the monitor's keep-out open below M5, so that
# the chip can place the monitor there and wire it on M1 to M4.
if {$view eq "lef"} {
  set written $::env(HANDOFF_WORK)/coral_cc_written.lef
  write_abstract_lef -bloat_occupied_layers $written
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set width [expr {double([$die dx]) / $micron}]
  set height [expr {double([$die dy]) / $micron}]
  set keepout 15.0
  set whole [format {^(\s+)RECT\s+0 0 %g %g ;$} $width $height]
  set lines {}
  set in_obstruction 0
  set layer ""
  set cut 0
  set stream [open $written]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^\s+OBS$} $line]} { set in_obstruction 1 }
    if {$in_obstruction && [regexp {^\s+LAYER (\S+) ;$} $line -> layer]} {}
    if {$in_obstruction && ![regexp {^M[5-9]$} $layer] && [regexp $whole $line -> indent]} {
      lappend lines [format "%sRECT  0 0 %g %g ;" $indent $width [expr {$height - $keepout}]]
      lappend lines [format "%sRECT  0 %g %g %g ;" $indent [expr {$height - $keepout}] [expr {$width - $keepout}] $height]
      incr cut
      continue
    }
    lappend lines $line
  }
  close $stream
  if {$cut < 4} {
    error "handoff: the keep-out was cut from $cut obstruction layers of [file tail $written]"
  }
  set stream [open $out/coral_cc.lef w]
  puts -nonewline $stream [join $lines "\n"]
  close $stream
  puts "handoff: keep-out left open on $cut obstruction layers"
}
