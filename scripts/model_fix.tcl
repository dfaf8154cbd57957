# write_timing_model sets the SDC's derates aside, so its setup and hold arcs are nominal, and a chip that derates the
# model's cells can't put the block's 5% on them, because a check arc is no cell delay. Each check value is timed
# again here with the block's derates (data late and capture clock early for setup, the other way round for hold),
# with no uncertainty, and with the port's driver for the transition that it gives inside the block. The driver's
# own delay, which OpenSTA puts on the net from the port, is taken out again, since the chip times its own driver.

source [file join [file dirname [info script]] model_arcs.tcl]

# latest and earliest arrival at the loads of each input port, by edge
proc load_arrivals {} {
  sta::find_timing -full_update
  set found {}
  foreach port [all_inputs] {
    set loads {}
    set bterm [[ord::get_db_block] findBTerm [get_name $port]]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads [sta::find_pin [$iterm getName]]
        }
      }
    }
    foreach edge {rise fall} {
      foreach side {max min} {
        set values [lmap pin $loads {expr {$pin eq "NULL" ? "" : [get_property $pin arrival_${side}_$edge]}}]
        set values [lmap value $values {expr {[string is double -strict $value] && abs($value) < 1e9 ? $value : [continue]}}]
        if {[llength $values]} {
          dict set found [get_name $port] $edge $side [tcl::mathfunc::$side {*}$values]
        }
      }
    }
  }
  return $found
}

# the driver's own delay at an input, from the arrivals at its loads without and with the driver
proc driver_delay {port edge side} {
  foreach arrivals {::ideal_arrivals ::driven_arrivals} {
    if {![dict exists [set $arrivals] $port $edge $side]} {
      error "model_fix: no arrival at the loads of $port"
    }
  }
  return [expr {[dict get $::driven_arrivals $port $edge $side] - [dict get $::ideal_arrivals $port $edge $side]}]
}

