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
# that reaches only its write-data gate; where no such net exists, at the net of the term's buffer tree with the most
# setup slack (below), since in run signoff-16 a tap at the select gate's net took the base layout's worst path from
# +6.2 to -3.9 ps.
set size_chains {}
for {set bit 62} {$bit <= 76} {incr bit} {
  set gate [[output_iterm [logic_net [input_net $ram "wd_in\[$bit\]"]]] getInst]
  foreach term [entry_terms $bit] {
    set chain [list $term]
    while {[is_buffer [[output_iterm [lindex $chain 0]] getInst]]} {
      set chain [linsert $chain 0 [[[[output_iterm [lindex $chain 0]] getInst] findITerm A] getNet]]
    }
    set own ""
    foreach net $chain {
      if {[logic_loads $net] eq [list $gate]} {
        set own $net
        break
      }
    }
    lappend size_chains [list $bit [lindex $chain 0] $own]
  }
}
set valid_terms [entry_terms 1]
if {[llength $valid_terms] != 1} {
  fail "the entry's valid bit is the OR of [llength $valid_terms] terms"
}
set valid [logic_net [lindex $valid_terms 0]]
set write_gate [[output_iterm [logic_net [input_net $ram {wd_in[1]}]]] getInst]
puts "eco1: [llength $size_chains] fill size terms, fill valid bit [$valid getName]"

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

# On a hit, dc_entry_valid takes bit 1 of the cache word, which the netlist forms in an AO21 and an AND2 as
#   hit_word[1] = X.rd_out[1] & sX | (Y.rd_out[1] & sY)
# where X and Y are the two macros in either order (release 1.1.1's netlist had ram1 on the AO21's own inputs, run
# signoff-15's has ram0 there), and sX and sY are their selects. The input of dc_entry_valid's next-state gate that
# carries this bit takes the new hit-side term; the bit's other loads (the served lanes) keep it as it is. Any other
# gate shape stops the stage.
set ram1 [find_inst u_desc_ram1.u_macro]
proc read_net {macro bit} {
  set iterm [$macro findITerm "rd_out\[$bit\]"]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    fail "[$macro getName] has no net on rd_out\[$bit\]"
  }
  return [$iterm getNet]
}
set read1 [dict create [read_net $ram 1] ram0 [read_net $ram1 1] ram1]
# the two terms of an AO21 as {macro select} pairs, or nothing where the gate has another shape
proc hit_terms {gate} {
  if {![regexp {^AO21x} [[$gate getMaster] getName]]} {
    return {}
  }
  set terms {}
  set a1 [logic_net [input_net $gate A1]]
  set a2 [logic_net [input_net $gate A2]]
  if {[dict exists $::read1 $a1]} {
    lappend terms [list [dict get $::read1 $a1] $a2]
  } elseif {[dict exists $::read1 $a2]} {
    lappend terms [list [dict get $::read1 $a2] $a1]
  } else {
    return {}
  }
  set and [[output_iterm [logic_net [input_net $gate B]]] getInst]
  if {![regexp {^AND2x} [[$and getMaster] getName]]} {
    return {}
  }
  set a [logic_net [input_net $and A]]
  set b [logic_net [input_net $and B]]
  if {[dict exists $::read1 $a]} {
    lappend terms [list [dict get $::read1 $a] $b]
  } elseif {[dict exists $::read1 $b]} {
    lappend terms [list [dict get $::read1 $b] $a]
  } else {
    return {}
  }
  if {[lsort [lmap term $terms {lindex $term 0}]] ne {ram0 ram1}} {
    return {}
  }
  return $terms
}
set d_gate [[output_iterm $valid_d] getInst]
set hit_pins {}
foreach iterm [$d_gate getITerms] {
  if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
    continue
  }
  set source [[output_iterm [logic_net [$iterm getNet]]] getInst]
  set terms [hit_terms $source]
  if {[llength $terms]} {
    lappend hit_pins $iterm
    set hit_gate $source
    set hit_selects $terms
  }
}
if {[llength $hit_pins] != 1} {
  fail "[llength $hit_pins] inputs of [$d_gate getName] come from an AO21 and an AND2 that select read-data bit 1 of\
    the two macros"
}
set hit_pin [lindex $hit_pins 0]
foreach term $hit_selects {
  lassign $term macro select
  if {$macro eq "ram0"} {
    set hit0 $select
  } else {
    set not_hit0 $select
  }
}
# The gates give hit0 ? ram0.rd_out[1] : ram1.rd_out[1] (sign-off's equivalence check of the base layout). Where
# neither select depends on read-data bit 1 of either macro, ram0's bit 1 alone gives ram0's select, which is then the
# way-0 hit, and ram1's bit 1 alone gives ram1's select, which is then its inverse. Their logic cones, back to
# registers, macros and ports, must therefore reach neither bit.
proc cone_reaches {net targets} {
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    if {[dict exists $targets $net]} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [[$driver getMaster] getType] eq "BLOCK" || [regexp {^(SDF|DFF|ICG|DLL)} [[$driver getMaster] getName]]} {
      continue
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend pending [$iterm getNet]
      }
    }
  }
  return 0
}
foreach select [list $hit0 $not_hit0] {
  if {[cone_reaches $select $read1]} {
    fail "the select [$select getName] of the hit word's bit 1 depends on read-data bit 1 of a macro"
  }
}
puts "eco1: the hit word's bit 1 comes from [$hit_gate getName] into [$d_gate getName]/[[$hit_pin getMTerm] getName];\
  way-0 hit [$hit0 getName], its inverse [$not_hit0 getName]"

