# A copy of the top's final database with three faults: a signal wire on M8
# that runs into the notch, one event-log SRAM removed (22 SRAMs in the
# design), and 16,000 extra DFFHQNx3 cells that overfill the top's rows
read_db $::env(INPUT)
set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]

# M8 wire from the lower leg up into the notch
set die [$block getDieArea]
set x [expr {[$die xMax] * 7 / 8}]
set net [odb::dbNet_create $block planted_m8_net]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [$tech findLayer M8] ROUTED
$encoder addPoint $x [expr {[$die yMax] / 4}]
$encoder addPoint $x [expr {[$die yMax] * 3 / 4}]
$encoder end

# One event-log slice less
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    odb::dbInst_destroy $inst
    break
  }
}

# Extra cells, unplaced
set flop [$db findMaster DFFHQNx3_ASAP7_75t_L]
for {set i 0} {$i < 16000} {incr i} {
  odb::dbInst_create $block $flop planted_flop_$i
}

write_db $::env(OUTPUT)
