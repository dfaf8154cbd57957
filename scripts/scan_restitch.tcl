source [file join [file dirname [info script]] scan_trace.tcl]

set ::scan_block [ord::get_db_block]

proc scan_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# the location that a net is driven from: its driving cell, or the port
proc scan_source {net} {
  lassign [scan_driver $net] kind driver
  if {$kind eq "pin"} {
    return [scan_centre [$driver getInst]]
  }
  set box [[lindex [$driver getBPins] 0] getBBox]
  return [list [$box xMin] [$box yMin]]
}

# The scan flop or scan_out port that a net reaches through its SI loads and buffers, as {flop INST},
# {port BTERM}, or nothing where it reaches none or more than one.
proc scan_successor {net} {
  set found {}
  set nets [list $net]
  for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend found [list flop $inst]
        } elseif {[string match BUF* [[$inst getMaster] getName]]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          lappend found [list port $bterm]
        }
      }
    }
    set nets $next
  }
  return [expr {[llength $found] == 1 ? [lindex $found 0] : ""}]
}

# Chain wire is counted as the Manhattan distance between cell centres from the scan_in buffer through the flops to
# the scan_out buffer. Links between clock nets join two flops whose clock pins hang on different nets.
proc scan_measure {chains} {
  set wire 0
  set crossings 0
  foreach chain $chains {
    lassign $chain index flops
    set scan_in [$::scan_block findBTerm "scan_in\[$index\]"]
    set scan_out [$::scan_block findBTerm "scan_out\[$index\]"]
    set point [scan_source [scan_port_net $scan_in]]
    set previous ""
    foreach inst $flops {
      set here [scan_centre $inst]
      incr wire [scan_distance $point $here]
      set point $here
      set clock_net [[$inst findITerm CLK] getNet]
      if {$previous ne "" && $clock_net ne $previous} {
        incr crossings
      }
      set previous $clock_net
    }
    incr wire [scan_distance $point [scan_source [$scan_out getNet]]]
  }
  return [list [expr {$wire / double([$::scan_block getDbUnitsPerMicron])}] $crossings]
}

# chains as stitched at global placement
set old_chains {}
for {set index 0} {$index < 16} {incr index} {
  set net [scan_port_net [$::scan_block findBTerm "scan_in\[$index\]"]]
  set flops {}
  while {1} {
    lassign [scan_successor $net] kind object
    if {$kind ne "flop"} break
    lappend flops $object
    set net [[$object findITerm QN] getNet]
  }
  if {$kind ne "port" || [$object getName] ne "scan_out\[$index\]"} {
    error "scan_restitch: chain $index breaks after [llength $flops] flops"
  }
  lappend old_chains [list $index $flops]
}