# The way-0 hit and its inverse are taken on the net of their buffer trees with the most setup slack, since the trees'
# other nets carry the lane groups' way selects. Read-data bits 76:62 of both macros are taken at the macros' pins,
# where 40 ps of slack or more remained in release 1.1.1 and the new cells can sit beside the pins. Taken instead at
# the net of each bit's buffer tree with the most slack (run signoff-16, the stage's second run), ram1's bit 74 came
# from the end of a four-buffer tree at 912 ps, and the hit side missed by 224.4 ps at SS into dc_entry_valid.
proc sta_pin {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {$pin eq ""} {
    # a macro's bus pin, whose brackets are the bus index
    set pin [get_pins -quiet $name]
  }
  if {$pin eq ""} {
    fail "no timing pin $name"
  }
  return $pin
}
proc tree_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
      lappend nets {*}[tree_nets [[[$iterm getInst] findITerm Y] getNet]]
    }
  }
  return $nets
}
# A tree's own head is the logic gate's output, whose drive is the weakest in the tree: where the tree has buffers,
# the tap is taken at one of their nets. In run signoff-16's third ECO run, fill size bit 66's term was taken at the
# output of its AO21x1 select gate, the first of three nets at 31.0 ps; the new load and wire took that gate from 20.4
# to 40.2 ps and the gate's buffer from 32.1 to 40.6 ps, and dc_active_q[0] from +31.0 to -3.8 ps on the routed wires.
proc best_tap {net} {
  set best ""
  set nets [tree_nets $net]
  if {[llength $nets] > 1} {
    set nets [lrange $nets 1 end]
  }
  foreach each $nets {
    set slack [get_property [sta_pin [output_iterm $each]] slack_max]
    if {$best eq "" || $slack > [lindex $best 0]} {
      set best [list $slack $each]
    }
  }
  puts "eco1: [$net getName] taken at [[lindex $best 1] getName], [format %.1f [lindex $best 0]] ps of slack"
  return [lindex $best 1]
}
set hit0_tap [best_tap $hit0]
set not_hit0_tap [best_tap $not_hit0]
set size0_terms {}
set size1_terms {}
for {set bit 62} {$bit <= 76} {incr bit} {
  lappend size0_terms [read_net $ram $bit]
  lappend size1_terms [read_net $ram1 $bit]
}
set size_terms {}
foreach entry $size_chains {
  lassign $entry bit head own
  if {$own ne ""} {
    set tap $own
    puts "eco1: fill size bit $bit taken at [$tap getName], its own net to the write-data gate,\
      [format %.1f [get_property [sta_pin [output_iterm $tap]] slack_max]] ps of slack"
  } else {
    set tap [best_tap $head]
  }
  if {[lsearch -exact $size_terms $tap] < 0} {
    lappend size_terms $tap
  }
}
# A term whose tap keeps less than ECO1_TAP_SLACK of setup slack takes a buffer beside the tap's driver, so that the
# tap net gains one short branch and the wire to the OR tree hangs on the buffer. In run signoff-16 the stage's first
# run took bit 69's term at the net of its select gate, whose worst path (the fill entry's select from dc_handle[1]
# into the lane groups' active bits) kept 16.7 ps on the global route's estimate and was the worst through the changed
# nets there; on the routed wires the changed nets read -3.9 ps, on a path that the stage did not report.
set isolated {}
foreach tap $size_terms {
  if {[get_property [sta_pin [output_iterm $tap]] slack_max] < $::env(ECO1_TAP_SLACK)} {
    lappend isolated $tap
  }
}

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
# fill_usable = valid & (fill size[80:66] != 0): an OR of the fill entry's size terms, ANDed with the valid bit where
# it enters dc_entry_valid's fill input.
# hit_usable = hit_word[1] & (hit_word[76:62] != 0): an OR of each macro's read-data bits 76:62, selected by the way-0
# hit in an AO22, ANDed with the hit word's bit 1 where it enters dc_entry_valid's next state.
# Each OR is OR5 cells over its terms and one OR cell over theirs, from the approved cells.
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