# Setup or hold value of one input edge against a clock, in ps; empty where no check is reached. The session's
# uncertainty must be zero, since the chip adds its own.
proc check_value {kind port clock edge} {
  set delay [expr {$kind eq "setup" ? "max" : "min"}]
  set worst ""
  foreach end [find_timing_paths -${edge}_from [get_ports $port] -path_delay $delay -group_path_count 100000 \
                 -endpoint_path_count 1] {
    if {![$end is_check] || [get_name [$end target_clk]] ne $clock} continue
    set data [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
    set required [relative_required $end]
    set value [expr {[ps [expr {$kind eq "setup" ? $data - $required : $required - $data}]] \
      + ($kind eq "setup" ? -1 : 1) * [driver_delay $port $edge $delay]}]
    if {$worst eq "" || $value > $worst} {
      set worst $value
    }
  }
  return $worst
}

# The model text with every check value timed again. Returns the text and the number of values. A check group whose
# port reaches no register check is dropped: write_timing_model makes a setup arc of the reset pins' internal
# max-delay bound, which the chip must not time against its clock, since the resets are asynchronous.
proc fix_model {text} {
  set ::model_dropped {}
  set checks 0
  set result ""
  set index 0
  while {[regexp -indices -start $index {pin\("([^"]+)"\) \{} $text found name]} {
    set port [string range $text {*}$name]
    set open [string first "\{" $text [lindex $found 0]]
    set pin [group_text $text $open]
    set end [expr {$open + [string length $pin]}]
    append result [string range $text $index [expr {$open - 1}]]

    set fixed ""
    set position 0
    while {[set start [string first "timing() \{" $pin $position]] >= 0} {
      append fixed [string range $pin $position [expr {$start - 1}]]
      set brace [string first "\{" $pin $start]
      set position [expr {$brace + [string length [group_text $pin $brace]]}]
      set group [string range $pin $start [expr {$position - 1}]]
      regexp {related_pin\s*:\s*"([^"]+)";} $group -> clock
      regexp {timing_type\s*:\s*(\w+);} $group -> type
      if {$type in {setup_rising hold_rising}} {
        set kind [lindex [split $type _] 0]
        foreach edge {rise fall} {
          set pattern [format {(%s_constraint\(scalar\)\s*\{\s*values\(")([-0-9.eE]+)("\);)} $edge]
          if {![regexp $pattern $group]} continue
          set value [check_value $kind $port $clock $edge]
          if {$value eq ""} {
            lappend ::model_dropped "$port $kind"
            set group ""
            break
          }
          regsub $pattern $group "\\1[format %.3f $value]\\3" group
          incr checks
        }
      }
      append fixed $group
    }
    append fixed [string range $pin $position end]
    append result $fixed
    set index $end
  }
  append result [string range $text $index end]
  return [list $result $checks]
}

# Output tables. write_timing_model gives each output one table, from its longest path, and takes the table's load
# dependence from the driver cell alone. An output with a shorter path besides (a port gated by the reset, say) then
# reads late in the chip's hold checks, and one whose driver sits behind a long wire inside the block reads too
# little of the chip's load. Each output's arrival is timed here without derates, as the tables are, with no load
# and with the load of the constraints. The table gains the slope that the wire adds, and the model for hold checks
# has each clock-to-output table moved down by the spread between the longest and the shortest arrival.

proc port_arrivals {} {
  sta::find_timing -full_update
  set found {}
  foreach port [all_outputs] {
    set pin [sta::get_port_pin $port]
    foreach edge {rise fall} {
      foreach side {max min} {
        set value [get_property $pin arrival_${side}_$edge]
        if {![string is double -strict $value] || abs($value) > 1e6} {
          error "model_fix: no arrival at output [get_name $port]"
        }
        dict set found [get_name $port] $edge $side $value
      }
    }
  }
  return $found
}

# the table's values moved by a constant and a slope in ps/fF
proc move_table {pin edge offset slope} {
  set pattern [format {(cell_%s\(\w+\)\s*\{\s*index_1\(")([^"]+)("\);\s*values\(")([^"]+)("\);)} $edge]
  set moved ""
  set position 0
  set count 0
  while {[regexp -indices -start $position $pattern $pin whole head axis middle values]} {
    set loads [split [string map {" " ""} [string range $pin {*}$axis]] ,]
    set numbers [split [string map {" " ""} [string range $pin {*}$values]] ,]
    append moved [string range $pin $position [expr {[lindex $values 0] - 1}]]
    append moved [join [lmap load $loads number $numbers {format %.5f [expr {$number + $offset + $slope * $load}]}] ","]
    set position [expr {[lindex $values 1] + 1}]
    incr count
  }
  append moved [string range $pin $position end]
  return [list $moved $count]
}

# The two models' texts and the number of tables moved. load is the constraints' output load in fF, and reload a
# command that reads the parasitics again, since OpenSTA times a load set after them wrongly until then.
proc output_tables {text library load reload} {
  foreach type {cell_delay net_delay} {
    set_timing_derate -early 1.0 -$type
    set_timing_derate -late 1.0 -$type
  }
  set unloaded [port_arrivals]
  set_load $load [all_outputs]
  uplevel #0 $reload
  set loaded [port_arrivals]

  set tables 0
  set results {}
  foreach model {max min} {
    set result ""
    set index 0
    set source $text
    if {$model eq "min"} {
      regsub {library\("[^"]+"\)} $source "library(\"$library\")" source
    }
    while {[regexp -indices -start $index {pin\("([^"]+)"\) \{} $source found name]} {
      set port [string range $source {*}$name]
      set open [string first "\{" $source [lindex $found 0]]
      set pin [group_text $source $open]
      set end [expr {$open + [string length $pin]}]
      append result [string range $source $index [expr {$open - 1}]]
      if {[regexp {direction\s*:\s*output;} $pin]} {
        if {![dict exists $unloaded $port]} {
          error "model_fix: no arrival at output $port"
        }
        foreach edge {rise fall} {
          set latest [dict get $unloaded $port $edge max]
          set table [model_table $pin $edge]
          set measured [expr {[dict get $loaded $port $edge max] - $latest}]
          set modelled [expr {[interpolate {*}$table $load] - [interpolate {*}$table 0.0]}]
          set slope [expr {($measured - $modelled) / $load}]
          set offset 0.0
          if {$model eq "min"} {
            set offset [expr {[dict get $unloaded $port $edge min] - $latest}]
          }
          lassign [move_table $pin $edge $offset $slope] pin count
          incr tables $count
        }
      }
      append result $pin
      set index $end
    }
    append result [string range $source $index end]
    lappend results $result
  }
  return [list {*}$results $tables]
}

# load axis and delays of an output's clock-to-output table for one edge
proc model_table {pin edge} {
  set pattern [format {cell_%s\(\w+\)\s*\{\s*index_1\("([^"]+)"\);\s*values\("([^"]+)"\);} $edge]
  if {![regexp $pattern $pin -> axis values]} {
    error "model_fix: no cell_$edge table"
  }
  return [list [split [string map {" " ""} $axis] ,] [split [string map {" " ""} $values] ,]]
}
