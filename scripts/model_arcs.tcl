# Arcs that the model comparison and its trace time in the database and read from the timing model. Each is a kind,
# a port and the clock of its register: setup and hold of an input, and the longest (output_max) and shortest
# (output_min) clock-to-output path.
set ::arcs {
  setup req_valid core_clk
  setup req_handle[0] core_clk
  setup req_mask[0] core_clk
  setup mem_rsp_valid mem_clk
  setup mem_rsp_data[0] mem_clk
  hold req_valid core_clk
  hold req_handle[0] core_clk
  hold req_mask[0] core_clk
  hold mem_rsp_valid mem_clk
  hold mem_rsp_data[0] mem_clk
  output_max rsp_valid core_clk
  output_max rsp_data[0] core_clk
  output_max req_ready core_clk
  output_max mem_req_valid mem_clk
  output_max mem_req_addr[0] mem_clk
  output_min rsp_valid core_clk
  output_min rsp_data[0] core_clk
  output_min req_ready core_clk
  output_min mem_req_valid mem_clk
  output_min mem_req_addr[0] mem_clk
}

proc arc_name {kind port clock} {
  switch -- $kind {
    setup { return "$port -> $clock setup" }
    hold { return "$port -> $clock hold" }
    output_max { return "$clock -> $port max" }
    output_min { return "$clock -> $port min" }
  }
  error "model_arcs: arc kind $kind is unknown"
}

proc figure {value} {
  return [expr {$value eq "" ? "none" : [format %.1f $value]}]
}

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

