# fails: west_order
s/^\(  \(PIN\|END\) \)req_mask\[0\]$/\1swapped/
s/^\(  \(PIN\|END\) \)req_offset\[0\]$/\1req_mask[0]/
s/^\(  \(PIN\|END\) \)swapped$/\1req_offset[0]/
