read_db $::env(CASE_IN)
set block [ord::get_db_block]
# the keep-out's M3 obstruction removed
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M3"} {
    odb::dbObstruction_destroy $obstruction
  }
}
write_db $::env(CASE_OUT)