# clock trees of the scan flops
# Each clock net's parent is the net at the input of the buffer, inverter or clock gate that drives it.
set ::clock_parent [dict create]
set ::clock_children [dict create]
set ::clock_flops [dict create]
set ::clock_roots [dict create]
set scan_flop_count 0
foreach inst [$::scan_block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  dict lappend ::clock_flops [$net getName] $inst
  incr scan_flop_count
  while {![dict exists $::clock_parent [$net getName]]} {
    lassign [scan_driver $net] kind driver
    if {$kind eq "port"} {
      dict set ::clock_parent [$net getName] ""
      dict set ::clock_roots [$driver getName] [$net getName]
      break
    }
    if {$kind ne "pin"} {
      error "scan_restitch: clock net [$net getName] has no driver"
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      set input [$cell findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set input [$cell findITerm A]
    } else {
      error "scan_restitch: clock net [$net getName] is driven by $master"
    }
    set parent [$input getNet]
    dict set ::clock_parent [$net getName] [$parent getName]
    dict lappend ::clock_children [$parent getName] [$net getName]
    set net $parent
  }
}
if {[lsort [dict keys $::clock_roots]] ne {core_clk mem_clk}} {
  error "scan_restitch: scan flops are clocked from [dict keys $::clock_roots]"
}

# flop locations under each clock net
proc scan_gather {net} {
  set points {}
  if {[dict exists $::clock_flops $net]} {
    foreach inst [dict get $::clock_flops $net] {
      lappend points [list {*}[scan_centre $inst] $inst]
    }
  }
  if {[dict exists $::clock_children $net]} {
    foreach child [dict get $::clock_children $net] {
      set points [concat $points [scan_gather $child]]
    }
  }
  dict set ::clock_points $net $points
  return $points
}

proc scan_nearest {points x y} {
  set best ""
  foreach point $points {
    set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

# Flops of one clock net, nearest first from the entry point, then improved by reversing sections of the path while
# that shortens it. The path is open at its far end.
proc scan_leaf_order {points x y} {
  set nodes [list [list $x $y ""]]
  set left $points
  while {[llength $left]} {
    set best 0
    set best_distance ""
    for {set i 0} {$i < [llength $left]} {incr i} {
      lassign [lindex $left $i] px py
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $i
        set best_distance $distance
      }
    }
    set point [lindex $left $best]
    lappend nodes $point
    set left [lreplace $left $best $best]
    lassign $point x y
  }

  set count [llength $nodes]
  set improved 1
  while {$improved} {
    set improved 0
    for {set i 1} {$i < $count - 1} {incr i} {
      for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        set a [lindex $nodes [expr {$i - 1}]]
        set b [lindex $nodes $i]
        set c [lindex $nodes $j]
        set before [scan_distance $a $b]
        set after [scan_distance $a $c]
        if {$j + 1 < $count} {
          set d [lindex $nodes [expr {$j + 1}]]
          set before [expr {$before + [scan_distance $c $d]}]
          set after [expr {$after + [scan_distance $b $d]}]
        }
        if {$after < $before} {
          set nodes [concat [lrange $nodes 0 [expr {$i - 1}]] [lreverse [lrange $nodes $i $j]] \
            [lrange $nodes [expr {$j + 1}] end]]
          set improved 1
        }
      }
    }
  }
  return [lrange $nodes 1 end]
}

# Flops under a clock net in tree order: the flops on the net itself and the subtrees of its children are taken
# whole, each time the one with the flop nearest to where the chain stands.
proc scan_tree_order {net} {
  set items {}
  if {[dict exists $::clock_flops $net]} {
    lappend items [list flops [lmap inst [dict get $::clock_flops $net] {list {*}[scan_centre $inst] $inst}]]
  }
  if {[dict exists $::clock_children $net]} {
    foreach child [dict get $::clock_children $net] {
      if {[llength [dict get $::clock_points $child]]} {
        lappend items [list net $child]
      }
    }
  }
  set order {}
  while {[llength $items]} {
    set best 0
    set best_distance ""
    for {set i 0} {$i < [llength $items]} {incr i} {
      lassign [lindex $items $i] kind value
      set points [expr {$kind eq "flops" ? $value : [dict get $::clock_points $value]}]
      set distance [scan_nearest $points $::scan_entry_x $::scan_entry_y]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $i
        set best_distance $distance
      }
    }
    lassign [lindex $items $best] kind value
    set items [lreplace $items $best $best]
    if {$kind eq "flops"} {
      foreach point [scan_leaf_order $value $::scan_entry_x $::scan_entry_y] {
        lappend order [lindex $point 2]
        lassign $point ::scan_entry_x ::scan_entry_y
      }
    } else {
      set order [concat $order [scan_tree_order $value]]
    }
  }
  return $order
}