proc or_tree {nets name} {
  set level 0
  while {[llength $nets] > 1} {
    set next {}
    set index 0
    for {set first 0} {$first < [llength $nets]} {incr first 5} {
      set group [lrange $nets $first [expr {$first + 4}]]
      if {[llength $group] == 1} {
        lappend next [lindex $group 0]
      } else {
        set drive [expr {$level == 0 ? "x1" : "x2"}]
        lappend next [new_cell OR[llength $group]$drive ${name}_or${level}_$index $group]
      }
      incr index
    }
    set nets $next
    incr level
  }
  return [lindex $nets 0]
}

# the terms that cut existing nets go first, so that placement below finds their cells placed
set fill_and_net [odb::dbNet_create $block eco1_fill_valid_y]
set hit_and_net [odb::dbNet_create $block eco1_hit_valid_y]
set hit_size_net [odb::dbNet_create $block eco1_hit_size_y]
set centre_of [dict create]
set index 0
foreach tap $isolated {
  set driver [output_iterm $tap]
  set isolated_net [new_cell BUFx2 fill_tap_$index [list $tap]]
  set box [$driver getBBox]
  dict set centre_of eco1_fill_tap_$index [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  set size_terms [lreplace $size_terms [lsearch -exact $size_terms $tap] [lsearch -exact $size_terms $tap] $isolated_net]
  puts "eco1: fill size term [$tap getName] buffered by eco1_fill_tap_$index beside [[$driver getInst] getName]"
  incr index
}
set fill_size [or_tree $size_terms fill]
set size0 [or_tree $size0_terms way0]
set size1 [or_tree $size1_terms way1]
new_cell AO22x1 hit_size [list $hit0_tap $size0 $not_hit0_tap $size1] $hit_size_net
new_cell AND2x2 hit_valid [list [$hit_pin getNet] $hit_size_net] $hit_and_net
new_cell AND2x2 fill_valid [list $entry_net $fill_size] $fill_and_net
$hit_pin disconnect
$hit_pin connect $hit_and_net
foreach iterm $entry_loads {
  $iterm disconnect
  $iterm connect $fill_and_net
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

# The two AND2 cells go first, beside the cells whose nets they cut, then the AO22, then each OR from its inputs on,
# so that each cell finds placed cells on its inputs and, at the top of each OR, on its output too.
set removed_fill {}
foreach inst [concat [lreverse [lrange $added end-2 end]] [lrange $added 0 end-3]] {
  if {[dict exists $centre_of [$inst getName]]} {
    set centre [dict get $centre_of [$inst getName]]
  } else {
    set centre [connected_centre $inst]
  }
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
# A trial may end the stage here, which fails it, so that no database is written from a stage that did not route.
if {[info exists ::env(ECO1_STOP_AT)] && $::env(ECO1_STOP_AT) eq "estimate"} {
  fail "stopped after the estimate, as ECO1_STOP_AT asks"
}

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
# extract_parasitics drops the router's patches from every wire (run signoff-13: sign-off's routing check found the
# minimum-area and corner-spacing rules broken on every layer, and every net counted as routed again), so the routed
# database is written first. The extraction, the timing and the choice of threshold swaps run on this session's copy,
# and the second session (eco1_finish.tcl) applies the swaps and the fill to the written database.
orfs_write_db $::env(ECO1_ROUTED)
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
puts "eco1: the whole block on the routed wires: setup [worst max] ps, hold [worst min] ps"
# The repair swaps each new cell whose output has less setup slack than the margin to its SLVT twin, of the same size
# and footprint. repair_timing was dropped for this: with every other cell held it sized an AND2x4 up to x6 despite
# -match_cell_footprint (run eco1-3), and it crashed in buffer removal (run eco1-2).
if {$setup < $::env(ECO1_SETUP_MARGIN)} {
  set swapped {}
  foreach inst $added {
    set slack [get_property [sta_pin [$inst findITerm Y]] slack_max]
    set name [[$inst getMaster] getName]
    if {$slack < $::env(ECO1_SETUP_MARGIN) && [regsub {_ASAP7_75t_[A-Z]+$} $name {_ASAP7_75t_SL} twin]} {
      set master [$db findMaster $twin]
      if {$master eq "NULL"} {
        fail "no SLVT twin $twin for [$inst getName]"
      }
      $inst swapMaster $master
      lappend swapped "[$inst getName] $twin"
    }
  }
  set setup [cone_slack max]
  set hold [cone_slack min]
  puts "eco1: after [llength $swapped] threshold swaps, setup $setup ps, hold $hold ps: [join $swapped {, }]"
}
if {$setup < 0 || $hold < $::env(ECO1_HOLD_MARGIN)} {
  fail "the changed nets miss timing: setup $setup ps, hold $hold ps"
}

# the swaps for the second session, one cell and its master a line
set swap_file [open $::env(ECO1_SWAPS) w]
foreach inst $added {
  puts $swap_file "[$inst getName] [[$inst getMaster] getName]"
}
close $swap_file
puts "eco1: [llength $added] cells added, [llength $removed_fill] fill cells taken out; masters written to\
  $::env(ECO1_SWAPS)"
