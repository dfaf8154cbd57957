read_db $::env(CASE_IN)
set block [ord::get_db_block]
set die [$block getDieArea]
# one routed M2 segment across the keep-out
set net [odb::dbNet_create $block keepout_probe]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [[ord::get_db_tech] findLayer M2] ROUTED
$encoder addPoint [expr {[$die xMax] - 12000}] [expr {[$die yMax] - 8000}]
$encoder addPoint [expr {[$die xMax] - 4000}] [expr {[$die yMax] - 8000}]
$encoder end
write_db $::env(CASE_OUT)
