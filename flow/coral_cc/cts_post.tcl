set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Registers of one leaf net can lie 50 um apart, and one buffer at their centre then drove 68 ps slews at the typical
# corner (run signoff-2), over the 60 ps limit. The registers are split in halves along the longer side until each
# group spans at most a given span (half perimeter), 30 um here, and each group gets a buffer of its own.
proc split_by_span {loads span} {
  set xs {}
  set ys {}
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set span_x [expr {[lindex $xs end] - [lindex $xs 0]}]
  set span_y [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {[llength $loads] < 2 || $span_x + $span_y <= $span} {
    return [list $loads]
  }
  set axis [expr {$span_x >= $span_y ? 0 : 1}]
  set keyed [lmap iterm $loads {list [lindex [[$iterm getInst] getLocation] $axis] $iterm}]
  set sorted [lmap pair [lsort -integer -index 0 $keyed] {lindex $pair 1}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_span [lrange $sorted 0 [expr {$half - 1}]] $span] [split_by_span [lrange $sorted $half end] $span]]
}

# leaf feeds
# The last level of the core register tree's H-tree drives its leaf buffers over one net per region: 9 to 23 leaf
# buffers spread over up to 114 um (half perimeter). In run signoff-6 one such net, clknet_4_1__leaf_core_clk_regs
# with 22 loads, was routed with 251 um of wire on M4 to M7 and took 102 ps at the typical corner from its driver to
# the far leaf buffer, which clocks the request buffer's handle registers (76 ps in the placement estimate). Those
# registers then arrived 64 ps after the mean, past the port-register skew limit of 45.5 ps. Each such net's loads
# are split into groups of at most 30 um (half perimeter), and each group gets a buffer at its centre, so that the
# long net carries a few buffer inputs instead of the whole spread. Every feed net gets the stage, even with one
# group, so that all leaf buffers of the tree stay at the same depth. The tree builder's dummy loads on these nets
# (clkload*) move with their group. The mem_clk tree's feeds took at most 15 ps and
# keep their shape.
set feed_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set feed_nets 0
set feed_added 0
foreach net [$block getNets] {
  if {![regexp {^clknet_[0-9]+_[0-9]+__leaf_core_clk_regs$} [$net getName]]} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lappend loads $iterm
  }
  if {![llength $loads]} continue
  set groups [split_by_span $loads [expr {30.0 * $micron}]]
  foreach group $groups {
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set buffer [odb::dbInst_create $block $feed_master clkbuf_feed_$feed_added]
    set fed [odb::dbNet_create $block clknet_feed_$feed_added]
    $fed setSigType CLOCK
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $fed
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $fed
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    incr feed_added
  }
  incr feed_nets
  puts "[$net getName]: [llength $loads] leaf buffers in [llength $groups] groups"
}
if {!$feed_nets} {
  error "no leaf feed net of core_clk_regs found"
}
puts "leaf feeds: $feed_nets nets, $feed_added buffers added"

# macros on the register tree
# Each macro gets a buffer of its own beside its clock pin, driven from the net that feeds the nearest leaf buffer
# of its clock's register tree, so it sees one buffer stage below the same branch point as the registers around it.
# The tree builder names that tree after the root net with _regs appended, apart from its tree for the clock gates.
# The macros in CTS_EARLY_MACROS take their clock one tree stage higher, because their read data is captured by
# registers behind clock gates that arrive about 50 ps before them (run signoff-5).
foreach entry $::coral_macro_clocks {
  lassign $entry macro_name root_name
  set macro [$block findInst $macro_name]
  set clock_pin [$macro findITerm clk]
  lassign [$clock_pin getAvgXY] found pin_x pin_y

  set nearest ""
  set nearest_distance 1e12
  foreach net [$block getNets] {
    if {![string match "clknet_leaf_*_${root_name}_regs" [$net getName]]} continue
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      lassign [[$driver getInst] getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance < $nearest_distance} {
        set nearest_distance $distance
        set nearest [$driver getInst]
      }
    }
  }
  if {$nearest eq ""} {
    error "no leaf buffer of $root_name found for $macro_name"
  }

  set feed [[$nearest findITerm A] getNet]
  set stages 0
  if {[lsearch -exact $::env(CTS_EARLY_MACROS) $macro_name] >= 0} {
    set upper [[$feed getFirstOutput] getInst]
    if {[[$upper getMaster] getName] ne [[$nearest getMaster] getName] && ![string match BUF* [[$upper getMaster] getName]]} {
      error "the buffer above [$nearest getName] is [[$upper getMaster] getName], not a tree buffer"
    }
    set feed [[$upper findITerm A] getNet]
    set stages 1
  }
  set master [$nearest getMaster]
  set buffer [odb::dbInst_create $block $master ${macro_name}_clock_buffer]
  set net [odb::dbNet_create $block ${macro_name}_clock]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $clock_pin connect $net
  $buffer setLocation [expr {int($pin_x - 3 * $micron)}] [expr {int($pin_y)}]
  $buffer setPlacementStatus PLACED
  puts "$macro_name: [$master getName] from [$feed getName], $stages stages above the nearest leaf buffer's input, [expr {$nearest_distance / double($micron)}] um from that buffer"
}
global_connect

