set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

cut_rows -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# rows stop short of the monitor keep-out
set die [$block getDieArea]
set keepout_x [expr {[$die xMax] - round(15.0 * $dbu)}]
set keepout_y [expr {[$die yMax] - round(15.0 * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keepout_y || [$box xMax] <= $keepout_x} continue
  set site [$row getSite]
  set site_width [$site getWidth]
  set sites [expr {($keepout_x - [$box xMin]) / $site_width}]
  lassign [$row getOrigin] x y
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites $site_width
  }
}

tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME)
