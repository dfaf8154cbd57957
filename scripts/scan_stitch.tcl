source [file join [file dirname [info script]] scan_trace.tcl]

set block [ord::get_db_block]

# scan flops by clock port
set flops [dict create core_clk {} mem_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [scan_clock_port [$inst findITerm CLK]]
  if {![dict exists $flops $clock]} {
    error "scan_stitch: [$inst getName] is clocked from '$clock'"
  }
  dict lappend flops $clock $inst
}

# Each clock's flops are cut into vertical stripes of equal count. A chain runs north up the west half of its
# stripe and back south down the east half, so both its ends lie near the scan pins on the south edge.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc stripes {insts count} {
  set located [lmap inst $insts {list $inst {*}[centre $inst]}]
  set located [lsort -integer -index 1 $located]
  set chains {}
  set total [llength $located]
  for {set index 0} {$index < $count} {incr index} {
    set first [expr {$index * $total / $count}]
    set last [expr {($index + 1) * $total / $count - 1}]
    set stripe [lrange $located $first $last]
    set half [expr {[llength $stripe] / 2}]
    set west [lsort -integer -index 2 [lrange $stripe 0 [expr {$half - 1}]]]
    set east [lsort -integer -decreasing -index 2 [lrange $stripe $half end]]
    lappend chains [lmap entry [concat $west $east] {lindex $entry 0}]
  }
  return $chains
}
set chains [concat [stripes [dict get $flops core_clk] 14] [stripes [dict get $flops mem_clk] 2]]

proc add_buffer {name bterm} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
  set pin [lindex [$bterm getBPins] 0]
  set box [$pin getBBox]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - 1000, [$box xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax] - 1000, [$box yMin]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# scan enable on every scan flop
set enable [scan_port_net [$block findBTerm scan_en]]
foreach clock {core_clk mem_clk} {
  foreach inst [dict get $flops $clock] {
    [$inst findITerm SE] connect $enable
  }
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set index 0
foreach chain $chains {
  set clock [expr {$index < 14 ? "core_clk" : "mem_clk"}]

  # head on scan_in, through a port buffer
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set net [scan_port_net $scan_in]
  if {$net eq [$scan_in getNet]} {
    set buffer [add_buffer scan_in_buffer_$index $scan_in]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block scan_in_buffered_$index]
    [$buffer findITerm Y] connect $net
  }
  foreach inst $chain {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }

  # tail on scan_out, where the RTL's tie cell is taken out
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set port_net [$scan_out getNet]
  lassign [scan_driver $port_net] kind driver
  if {$kind ne "pin"} {
    error "scan_stitch: scan_out\[$index\] has no driver"
  }
  set driver [$driver getInst]
  set master [[$driver getMaster] getName]
  if {[string match BUF* $master]} {
    set input [$driver findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $net
    lassign [scan_driver $tie_net] kind tie
    if {$kind eq "pin" && [string match TIELO* [[[$tie getInst] getMaster] getName]] && [llength [$tie_net getITerms]] == 1} {
      odb::dbInst_destroy [$tie getInst]
      odb::dbNet_destroy $tie_net
    }
  } elseif {[string match TIELO* $master]} {
    odb::dbInst_destroy $driver
    set buffer [add_buffer scan_out_buffer_$index $scan_out]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
  } else {
    error "scan_stitch: scan_out\[$index\] is driven by $master"
  }

  puts $report [format "chain %2d %s %5d flops, head %s, tail %s" $index $clock [llength $chain] \
    [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  incr index
}
close $report
global_connect
puts "scan_stitch: [llength $chains] chains, [llength [dict get $flops core_clk]] core_clk and [llength [dict get $flops mem_clk]] mem_clk flops"
