source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO1_IN)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO1_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(CORAL_SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]

set block [ord::get_db_block]
set db [ord::get_db]
set flavour $::env(ECO1_FLAVOUR)

proc fail {message} {
  error "eco1: $message"
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    fail "no instance $name"
  }
  return $inst
}

proc output_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  fail "net [$net getName] has no driving cell"
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# the net at the output of the first logic cell ahead of a net, through buffers
proc logic_net {net} {
  while {[is_buffer [[output_iterm $net] getInst]]} {
    set net [[[[output_iterm $net] getInst] findITerm A] getNet]
  }
  return $net
}

proc input_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    fail "[$inst getName] has no net on pin $pin"
  }
  return [$iterm getNet]
}

# starting figures
proc worst {kind} {
  return [format %.1f [expr {[sta::worst_slack_cmd $kind] * 1e12}]]
}
puts "eco1: start setup [worst max] ps, hold [worst min] ps"

# write-data gates of the descriptor cache
# During an invalidate sweep the write data is masked by the sweep register's inverted output, which is also write
# data bit 0. Every gate that forms a write-data bit is the mask ANDed with the fill entry's bit, as AND2 (A or B) or
# OA21 (the bit as A1 | A2, the mask on B). The ECO needs the fill entry's bits ahead of the mask, so it takes the
# other inputs of those gates; any other gate shape stops the stage.
set ram [find_inst u_desc_ram0.u_macro]
set sweep [get_cells -quiet {u_config.sweeping*}]
if {[llength $sweep] != 1} {
  fail "expected one sweep register u_config.sweeping*, found [llength $sweep]"
}
set mask [logic_net [[[sta::sta_to_db_inst $sweep] findITerm QN] getNet]]

proc entry_terms {bit} {
  set net [logic_net [input_net $::ram "wd_in\[$bit\]"]]
  set gate [[output_iterm $net] getInst]
  set master [[$gate getMaster] getName]
  set masked {}
  set terms {}
  foreach iterm [$gate getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {[logic_net [$iterm getNet]] eq $::mask} {
      lappend masked $pin
    } else {
      lappend terms [$iterm getNet]
    }
  }
  if {[regexp {^AND2x} $master] && [llength $masked] == 1 && [llength $terms] == 1} {
    return $terms
  }
  if {[regexp {^OA21x} $master] && $masked eq "B" && [llength $terms] == 2} {
    return $terms
  }
  fail "write-data bit $bit comes from [$gate getName] ($master) with the mask on {$masked}"
}

# logic cells that a net reaches through buffers
proc logic_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      lappend loads {*}[logic_loads [[$inst findITerm Y] getNet]]
    } else {
      lappend loads $inst
    }
  }
  return [lsort -unique $loads]
}

# Size bits 80:66 of the fill entry are bits 76:62 of the cache word. The select gates of those bits also feed the
# lane groups' bound compares, which hold the block's tightest setup: taps at the select gates cost the served-lane
# registers up to 38 ps in runs eco1-1 and eco1-2. Each term is therefore taken at the first net of its buffer chain
# that reaches only its write-data gate, and at the select gate only where no such net exists.
set size_terms {}
for {set bit 62} {$bit <= 76} {incr bit} {
  set gate [[output_iterm [logic_net [input_net $ram "wd_in\[$bit\]"]]] getInst]
  foreach term [entry_terms $bit] {
    set chain [list $term]
    while {[is_buffer [[output_iterm [lindex $chain 0]] getInst]]} {
      set chain [linsert $chain 0 [[[[output_iterm [lindex $chain 0]] getInst] findITerm A] getNet]]
    }
    set tap [lindex $chain 0]
    foreach net $chain {
      if {[logic_loads $net] eq [list $gate]} {
        set tap $net
        break
      }
    }
    if {[lsearch -exact $size_terms $tap] < 0} {
      lappend size_terms $tap
    }
  }
}
set valid_terms [entry_terms 1]
if {[llength $valid_terms] != 1} {
  fail "the entry's valid bit is the OR of [llength $valid_terms] terms"
}
set valid [logic_net [lindex $valid_terms 0]]
puts "eco1: [llength $size_terms] size terms, valid bit [$valid getName]"

