read_db $::env(CASE_IN)
set block [ord::get_db_block]
set die [$block getDieArea]
# the first scan flop moved into the keep-out
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    $inst setLocation [expr {[$die xMax] - 8000}] [expr {[$die yMax] - 8000}]
    break
  }
}
write_db $::env(CASE_OUT)
