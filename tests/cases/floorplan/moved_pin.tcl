read_db $::env(CASE_IN)
set block [ord::get_db_block]
# lane 0's first response bit moved to the north end of the west edge
set top [[$block getCoreArea] yMax]
place_pin -pin_name "rsp_data\[0\]" -layer M4 -location [list 0 [expr {$top / 1000.0 - 0.5}]] -pin_size {0.24 0.024} \
  -force_to_die_boundary
write_db $::env(CASE_OUT)
