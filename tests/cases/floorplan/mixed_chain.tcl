read_db $::env(CASE_IN)
set block [ord::get_db_block]
# the first flops of chains 0 and 14 swapped, so each chain mixes clocks
foreach iterm [[$block findNet scan_in_buffered_0] getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    set core_si $iterm
  }
}
foreach iterm [[$block findNet scan_in_buffered_14] getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    set mem_si $iterm
  }
}
set core_net [$core_si getNet]
set mem_net [$mem_si getNet]
$core_si disconnect
$mem_si disconnect
$core_si connect $mem_net
$mem_si connect $core_net
write_db $::env(CASE_OUT)
