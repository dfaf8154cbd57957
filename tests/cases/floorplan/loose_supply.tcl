read_db $::env(CASE_IN)
set block [ord::get_db_block]
# the first scan flop loses its VDD
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm VDD] disconnect
    break
  }
}
write_db $::env(CASE_OUT)