# New chains: each clock's flops in tree order from its scan_in pins, cut into runs of equal count as at global
# placement. A run is reversed where that brings its ends closer to its scan_in and scan_out buffers.
set ::clock_points [dict create]
set new_chains {}
set first_index 0
foreach {clock count} {core_clk 14 mem_clk 2} {
  set root [dict get $::clock_roots $clock]
  scan_gather $root
  lassign [scan_source [scan_port_net [$::scan_block findBTerm "scan_in\[$first_index\]"]]] ::scan_entry_x ::scan_entry_y
  set order [scan_tree_order $root]
  set total [llength $order]
  for {set k 0} {$k < $count} {incr k} {
    set index [expr {$first_index + $k}]
    set flops [lrange $order [expr {$k * $total / $count}] [expr {($k + 1) * $total / $count - 1}]]
    set head [scan_source [scan_port_net [$::scan_block findBTerm "scan_in\[$index\]"]]]
    set tail [scan_source [[$::scan_block findBTerm "scan_out\[$index\]"] getNet]]
    set first [scan_centre [lindex $flops 0]]
    set last [scan_centre [lindex $flops end]]
    if {[scan_distance $head $last] + [scan_distance $first $tail] < [scan_distance $head $first] + [scan_distance $last $tail]} {
      set flops [lreverse $flops]
    }
    lappend new_chains [list $index $flops]
  }
  incr first_index $count
}
set stitched [llength [concat {*}[lmap chain $new_chains {lindex $chain 1}]]]
if {$stitched != $scan_flop_count || [llength [lsort -unique [concat {*}[lmap chain $new_chains {lindex $chain 1}]]]] != $stitched} {
  error "scan_restitch: $stitched flops in the new chains, $scan_flop_count scan flops"
}

# stitching
set stale {}
set report [open $::env(REPORTS_DIR)/scan_chains_cts.txt w]
foreach chain $new_chains {
  lassign $chain index flops
  set net [scan_port_net [$::scan_block findBTerm "scan_in\[$index\]"]]
  foreach inst $flops {
    set pin [$inst findITerm SI]
    if {[$pin getNet] ne $net} {
      if {[$pin getNet] ne "NULL"} {
        lappend stale [[$pin getNet] getName]
      }
      $pin disconnect
      $pin connect $net
    }
    set net [[$inst findITerm QN] getNet]
  }

  lassign [scan_driver [[$::scan_block findBTerm "scan_out\[$index\]"] getNet]] kind driver
  if {$kind ne "pin" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    error "scan_restitch: scan_out\[$index\] is not driven by a buffer"
  }
  set pin [[$driver getInst] findITerm A]
  if {[$pin getNet] ne $net} {
    lappend stale [[$pin getNet] getName]
    $pin disconnect
    $pin connect $net
  }
  set clock [expr {$index < 14 ? "core_clk" : "mem_clk"}]
  puts $report [format "chain %2d %s %5d flops, head %s, tail %s" $index $clock [llength $flops] \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
close $report

# Buffers that fed only the old links go, back to the first cell that still drives other loads. They are removed
# through the resizer, which keeps its own view of the drivers: a buffer deleted in the database alone crashed the
# repair that follows.
set ::scan_dropped [dict create]
proc scan_unloaded {net} {
  if {[llength [$net getBTerms]]} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![dict exists $::scan_dropped [[$iterm getInst] getName]]} {
      return 0
    }
  }
  return 1
}
foreach name [lsort -unique $stale] {
  set net [$::scan_block findNet $name]
  while {[scan_unloaded $net]} {
    lassign [scan_driver $net] kind driver
    if {$kind ne "pin" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
    dict set ::scan_dropped [[$driver getInst] getName] 1
    set net [[[$driver getInst] findITerm A] getNet]
  }
}
# remove_buffers with no cell found removes every buffer in the design, so the names are looked up first. The
# resizer stops on parasitics that predate the new links, so they are estimated again before.
if {[dict size $::scan_dropped]} {
  estimate_parasitics -placement
  set names [dict keys $::scan_dropped]
  if {[llength [get_cells $names]] != [llength $names]} {
    error "scan_restitch: [llength $names] buffers to remove, [llength [get_cells $names]] found"
  }
  remove_buffers {*}$names
}

lassign [scan_measure $old_chains] old_wire old_crossings
lassign [scan_measure $new_chains] new_wire new_crossings
puts [format "scan_restitch: %d chains, %d flops on %d clock nets; links between clock nets %d before, %d after; chain wire %.0f um before, %.0f um after; %d buffers of old links removed" \
  [llength $new_chains] $stitched [dict size $::clock_flops] $old_crossings $new_crossings $old_wire $new_wire [dict size $::scan_dropped]]