# port budgets against the built tree
set ::clock_tree_built 1
read_sdc $::env(CORAL_SDC)
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# clock wire as global route prices it
# The placement estimate prices clock wire as straight M5 between pins. At global route the tree's long nets took up
# to about twice that: in a trial on run signoff-6's placement, the gate tree's 117 um branch to the collector's lane
# 14 gate took 84 ps (with its buffer) where the estimate gave about 40. The leaf balancing below, working on the
# estimate, then put two more buffers ahead of that lane's registers, and at global route they arrived 53 ps after
# the mean at TT, past the port-register skew limit of 45.5 ps. So the block is routed globally once here, and each
# register's arrival on that route less its arrival on the placement estimate is kept as a fixed correction that the
# leaf balancing and the late-gate step add to the estimate. The route is thrown away: the flow's global-route stage
# routes the block again after the timing repair.
source [file join [file dirname [info script]] global_route_pre.tcl]
global_route -verbose
estimate_parasitics -global_routing
set clock_pins [all_registers -clock_pins]
set routed_arrivals [lmap pin $clock_pins {get_property $pin arrival_max_rise}]
estimate_parasitics -placement
set ::coral_wire_correction [dict create]
set corrections {}
foreach pin $clock_pins arrival $routed_arrivals {
  set correction [expr {$arrival - [get_property $pin arrival_max_rise]}]
  dict set ::coral_wire_correction [get_full_name $pin] $correction
  lappend corrections $correction
}
set corrections [lsort -real $corrections]
puts [format "clock wire correction over %d register clock pins: min %.1f, median %.1f, max %.1f ps" \
  [llength $corrections] [lindex $corrections 0] [lindex $corrections [expr {[llength $corrections] / 2}]] \
  [lindex $corrections end]]

# a register clock pin's arrival at the slow corner: the placement estimate plus its correction for routed wire
proc clock_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  set name [get_full_name $pin]
  if {[dict exists $::coral_wire_correction $name]} {
    set arrival [expr {$arrival + [dict get $::coral_wire_correction $name]}]
  }
  return $arrival
}

# leaf balancing
# The tree's leaf nets arrive over a spread of about 100 ps at the slow corner, through unequal detours around the
# macros. Arrivals here carry the correction for routed wire above. On each leaf net whose registers arrive more than 20 ps before the clock's upper quartile, the registers move
# behind one more buffer, for up to three rounds. Other loads of the net, and the macros, keep their arrival.
proc leaf_arrivals {clock} {
  set nets {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    dict lappend nets [[$iterm getNet] getName] [list $iterm [clock_arrival $pin]]
  }
  return $nets
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [lindex $pin 1]}]
  }
  return [expr {$total / [llength $pins]}]
}

set leaf_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set leaf_added 0
foreach clock {core_clk mem_clk} {
  for {set round 1} {$round <= 3} {incr round} {
    set nets [leaf_arrivals $clock]
    set means [lsort -real [lmap net [dict keys $nets] {mean_arrival [dict get $nets $net]}]]
    set target [lindex $means [expr {[llength $means] * 3 / 4}]]
    set early 0
    dict for {net_name pins} $nets {
      if {[mean_arrival $pins] > $target - 20.0} continue
      set net [$block findNet $net_name]
      foreach loads [split_by_span [lmap pin $pins {lindex $pin 0}] [expr {30.0 * $micron}]] {
        set sum_x 0
        set sum_y 0
        foreach iterm $loads {
          lassign [[$iterm getInst] getLocation] x y
          incr sum_x $x
          incr sum_y $y
        }
        set buffer [odb::dbInst_create $block $leaf_master leaf_delay_$leaf_added]
        set delayed [odb::dbNet_create $block leaf_delay_net_$leaf_added]
        $delayed setSigType CLOCK
        foreach iterm $loads {
          $iterm disconnect
          $iterm connect $delayed
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $delayed
        $buffer setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
        $buffer setPlacementStatus PLACED
        incr leaf_added
      }
      incr early
    }
    puts [format "%s leaf balancing round %d: target %.1f ps, %d of %d leaf nets delayed" $clock $round $target \
      $early [dict size $nets]]
    if {!$early} break
    estimate_parasitics -placement
  }
}
global_connect
estimate_parasitics -placement

# late clock gates
# The tree builder reaches some clock gates through one buffer stage more than others. The collector's lane 15 gate
# had seven stages ahead of it, where lane 14 had six, and its registers, which drive output ports, arrived 50 ps
# after the mean register arrival at sign-off, past the port-register skew limit of 45.5 ps (run signoff-3). Leaf
# balancing only delays early nets. A gate whose registers arrive more than 20 ps after its clock's mean register
# arrival (both the latest at the slow corner) moves its clock pin to the input net of the buffer that drives it, one
# stage at a time, while it stays late. A buffer left without loads goes.
proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc gate_registers {net} {
  set pins {}
  if {$net eq "NULL"} {
    return $pins
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUFx* $master]} {
      set pins [concat $pins [gate_registers [[$inst findITerm Y] getNet]]]
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![[$inst getMaster] isBlock] && ![string match ICGx* $master]} {
      lappend pins [sta_pin $iterm]
    }
  }
  return $pins
}