# database arcs, in the model's terms
# An input's setup arc is the time from the port to the capture check, less the capture clock's arrival, plus the
# check's margin and uncertainty. Its hold arc is the other way round. Both count from the port's own arrival, so the
# input delay and the driver's own delay drop out and the driver's transition stays in.
proc database_arc {kind port clock} {
  set worst ""
  switch -- $kind {
    setup - hold {
      set delay [expr {$kind eq "setup" ? "max" : "min"}]
      set ends [find_timing_paths -from [get_ports $port] -path_delay $delay -group_path_count 100000 -endpoint_path_count 1]
      foreach end $ends {
        if {![$end is_check] || [get_name [$end target_clk]] ne $clock} continue
        set data [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
        set required [relative_required $end]
        set value [ps [expr {$kind eq "setup" ? $data - $required : $required - $data}]]
        if {$worst eq "" || $value > $worst} {
          set worst $value
        }
      }
    }
    output_max - output_min {
      set delay [expr {$kind eq "output_max" ? "max" : "min"}]
      foreach end [find_timing_paths -to [get_ports $port] -path_delay $delay -group_path_count 100 -endpoint_path_count 4] {
        if {![$end is_output_delay]} continue
        if {![regexp "\\m$clock \\^ " [[$end path] tag]]} continue
        set value [ps [$end data_arrival_time]]
        if {$worst eq "" || ($kind eq "output_max" ? $value > $worst : $value < $worst)} {
          set worst $value
        }
      }
    }
    default {
      error "model_arcs: arc kind $kind is unknown"
    }
  }
  return $worst
}

# The required time of a check from its capture edge. The capture edge is the target edge's cycle nearest the
# required time less the clock's latency, since uncertainty, check margin and pessimism removal stay well within
# half a period.
proc relative_required {end} {
  set period [[$end target_clk] period]
  set edge [[$end target_clk_edge] time]
  set offset [expr {[$end data_required_time] - [$end target_clk_delay] - $edge}]
  set capture [expr {$edge + $period * round($offset / $period)}]
  return [expr {[$end data_required_time] - $capture}]
}

# timing model text
proc read_model {path} {
  set stream [open $path]
  set ::model [read $stream]
  close $stream
  if {![regexp {time_unit\s*:\s*"1ps"} $::model] || ![regexp {capacitive_load_unit\s*\(\s*1\s*,\s*fF\s*\)} $::model]} {
    error "model_arcs: $path is not in ps and fF"
  }
}

# the text of a group from its opening brace
proc group_text {text start} {
  set depth 0
  set index $start
  while {[regexp -indices -start $index {[{}]} $text found]} {
    set index [lindex $found 0]
    if {[string index $text $index] eq "\{"} {
      incr depth
    } else {
      incr depth -1
      if {$depth == 0} {
        return [string range $text $start $index]
      }
    }
    incr index
  }
  error "model_arcs: unbalanced group in the timing model"
}

# the pin's capacitance and its timing groups of one type against one clock
proc model_timing {port clock type} {
  set start [string first "pin(\"$port\") \{" $::model]
  if {$start < 0} {
    return {}
  }
  set pin [group_text $::model [string first "\{" $::model $start]]
  set capacitance ""
  regexp {capacitance\s*:\s*([-0-9.eE]+);} $pin -> capacitance
  set groups {}
  set index 0
  while {[set index [string first "timing() \{" $pin $index]] >= 0} {
    set group [group_text $pin [string first "\{" $pin $index]]
    incr index [string length $group]
    if {[regexp "related_pin\\s*:\\s*\"$clock\";" $group] && [regexp "timing_type\\s*:\\s*$type;" $group]} {
      lappend groups $group
    }
  }
  return [list $capacitance $groups]
}

proc interpolate {axis values load} {
  set count [llength $axis]
  if {$count != [llength $values] || $count < 2} {
    error "model_arcs: table of [llength $values] values on an axis of $count"
  }
  set upper 1
  while {$upper < $count - 1 && [lindex $axis $upper] < $load} {
    incr upper
  }
  set x0 [lindex $axis [expr {$upper - 1}]]
  set x1 [lindex $axis $upper]
  set y0 [lindex $values [expr {$upper - 1}]]
  set y1 [lindex $values $upper]
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# A model arc as the chip's timer reads it: the larger of the rise and fall values, an output's table at the load on
# the net outside the block.
proc model_arc {kind port clock load} {
  switch -- $kind {
    setup - hold {
      lassign [model_timing $port $clock ${kind}_rising] capacitance groups
      set worst ""
      foreach group $groups {
        foreach {-> value} [regexp -all -inline {(?:rise|fall)_constraint\(scalar\)\s*\{\s*values\("([-0-9.eE]+)"\);} $group] {
          if {$worst eq "" || $value > $worst} { set worst $value }
        }
      }
      return $worst
    }
    output_max - output_min {
      lassign [model_timing $port $clock rising_edge] capacitance groups
      set found ""
      set pattern {cell_(?:rise|fall)\(\w+\)\s*\{\s*index_1\("([^"]+)"\);\s*values\("([^"]+)"\);}
      foreach group $groups {
        foreach {-> axis values} [regexp -all -inline $pattern $group] {
          set value [interpolate [split [string map {" " ""} $axis] ,] [split [string map {" " ""} $values] ,] $load]
          if {$found eq "" || ($kind eq "output_max" ? $value > $found : $value < $found)} { set found $value }
        }
      }
      return $found
    }
  }
  error "model_arcs: arc kind $kind is unknown"
}

# An empty chip around the model: its ports join the model's pins of the same names without wire.
proc write_wrapper {netlist wrapper} {
  set stream [open $netlist]
  set text [read $stream]
  close $stream
  set ports {}
  foreach {-> direction range name} [regexp -all -inline -line {^\s*(input|output)\s+(\[\d+:\d+\])?\s*(\w+)\s*;} $text] {
    lappend ports [list $direction $range $name]
  }
  if {[llength $ports] < 2} {
    error "model_arcs: no ports read from $netlist"
  }
  set stream [open $wrapper w]
  puts $stream "module coral_cc_chip ([join [lmap port $ports {lindex $port 2}] {, }]);"
  foreach port $ports {
    puts $stream "  [lindex $port 0] [lindex $port 1] [lindex $port 2];"
  }
  puts $stream "  coral_cc block ([join [lmap port $ports {format ".%s(%s)" [lindex $port 2] [lindex $port 2]}] {, }]);"
  puts $stream "endmodule"
  close $stream
}
