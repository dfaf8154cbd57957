source $::env(SCRIPTS_DIR)/load.tcl
load_design 1_synth.odb 1_synth.sdc

# The floorplan step removes dead logic before it draws the outline, so the area is taken after the same step.
eliminate_dead_logic
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {$macro_area == 0.0 || $cell_area == 0.0} {
  error "outline: no cells or no macros in 1_synth.odb"
}

foreach lib [[ord::get_db] getLibs] {
  if {[set site [$lib findSite $::env(PLACE_SITE)]] ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# die width from core area = (W - 2m)(aspect W - 2m)
set utilization [expr {$::env(OUTLINE_UTILIZATION) / 100.0}]
set aspect $::env(OUTLINE_ASPECT)
set margin $::env(OUTLINE_MARGIN)
set core_target [expr {($cell_area + $macro_area) / $utilization}]
set a $aspect
set b [expr {-2.0 * $margin * (1.0 + $aspect)}]
set c [expr {4.0 * $margin * $margin - $core_target}]
set die_width [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]

# rows set the height, the aspect the width, sites the core width
set core_height [expr {round(($aspect * $die_width - 2.0 * $margin) / $row_height) * $row_height}]
set die_height [expr {$core_height + 2.0 * $margin}]
set die_width [expr {round($die_height / $aspect * 1000.0) / 1000.0}]
set core_width [expr {floor(($die_width - 2.0 * $margin) / $site_width) * $site_width}]
set core_area [expr {$core_width * $core_height}]

set die [format "0 0 %.3f %.3f" $die_width $die_height]
set core [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
puts [format "outline: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.2f%%, die %s" \
  $cell_area $macro_area $core_width $core_height [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $die]

set text [format "export DIE_AREA = %s\nexport CORE_AREA = %s\nexport OUTLINE_CELL_AREA = %.1f\nexport OUTLINE_MACRO_AREA = %.1f\n" \
  $die $core $cell_area $macro_area]
set path $::env(RESULTS_DIR)/outline.mk
if {![file exists $path] || [string trim [exec cat $path]] ne [string trim $text]} {
  set out [open $path w]
  puts -nonewline $out $text
  close $out
}