# the buffer that drives the pin's net, or "" at the clock's port or at another kind of cell
proc driving_buffer {iterm} {
  set net [$iterm getNet]
  if {[llength [$net getBTerms]]} {
    return ""
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set inst [$other getInst]
      return [expr {[string match BUFx* [[$inst getMaster] getName]] ? $inst : ""}]
    }
  }
  return ""
}

# Registers that capture a data input port take their hold check against the port budget's reference register at
# the clock's mean arrival, with a minimum input delay of 0 ps. The request buffer's registers hang behind their entry
# gates and arrived up to 20 ps after the mean, inside the 20 ps allowance above, and took 1,872 hold buffers on the
# final database of run signoff-9 (run hold-2). Gates with such registers move up while their registers arrive after
# the mean (CORAL_PORT_GATE_LATE, 20 ps), so that they sit at or before it, unless the buffer stage that a move skips
# would put them more than CORAL_PORT_GATE_EARLY (30 ps) before it, which keeps them inside the port-register skew
# limit of 45.5 ps with room for the routed clock wire.
set data_inputs {}
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  if {$name eq "scan_en" || [string match scan_in* $name] || [string match *_rst_n $name]} continue
  lappend data_inputs $port
}
set ::port_registers [dict create]
foreach path [find_timing_paths -path_delay min -from $data_inputs -group_path_count 100000 -endpoint_path_count 1] {
  set endpoint [get_property $path endpoint]
  if {[llength [get_ports -quiet [get_full_name $endpoint]]]} continue
  dict set ::port_registers [get_full_name [get_cells -of_objects $endpoint]] 1
}
puts "registers behind data input ports: [dict size $::port_registers]"
proc gate_allowance {registers} {
  foreach register $registers {
    if {[dict exists $::port_registers [get_full_name [get_cells -of_objects $register]]]} {
      return $::env(CORAL_PORT_GATE_LATE)
    }
  }
  return 20.0
}

set gates_moved 0
set stages_removed 0
set buffers_removed 0
set clock_means [dict create]
foreach clock {core_clk mem_clk} {
  dict set clock_means $clock [mean_arrival [concat {*}[dict values [leaf_arrivals $clock]]]]
}
foreach inst [$block getInsts] {
  if {![string match ICGx* [[$inst getMaster] getName]]} continue
  set iterm [$inst findITerm CLK]
  set clocks [get_property [sta_pin $iterm] clocks]
  if {[llength $clocks] != 1} {
    error "clock gate [$inst getName] is reached by [llength $clocks] clocks"
  }
  set clock [get_name [lindex $clocks 0]]
  set clock_mean [dict get $clock_means $clock]
  set registers [gate_registers [[$inst findITerm GCLK] getNet]]
  if {![llength $registers]} continue
  set moved 0
  set allowance [gate_allowance $registers]
  while {1} {
    set total 0.0
    foreach register $registers {
      set total [expr {$total + [clock_arrival $register]}]
    }
    set late [expr {$total / [llength $registers] - $clock_mean}]
    if {$late <= $allowance} break
    set buffer [driving_buffer $iterm]
    if {$buffer eq ""} break
    if {$allowance != 20.0} {
      set stage [expr {[get_property [sta_pin [$buffer findITerm Y]] arrival_max_rise] - \
        [get_property [sta_pin [$buffer findITerm A]] arrival_max_rise]}]
      if {$late - $stage < -$::env(CORAL_PORT_GATE_EARLY)} break
    }
    set inner [$iterm getNet]
    $iterm disconnect
    $iterm connect [[$buffer findITerm A] getNet]
    if {[llength [$inner getITerms]] == 1} {
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $inner
      incr buffers_removed
    }
    estimate_parasitics -placement
    incr moved
  }
  if {$allowance != 20.0} {
    puts [format "%s: port registers, %d stages up, now %.1f ps after the %s mean" [$inst getName] $moved $late $clock]
  }
  if {$moved} {
    incr gates_moved
    incr stages_removed $moved
    puts [format "%s: clock pin %d stages up, registers now %.1f ps after the %s mean" [$inst getName] $moved $late \
      $clock]
  }
}
puts "late clock gates: $gates_moved moved up by $stages_removed stages in all, $buffers_removed buffers removed"
global_connect
estimate_parasitics -placement

