# Threshold swap on the final database
#
# The last setup misses after the repair stage's second route are a few picoseconds on a few endpoints (10.4 ps on 10
# endpoints in run signoff-6). Any fix that adds or resizes a cell needs another route, and each route of the block
# moved slack by tens of picoseconds. The kit's RVT, LVT and SLVT flavours of a cell have the same size, pins and
# metal, and differ only in their implant layers, so a swap between them changes no wire: the extracted parasitics
# stay valid and the router does not run.
#
# Each round takes the setup paths below VT_SETUP_TARGET ps at the slow corner and swaps every RVT or LVT logic cell on
# them to its SLVT twin, if the dont-use list allows the twin. Registers, clock gates and latches keep their cells, and
# so does every cell on a clock net, since the approved list keeps SLVT off the clock tree. After each round, hold at
# every corner must stay at or above VT_HOLD_FLOOR ps (or the incoming hold, if that is lower), or the round is undone
# and the stage stops. The stage stops too
# when the SLVT share of standard cells would pass VT_SLVT_SHARE percent, or after VT_ROUNDS rounds.
#
# Settings (environment): VT_IN (database), VT_SPEF (its extracted parasitics), VT_OUT (database written),
# VT_SETUP_TARGET, VT_HOLD_FLOOR, VT_ROUNDS, VT_SLVT_SHARE, and the flow's CORNERS, DONT_USE_CELLS and CORAL_SDC.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VT_IN)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(VT_SPEF)
}
# The port budgets take the mean clock arrival when the constraints are read, so the parasitics come first: read the
# other way round, three port-fed endpoints of run signoff-9 read 7 ps more hold slack here than at sign-off (run hold-2).
set ::clock_tree_built 1
read_sdc $::env(CORAL_SDC)
set_propagated_clock [all_clocks]

set target $::env(VT_SETUP_TARGET)
set hold_floor $::env(VT_HOLD_FLOOR)
set block [ord::get_db_block]
set db [ord::get_db]

proc worst {kind} {
  return [expr {[sta::worst_slack_cmd $kind] * 1e12}]
}

proc dont_use {name} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# the SLVT twin of a logic cell's master, or "" if it has none that the flow may use
proc slvt_twin {inst} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.+)_ASAP7_75t_(R|L)$} $name -> base]} {
    return ""
  }
  if {[regexp {^(DFF|SDF|DHL|DLL|ICG|TAPCELL|FILLER|DECAP|TIE)} $base]} {
    return ""
  }
  set twin ${base}_ASAP7_75t_SL
  if {[dont_use $twin]} {
    return ""
  }
  set master [$::db findMaster $twin]
  return [expr {$master eq "NULL" ? "" : $master}]
}

proc on_clock_net {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc slvt_share {block} {
  set total 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    incr total
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  return [expr {100.0 * $slvt / $total}]
}

set start_setup [worst max]
set start_hold [worst min]
puts [format "vt_swap: start, setup %.1f ps, hold %.1f ps, SLVT %.2f%%" $start_setup $start_hold [slvt_share $block]]
# a database that comes in below the floor keeps its own hold as the floor, so the swap never makes hold worse
if {$start_hold < $hold_floor} {
  puts [format "vt_swap: hold is %.1f ps before any swap, below the floor of %.1f ps, which drops to it" $start_hold \
    $hold_floor]
  set hold_floor $start_hold
}

set swapped_all 0
for {set round 1} {$round <= $::env(VT_ROUNDS)} {incr round} {
  set paths [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $target]
  if {![llength $paths]} {
    puts "vt_swap: no setup path below $target ps"
    break
  }
  set chosen [dict create]
  foreach path_end $paths {
    foreach pin [[$path_end path] pins] {
      if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} continue
      set inst [[sta::sta_to_db_pin $pin] getInst]
      if {[dict exists $chosen [$inst getName]] || [on_clock_net $inst]} continue
      set twin [slvt_twin $inst]
      if {$twin ne ""} {
        dict set chosen [$inst getName] [list [get_cells -of_objects $pin] [$inst getMaster] $twin]
      }
    }
  }
  if {![dict size $chosen]} {
    puts "vt_swap: round $round, [llength $paths] paths below $target ps and no cell left to swap on them"
    break
  }
  dict for {name entry} $chosen {
    lassign $entry cell old new
    replace_cell $cell [$new getName]
  }
  set setup [worst max]
  set hold [worst min]
  set share [slvt_share $block]
  if {$hold < $hold_floor || $share > $::env(VT_SLVT_SHARE)} {
    dict for {name entry} $chosen {
      lassign $entry cell old new
      replace_cell $cell [$old getName]
    }
    puts [format "vt_swap: round %d undone (%d cells): hold would be %.1f ps, SLVT %.2f%%" $round [dict size $chosen] \
      $hold $share]
    break
  }
  incr swapped_all [dict size $chosen]
  puts [format "vt_swap: round %d, %d paths below %.1f ps, %d cells to SLVT, setup %.1f ps, hold %.1f ps, SLVT %.2f%%" \
    $round [llength $paths] $target [dict size $chosen] $setup $hold $share]
}
puts [format "vt_swap: end, %d cells swapped, setup %.1f ps (from %.1f), hold %.1f ps (from %.1f), SLVT %.2f%%" \
  $swapped_all [worst max] $start_setup [worst min] $start_hold [slvt_share $block]]
report_tns -digits 1
orfs_write_db $::env(VT_OUT)
