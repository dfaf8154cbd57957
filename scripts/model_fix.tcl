# The model as the chip's timer must read it. write_timing_model gives arcs without the SDC's derates, without the
# drivers of the port budgets, and with each output's table from its longest path and its driver cell alone. Here
# every arc is timed again on the database under the constraints' drivers: check arcs with the block's derates and
# no uncertainty, clock-to-output arcs without derates, with no load and with the constraints' load. The delay that
# the chip's timer will give the same drivers into the model's pins (model_drivers.tcl) is then taken out, so that
# the chip, which adds its own drivers, derates and uncertainty, times each arc as the database does.

source [file join [file dirname [info script]] model_arcs.tcl]

proc read_drivers {path} {
  set ::chip_drivers {}
  set stream [open $path]
  foreach line [split [read $stream] "\n"] {
    if {$line eq ""} continue
    if {![regexp {^driver (derated|nominal) (\S+) (rise|fall) (max|min) (\S+)$} $line -> context port edge side value]} {
      error "model_fix: $path: not understood: $line"
    }
    dict set ::chip_drivers $context $port $edge $side $value
  }
  close $stream
  if {![dict size $::chip_drivers]} {
    error "model_fix: $path holds no driver delays"
  }
}

proc chip_driver {context port edge side} {
  if {![dict exists $::chip_drivers $context $port $edge $side]} {
    error "model_fix: no $context driver delay at $port"
  }
  return [dict get $::chip_drivers $context $port $edge $side]
}

# Setup or hold value of one input edge against a clock, in ps; empty where no check is reached. The session must
# hold the drivers and derates of the constraints and no uncertainty. The chip times its data driver late and its
# clock driver early for setup, the other way round for hold.
proc check_value {kind port clock edge} {
  set delay [expr {$kind eq "setup" ? "max" : "min"}]
  set worst ""
  foreach end [find_timing_paths -${edge}_from [get_ports $port] -path_delay $delay -group_path_count 100000 \
                 -endpoint_path_count 1] {
    if {![$end is_check] || [get_name [$end target_clk]] ne $clock} continue
    set data [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
    set required [relative_required $end]
    set value [ps [expr {$kind eq "setup" ? $data - $required : $required - $data}]]
    if {$worst eq "" || $value > $worst} {
      set worst $value
    }
  }
  if {$worst eq ""} {
    return ""
  }
  if {$kind eq "setup"} {
    return [expr {$worst - [chip_driver derated $port $edge max] + [chip_driver derated $clock rise min]}]
  }
  return [expr {$worst - [chip_driver derated $clock rise max] + [chip_driver derated $port $edge min]}]
}

# The model text with every check value timed again. Returns the text and the number of values. A check group whose
# port reaches no register check is dropped: write_timing_model makes a setup arc of the reset pins' internal
# max-delay bound, which the chip must not time against its clock, since the resets are asynchronous.
proc fix_checks {text} {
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

# Arrival at every output port from each clock's rising edge, by the output's edge, the longest (max) and the
# shortest (min) path. A path's tag gives its own edge, its clock and the clock's edge.
proc port_arrivals {} {
  set found {}
  foreach side {max min} {
    foreach end [find_timing_paths -to [all_outputs] -path_delay $side -group_path_count 1000000 -endpoint_path_count 16] {
      if {![$end is_output_delay]} continue
      set path [$end path]
      if {![regexp {^\S+ \S+ ([\^v])(?:min|max) (\S+) \^ } [$path tag] -> mark clock]} continue
      set port [get_full_name [$end pin]]
      set edge [expr {$mark eq "^" ? "rise" : "fall"}]
      set value [ps [$end data_arrival_time]]
      if {![dict exists $found $port $clock $edge $side]
          || ($side eq "max" ? $value > [dict get $found $port $clock $edge $side] : $value < [dict get $found $port $clock $edge $side])} {
        dict set found $port $clock $edge $side $value
      }
    }
  }
  return $found
}

proc port_arrival {arrivals port clock edge side} {
  if {![dict exists $arrivals $port $clock $edge $side]} {
    error "model_fix: no $side path from $clock to a $edge at $port"
  }
  return [dict get $arrivals $port $clock $edge $side]
}

# load axis and delays of an output's clock-to-output table for one edge
proc model_table {pin edge} {
  set pattern [format {cell_%s\(\w+\)\s*\{\s*index_1\("([^"]+)"\);\s*values\("([^"]+)"\);} $edge]
  if {![regexp $pattern $pin -> axis values]} {
    error "model_fix: no cell_$edge table"
  }
  return [list [split [string map {" " ""} $axis] ,] [split [string map {" " ""} $values] ,]]
}

# the table's delays moved by a constant and a slope in ps/fF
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

# Clock-to-output tables, for setup from the longest and for hold from the shortest arrival at each port. A table's
# load is the pin's own capacitance, the block's port net, plus the chip's. It keeps write_timing_model's shape but
# meets the database's arrival, less the chip's clock driver, with no load outside and with the constraints' load
# (load, in fF). reload reads the parasitics again, since OpenSTA times a load set after them
# wrongly until then. Returns the two texts and the number of tables.
proc fix_outputs {text library load reload} {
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
  foreach side {max min} {
    set result ""
    set index 0
    set source $text
    if {$side eq "min"} {
      regsub {library\("[^"]+"\)} $source "library(\"$library\")" source
    }
    while {[regexp -indices -start $index {pin\("([^"]+)"\) \{} $source found name]} {
      set port [string range $source {*}$name]
      set open [string first "\{" $source [lindex $found 0]]
      set pin [group_text $source $open]
      set end [expr {$open + [string length $pin]}]
      append result [string range $source $index [expr {$open - 1}]]
      if {[regexp {direction\s*:\s*output;} $pin]} {
        if {![regexp {related_pin\s*:\s*"([^"]+)";} $pin -> clock]} {
          error "model_fix: output $port has no clock"
        }
        if {![regexp {capacitance\s*:\s*([-0-9.eE]+);} $pin -> own]} {
          error "model_fix: output $port has no capacitance"
        }
        foreach edge {rise fall} {
          lassign [model_table $pin $edge] axis values
          set written [interpolate $axis $values $own]
          set bare [port_arrival $unloaded $port $clock $edge $side]
          set target [expr {$bare - [chip_driver nominal $clock rise $side]}]
          set measured [expr {[port_arrival $loaded $port $clock $edge $side] - $bare}]
          set modelled [expr {[interpolate $axis $values [expr {$own + $load}]] - $written}]
          set slope [expr {($measured - $modelled) / $load}]
          lassign [move_table $pin $edge [expr {$target - $written - $slope * $own}] $slope] pin count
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
