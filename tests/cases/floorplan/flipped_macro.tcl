read_db $::env(CASE_IN)
# bank 2 mirrored, its pins facing east
set bank [[ord::get_db_block] findInst u_bank2.u_macro]
$bank setPlacementStatus PLACED
$bank setOrient MY
$bank setPlacementStatus FIRM
write_db $::env(CASE_OUT)