# write-data bit 1: one net at the pins of both macros, behind the mask gate
set write_valid [input_net $ram {wd_in[1]}]
if {[input_net [find_inst u_desc_ram1.u_macro] {wd_in[1]}] ne $write_valid} {
  fail "write-data bit 1 of the two descriptor macros comes from two nets"
}
set write_gate [[output_iterm [logic_net $write_valid]] getInst]

# The loads of the valid bit, through its buffers, that reach dc_entry_valid within three cells take the new term,
# and they must be on one net. Its other loads (the lane groups' served lanes) keep the valid bit as it is.
set entry_valid [find_inst {u_desc.dc_entry_valid$_DFFE_PP_}]
set valid_d [[$entry_valid findITerm D] getNet]
proc reaches {net target depth} {
  if {$net eq $target} {
    return 1
  }
  if {$depth == 0} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      foreach out [[$iterm getInst] getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [reaches [$out getNet] $target [expr {$depth - 1}]]} {
          return 1
        }
      }
    }
  }
  return 0
}
set pending [list $valid]
set entry_loads {}
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      lappend pending [[$inst findITerm Y] getNet]
    } elseif {$inst ne $write_gate} {
      set out [lindex [lmap each [$inst getITerms] {if {![$each isOutputSignal]} continue; set each}] 0]
      if {[reaches [$out getNet] $valid_d 3]} {
        lappend entry_loads $iterm
      } else {
        puts "eco1: the valid bit also feeds [$inst getName] ([[$inst getMaster] getName]), which keeps it"
      }
    }
  }
}
set entry_nets [lsort -unique [lmap iterm $entry_loads {[$iterm getNet] getName}]]
if {[llength $entry_nets] != 1} {
  fail "the valid bit reaches dc_entry_valid over [llength $entry_nets] nets: $entry_nets"
}
set entry_net [[lindex $entry_loads 0] getNet]
puts "eco1: the valid bit feeds [$write_gate getName] and\
  [join [lmap iterm $entry_loads {concat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}] {, }]"

# cells and nets before the change
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
set nets_before [dict create]
foreach net [$block getNets] {
  dict set nets_before [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
}

source [file join [file dirname [info script]] global_route_pre.tcl]
global_route -start_incremental

# new logic
# fill_usable = valid & (size[80:66] != 0), from the approved cells: NOR3 over the size terms, AND3 over their
# outputs and a NAND3 at the root. One AND2 gates write-data bit 1 at the macros' pins, behind its sweep mask and its
# buffer, and one gates the valid bit where it enters dc_entry_valid's next state. The NAND3 drives the wire from the
# fill entry's select gates to the descriptor unit, so it and the cells after it take the stronger sizes: with x1
# cells and the write-data gate ahead of the buffer, the first trial (run eco1-1) missed setup at the macros by 61.7 ps.
set added {}
proc new_cell {master name inputs {output ""}} {
  set lib_master [$::db findMaster ${master}_ASAP7_75t_$::flavour]
  if {$lib_master eq "NULL"} {
    fail "no master ${master}_ASAP7_75t_$::flavour"
  }
  set inst [odb::dbInst_create $::block $lib_master eco1_$name]
  if {$output eq ""} {
    set output [odb::dbNet_create $::block eco1_${name}_y]
  }
  set pins [lmap mterm [$lib_master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} continue
    $mterm getName
  }]
  if {[llength $pins] != [llength $inputs]} {
    fail "$master has pins {$pins} for [llength $inputs] inputs"
  }
  foreach pin $pins net $inputs {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm Y] connect $output
  lappend ::added $inst
  return $output
}

proc gate_by_width {kind nets name} {
  set width [llength $nets]
  if {$width == 1 && $kind eq "NAND"} {
    return [new_cell INVx1 $name $nets]
  }
  if {$width == 1} {
    return [lindex $nets 0]
  }
  set drive [expr {$kind eq "NOR" ? "x1" : "x2"}]
  return [new_cell ${kind}${width}$drive $name $nets]
}

proc without_blanks {list} {
  return [lmap item $list {if {$item eq ""} continue; set item}]
}

set level {}
set index 0
foreach {a b c} $size_terms {
  lappend level [gate_by_width NOR [without_blanks [list $a $b $c]] nor$index]
  incr index
}
set index 0
while {[llength $level] > 3} {
  set next {}
  foreach {a b c} $level {
    lappend next [gate_by_width AND [without_blanks [list $a $b $c]] and$index]
    incr index
  }
  set level $next
}
set sized [gate_by_width NAND $level sized]