# mem_clk insertion delay
# The mem_clk tree is small and arrives well ahead of the core tree, so buffers go between the pin and its root
# until the root's arrival at the slow corner has moved by the core_clk mean less the mem_clk mean plus
# CORAL_MEM_CLK_OFFSET (late.mk), in whole buffers. The means do not move one for one with the root: at 30 ps (six
# buffers) they stood 25.2 ps apart after the tree and 18.5 ps apart at sign-off's SS (run signoff-10), and at 60 ps
# (seven buffers) 49.3 ps apart after the tree (trial hold-4). Nearly all mem_clk registers are the memory port's beat
# registers, whose fill data runs through an inverter or two into the banks' write-data pins. The check there
# carries the macro's 55 ps derated hold time and the 33 ps of inter-clock hold uncertainty, and with the means
# matched (10 ps early) each bit missed by about 65 ps at FF and took six hold buffers (runs hold-1 and hold-2), while
# the same paths kept over 300 ps of setup slack at SS. A later mem_clk takes that from the crossing's setup, of which
# the descriptor unit's paths from the beat registers keep the least (34 ps at SS on run signoff-9's final database),
# and adds it to the hold need of the 45 core_clk to mem_clk endpoints (18 ps of hold slack at FF there).
set core_mean [mean_clock_arrival core_clk slow]
set mem_mean [mean_clock_arrival mem_clk slow]
puts [format "mean register arrival at slow: core_clk %.1f ps, mem_clk %.1f ps" $core_mean $mem_mean]
set port_net [$block findNet mem_clk]
set root_pins {}
foreach iterm [$port_net getITerms] {
  lappend root_pins $iterm
}
set root_pin [lindex $root_pins 0]
if {[llength $root_pins] != 1} {
  error "mem_clk drives [llength $root_pins] pins, not one tree root"
}
set root_name "[[$root_pin getInst] getName]/[[$root_pin getMTerm] getName]"
set start [get_property [get_pins $root_name] arrival_max_rise]
set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
lassign [$root_pin getAvgXY] found root_x root_y
set added 0
while {[get_property [get_pins $root_name] arrival_max_rise] - $start < $core_mean - $mem_mean + $::env(CORAL_MEM_CLK_OFFSET)} {
  set buffer [odb::dbInst_create $block $master mem_clk_delay_$added]
  set net [odb::dbNet_create $block mem_clk_delay_net_$added]
  $net setSigType CLOCK
  $root_pin disconnect
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net
  $root_pin connect $net
  set root_pin [$buffer findITerm A]
  $buffer setLocation [expr {int($root_x)}] [expr {int($root_y)}]
  $buffer setPlacementStatus PLACED
  incr added
  estimate_parasitics -placement
  if {$added > 16} {
    error "mem_clk still early after $added buffers"
  }
}
global_connect
estimate_parasitics -placement
puts [format "mem_clk delay buffers: %d, mean register arrival at slow now %.1f ps" $added [mean_clock_arrival mem_clk slow]]

# scan chains by clock net
# The chains were stitched by location at global placement, before the tree existed, and most links joined flops on
# different leaf nets. The hold check on such a link sees the early and late derates on the clock path below the last
# common buffer, and the repair gave it a hold buffer (run hold-1). The chains are stitched again here in tree order,
# so that most links join flops of one leaf net and the rest join neighbouring branches.
if {$::env(CORAL_SCAN_RESTITCH)} {
  source $::env(CORAL_ROOT)/scripts/scan_restitch.tcl
  estimate_parasitics -placement
}

orfs_write_db $::env(RESULTS_DIR)/4_1_pre_repair.odb
report_clock_skew -setup
report_clock_skew -hold
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1
report_worst_slack -max
report_tns

# scan enable
# The functional SDC holds scan_en at 0, and the resizer leaves a net under case analysis alone, which left its
# 8,062 loads on the input pin. The flow times it free from here on, so that it gets a buffer tree.
unset_case_analysis [get_ports scan_en]
# The shift constraints time scan_en against its budget of 0 to 4 ns at the mean clock arrival. These functional
# sessions give the port the early end alone, so that hold repair sees its paths to every SE pin and clock-gate test
# enable as shift mode does; the late end binds nothing at the 10 ns shift clock and stays out of the 909 ps one.
set_input_delay -min 0 {*}[at_mean_arrival core_clk] [get_ports scan_en]
set_dont_use $::env(DONT_USE_CELLS)
repair_design
detailed_placement

# setup and hold repair
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
