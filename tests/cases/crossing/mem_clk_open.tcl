read_db $::env(CASE_IN)

# mem_clk port left driving nothing, so no path crosses between the clocks
set net [[[ord::get_db_block] findBTerm mem_clk] getNet]
foreach iterm [$net getITerms] {
  $iterm disconnect
}
write_db $::env(CASE_OUT)
