set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_x1 [expr {double([$die xMax]) / $dbu}]
set die_y1 [expr {double([$die yMax]) / $dbu}]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set middle_y [expr {($core_y0 + $core_y1) / 2.0}]

# The outline must come from this netlist, or the utilization is not the one stated.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
if {abs($cell_area - $::env(OUTLINE_CELL_AREA)) > 0.1} {
  error [format "floorplan: the netlist has %.1f um2 of cells and the outline was drawn for %s" $cell_area $::env(OUTLINE_CELL_AREA)]
}

# Macro origins sit on multiples of 2.16 um in y, where the row grid and the M4 tracks of the macro pins meet,
# and on the site grid in x.
proc put {name x y} {
  set block [ord::get_db_block]
  if {[$block findInst $name] eq "NULL"} {
    error "floorplan: no instance $name"
  }
  set core_x0 [expr {double([[$block getCoreArea] xMin]) / [$block getDbUnitsPerMicron]}]
  set x [expr {$core_x0 + round(($x - $core_x0) / 0.054) * 0.054}]
  set y [expr {round($y / 2.16) * 2.16}]
  place_macro -macro_name $name -location [list $x $y] -orientation R0
}

set bank [[ord::get_db] findMaster fakeram_256x128]
set bank_width [expr {double([$bank getWidth]) / $dbu}]
set bank_height [expr {double([$bank getHeight]) / $dbu}]
set tag [[ord::get_db] findMaster fakeram7_64x256]
set tag_height [expr {double([$tag getHeight]) / $dbu}]

# data banks behind the lane band
set lane_band 40.0
set column_gap 15.0
set row_gap 8.64
set column_a [expr {$core_x0 + $lane_band}]
set column_b [expr {$column_a + $bank_width + $column_gap}]
set south_row [expr {$middle_y - $row_gap / 2.0 - $bank_height}]
set north_row [expr {$middle_y + $row_gap / 2.0}]
put u_bank0.u_macro $column_a $south_row
put u_bank1.u_macro $column_a $north_row
put u_bank2.u_macro $column_b $south_row
put u_bank3.u_macro $column_b $north_row

# descriptor ways in the south-east corner, beside the memory port
# A strip of 6.48 um is left under them for the buffers of the memory and scan pins below.
set desc_gap 12.0
set desc_y [expr {$core_y0 + 6.48}]
set desc1_x [expr {$core_x1 - $bank_width}]
set desc0_x [expr {$desc1_x - $desc_gap - $bank_width}]
put u_desc_ram1.u_macro $desc1_x $desc_y
put u_desc_ram0.u_macro $desc0_x $desc_y

# tag macro east of column B at mid-height, clear of the descriptor ways
set tag_channel 12.0
set tag_x [expr {$column_b + $bank_width + $tag_channel}]
set tag_y [expr {max($middle_y - $tag_height / 2.0, $desc_y + $bank_height + 8.64)}]
put u_tag_ram.u_macro $tag_x $tag_y

# every macro inside the core, fixed, 2 um clear of the others
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    error "floorplan: [$inst getName] was not placed"
  }
  $inst setPlacementStatus FIRM
  lappend macros $inst
}
set clear [expr {round(2.0 * $dbu)}]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "floorplan: [$inst getName] lies outside the core"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set near [$other getBBox]
    if {[$box xMin] < [$near xMax] + $clear && [$near xMin] < [$box xMax] + $clear &&
        [$box yMin] < [$near yMax] + $clear && [$near yMin] < [$box yMax] + $clear} {
      error "floorplan: [$inst getName] is within 2 um of [$other getName]"
    }
  }
}

# halos: left, bottom, right, top
# Every macro keeps 2 um clear. The sides that face the narrow channels between the bank columns and between the
# descriptor ways keep 3.5 um, so that the placer leaves the middle of each channel to the pins' escapes. These halos
# stand in for partial blockages, which the global placer adds into the replay loop's fence (GPL-0307) and the
# detailed placer takes as hard (DPL-0036).
proc halo {name left bottom right top} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  odb::dbBox_create [[ord::get_db_block] findInst $name] {*}[lmap value [list $left $bottom $right $top] {expr {round($value * $dbu)}}]
}
halo u_bank0.u_macro 2.0 2.0 3.5 2.0
halo u_bank1.u_macro 2.0 2.0 3.5 2.0
halo u_bank2.u_macro 3.5 2.0 2.0 2.0
halo u_bank3.u_macro 3.5 2.0 2.0 2.0
halo u_desc_ram0.u_macro 2.0 2.0 3.5 2.0
halo u_desc_ram1.u_macro 3.5 2.0 2.0 2.0
halo u_tag_ram.u_macro 2.0 2.0 2.0 2.0

