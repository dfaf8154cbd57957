# fails: same_pins same_order
s/^\(  \(PIN\|END\) \)mem_rsp_data\[0\]$/\1swapped/
s/^\(  \(PIN\|END\) \)mem_rsp_data\[1\]$/\1mem_rsp_data[0]/
s/^\(  \(PIN\|END\) \)swapped$/\1mem_rsp_data[1]/
