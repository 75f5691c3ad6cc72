# A copy of the engine's final database with one signal net routed on M6
# and joined to M5 by a via, above the engine's M5 limit
read_db $::env(INPUT)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

set core [$block getCoreArea]
set x [expr {[$core xMin] + round(20 * $dbu)}]
set y [expr {[$core yMin] + round(40 * $dbu)}]
set net [odb::dbNet_create $block planted_m6_net]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [$tech findLayer M6] ROUTED
$encoder addPoint $x $y
$encoder addPoint [expr {$x + round(30 * $dbu)}] $y
$encoder addTechVia [$tech findVia VIA56]
$encoder end
write_db $::env(OUTPUT)