# write-data bit 1: the buffer ahead of the macros drives a net of its own, and the AND2 drives the macros' pins
set write_raw [odb::dbNet_create $block eco1_write_valid_raw]
set write_output [output_iterm $write_valid]
$write_output disconnect
$write_output connect $write_raw
new_cell AND2x4 write_valid [list $write_raw $sized] $write_valid

# dc_entry_valid's fill input
set entry_and [new_cell AND2x2 entry_valid [list $entry_net $sized]]
foreach iterm $entry_loads {
  $iterm disconnect
  $iterm connect $entry_and
}
puts "eco1: [llength $added] cells added: [join [lmap inst $added {[$inst getMaster] getName}] {, }]"

# placement
# Each new cell goes into the run of fill cells nearest the mean place of the pins that it connects to. Only the
# fill cells that it covers are taken out, and the rest of the run is filled again at the end.
proc connected_centre {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell ne $inst && [$cell isPlaced]} {
        set box [$other getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
  if {![llength $xs]} {
    return {}
  }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

# fill cells by row, in x order
set fill_by_row [dict create]
foreach inst [$block getInsts] {
  if {[string match FILLER_* [$inst getName]]} {
    set box [$inst getBBox]
    dict lappend fill_by_row [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
}
dict for {y cells} $fill_by_row {
  dict set fill_by_row $y [lsort -integer -index 0 $cells]
}
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set rows [$box yMin] [list [$row getOrient] [$box xMin] [[$row getSite] getWidth]]
}

# The two AND2 cells go first, beside the cells whose nets they cut, then the OR from its inputs on, so that each
# cell finds placed cells on its inputs and, for the NAND3, on its outputs too.
set removed_fill {}
foreach inst [concat [lrange $added end-1 end] [lrange $added 0 end-2]] {
  set centre [connected_centre $inst]
  if {![llength $centre]} {
    fail "[$inst getName] connects to no placed cell"
  }
  lassign $centre cx cy
  set width [[$inst getMaster] getWidth]
  set best {}
  dict for {y cells} $fill_by_row {
    # contiguous runs of fill in this row
    set run {}
    set run_start ""
    set run_end ""
    foreach cell [concat $cells [list {}]] {
      if {[llength $cell] && $run_end ne "" && [lindex $cell 0] == $run_end} {
        lappend run $cell
        set run_end [lindex $cell 1]
        continue
      }
      if {[llength $run] && $run_end - $run_start >= $width} {
        # the new cell takes the run's sites nearest the centre, at a site boundary
        set site [lindex [dict get $rows $y] 2]
        set x [expr {min(max($cx - $width / 2, $run_start), $run_end - $width)}]
        set x [expr {$run_start + (($x - $run_start) / $site) * $site}]
        set distance [expr {abs($x + $width / 2 - $cx) + abs($y - $cy)}]
        if {![llength $best] || $distance < [lindex $best 0]} {
          set best [list $distance $y $x $run]
        }
      }
      if {[llength $cell]} {
        set run [list $cell]
        set run_start [lindex $cell 0]
        set run_end [lindex $cell 1]
      }
    }
  }
  if {![llength $best]} {
    fail "no free run of fill for [$inst getName]"
  }
  lassign $best distance y x run
  set covered {}
  set kept {}
  foreach cell $run {
    lassign $cell xmin xmax fill
    if {$xmax > $x && $xmin < $x + $width} {
      lappend removed_fill [$fill getName]
      odb::dbInst_destroy $fill
    } else {
      lappend kept $cell
    }
  }
  dict set fill_by_row $y [lsort -integer -index 0 [concat [lmap cell [dict get $fill_by_row $y] {
    if {[lsearch -exact $run $cell] >= 0} continue
    set cell
  }] $kept]]
  $inst setOrient [lindex [dict get $rows $y] 0]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  puts "eco1: [$inst getName] at ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) um,\
    [format %.1f [expr {$distance / 1000.0}]] um from its pins"
}
puts "eco1: [llength $removed_fill] fill cells taken out"
global_connect

# timing of the new logic, estimated
# The new and changed nets are timed on their incremental global route, every other net on its extracted parasitics.
# The figure is printed only, and the routed wires below decide.
set changed {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set name [$net getName]
  set pins [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    lappend changed $net
  }
}
set destroyed 0
foreach net $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco1: [llength $changed] nets changed, $destroyed of them lose their wires"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco1_congestion.rpt

estimate_parasitics -global_routing
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO1_SPEF)
}
# the cone: every pin of a changed net, the tapped size terms included
set changed_ids [dict create]
foreach net $changed {
  dict set changed_ids [$net getId] 1
}
set cone_nets {}
foreach net [get_nets *] {
  if {[dict exists $changed_ids [[sta::sta_to_db_net $net] getId]]} {
    lappend cone_nets $net
  }
}
if {[llength $cone_nets] != [llength $changed]} {
  fail "[llength $changed] changed nets, [llength $cone_nets] of them found for timing"
}
set cone_pins [get_pins -of_objects $cone_nets]
proc cone_slack {kind} {
  set worst ""
  foreach corner $::env(CORNERS) {
    set paths [find_timing_paths -through $::cone_pins -path_delay $kind -corner $corner -group_path_count 1]
    foreach path $paths {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  if {$worst eq ""} {
    fail "no $kind path through the changed nets"
  }
  return [format %.1f $worst]
}
set setup [cone_slack max]
set hold [cone_slack min]
puts "eco1: through the [llength $changed] changed nets, on the global route's estimate, setup $setup ps, hold $hold ps"

# routing
set_propagated_clock [all_clocks]
set route_args [list -output_drc $::env(REPORTS_DIR)/eco1_route_drc.rpt -droute_end_iter 64 -verbose 1]
utl::teeStringBegin
set failed [catch {detailed_route {*}$route_args} message]
set output [utl::teeStringEnd]
if {$failed} {
  # On DRT-1231 the nets of the named pins lose their wires and are routed again, once.
  set stuck {}
  foreach {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $output] {
    set slash [string last / $pin]
    set inst [$block findInst [string map {\\ {}} [string range $pin 0 [expr {$slash - 1}]]]]
    if {$inst eq "NULL"} {
      fail "no instance for pin $pin of DRT-1231"
    }
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      lappend stuck [$net getName]
    }
  }
  if {![llength $stuck]} {
    fail "detailed route failed without DRT-1231 pins: $message"
  }
  puts "eco1: DRT-1231 on [llength $stuck] nets, routed again: $stuck"
  detailed_route {*}$route_args
}

# timing of the cone on the routed wires
# The estimate above misses what the detailed route gives: in run eco1-1 it read +27.9 ps where the final report
# read -61.7 ps. The routed database is extracted here, and a setup miss through the changed nets is repaired by
# threshold swaps of the new cells alone, which keep their size and place, while every other cell and net is held.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set routed_spef $::env(RESULTS_DIR)/eco1_routed.spef
write_spef $routed_spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $routed_spef
}
set setup [cone_slack max]
set hold [cone_slack min]
puts "eco1: through the changed nets, on the routed wires, setup $setup ps, hold $hold ps"
if {$setup < $::env(ECO1_SETUP_MARGIN)} {
  set_dont_touch [get_cells *]
  set_dont_touch [get_nets *]
  unset_dont_touch [get_cells eco1_*]
  # Buffer removal is skipped too: with every other cell held it crashed the resizer (run eco1-2).
  repair_timing -setup -setup_margin $::env(ECO1_SETUP_MARGIN) -match_cell_footprint -skip_buffering \
    -skip_gate_cloning -skip_pin_swap -skip_buffer_removal -verbose
  unset_dont_touch [get_cells *]
  unset_dont_touch [get_nets *]
  set setup [cone_slack max]
  set hold [cone_slack min]
  set masters [lmap inst $added {[$inst getMaster] getName}]
  puts "eco1: after the repair, setup $setup ps, hold $hold ps: [join $masters {, }]"
}
if {$setup < 0 || $hold < $::env(ECO1_HOLD_MARGIN)} {
  fail "the changed nets miss timing: setup $setup ps, hold $hold ps"
}

# fill, supplies and the database
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
set refilled 0
foreach inst [$block getInsts] {
  if {[string match FILLER_* [$inst getName]] && ![dict exists $before [$inst getName]]} {
    incr refilled
  }
}
puts "eco1: [llength $added] cells added, [llength $removed_fill] fill cells taken out, $refilled fill cells put back"
orfs_write_db $::env(ECO1_OUT)