proc bus {name first last} {
  set bits {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# west edge, lane 0 at the south end
set control_pins [concat req_valid req_ready req_cfg [bus req_id 0 5] [bus req_handle 0 19] \
  rsp_valid rsp_cfg rsp_err [bus rsp_id 0 5] core_clk core_rst_n]
set west_pins {}
for {set lane 0} {$lane < 32} {incr lane} {
  if {$lane == 16} {
    lappend west_pins {*}$control_pins
  }
  lappend west_pins "req_mask\[$lane\]" {*}[bus req_offset [expr {16 * $lane}] [expr {16 * $lane + 15}]] \
    {*}[bus rsp_data [expr {32 * $lane}] [expr {32 * $lane + 31}]]
}

# Pins alternate between M4 and M6, so each layer carries every other pin.
set west_pitch [expr {($core_y1 - $core_y0) / [llength $west_pins]}]
set slot 0
foreach name $west_pins {
  set layer [expr {$slot % 2 ? "M6" : "M4"}]
  set width [expr {$slot % 2 ? 0.032 : 0.024}]
  set y [expr {$core_y0 + ($slot + 0.5) * $west_pitch}]
  place_pin -pin_name $name -layer $layer -location [list 0 $y] -pin_size [list 0.24 $width] -force_to_die_boundary
  incr slot
}

# south edge: scan inputs, memory port with its clock in the middle, scan outputs
set memory_pins [concat mem_req_valid mem_req_ready [bus mem_req_addr 0 41] mem_rsp_valid mem_rsp_ready \
  [bus mem_rsp_data 0 255]]
set middle [expr {[llength $memory_pins] / 2}]
set memory_pins [linsert $memory_pins $middle mem_clk mem_rst_n]
set core_width [expr {$core_x1 - $core_x0}]
foreach {pins from to} [list \
  [concat scan_en [bus scan_in 0 15]] 0.05 0.15 \
  $memory_pins 0.25 0.75 \
  [bus scan_out 0 15] 0.85 0.95] {
  set start [expr {$core_x0 + $from * $core_width}]
  set pitch [expr {($to - $from) * $core_width / [llength $pins]}]
  set slot 0
  foreach name $pins {
    set x [expr {$start + ($slot + 0.5) * $pitch}]
    place_pin -pin_name $name -layer M5 -location [list $x 0] -pin_size {0.024 0.24} -force_to_die_boundary
    incr slot
  }
}

foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "floorplan: port [$bterm getName] has no place on the edges"
  }
}

# monitor keep-out
# No cell and no metal of any net may lie on M1 to M4 in the north-east corner.
set keepout [list [expr {$die_x1 - 15.0}] [expr {$die_y1 - 15.0}] $die_x1 $die_y1]
set box [lmap value $keepout {expr {round($value * $dbu)}}]
odb::dbBlockage_create $block {*}$box
foreach name {M1 M2 M3 M4} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $name] {*}$box
}

# replay loop fence
# The loop cells keep their module path because synthesis keeps the loop's hierarchy. The fence sits in the lane
# band at the height of the control pins, is sized for half its area in cells, and lies on the site and row grid.
# It is exclusive, because the detailed placer leaves the cells of an inclusive region wherever global placement put
# them.
set loop_cells {}
set loop_area 0.0
foreach inst [$block getInsts] {
  if {[string match u_replay_loop/* [$inst getName]]} {
    lappend loop_cells $inst
    set master [$inst getMaster]
    set loop_area [expr {$loop_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
if {![llength $loop_cells]} {
  error "floorplan: no cell of u_replay_loop found"
}
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set control_y [expr {$core_y0 + (16 * 49 + [llength $control_pins] / 2.0) * $west_pitch}]
set loop_width [expr {round(28.0 * $dbu / $site_width) * $site_width}]
set loop_height [expr {round($loop_area / 0.5 / 28.0 * $dbu / $row_height) * $row_height}]
set loop_left [expr {[$core xMin] + round(10.0 * $dbu / $site_width) * $site_width}]
set loop_bottom [expr {[$core yMin] + round(($control_y * $dbu - $loop_height / 2.0 - [$core yMin]) / $row_height) * $row_height}]
set region [odb::dbRegion_create $block replay_loop]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region $loop_left $loop_bottom [expr {$loop_left + $loop_width}] [expr {$loop_bottom + $loop_height}]
set group [odb::dbGroup_create $region replay_loop]
foreach inst $loop_cells {
  $group addInst $inst
}
puts [format "floorplan: %d replay loop cells, %.1f um2, fence %.3f %.3f %.3f %.3f" [llength $loop_cells] $loop_area \
  [expr {double($loop_left) / $dbu}] [expr {double($loop_bottom) / $dbu}] \
  [expr {double($loop_left + $loop_width) / $dbu}] [expr {double($loop_bottom + $loop_height) / $dbu}]]
