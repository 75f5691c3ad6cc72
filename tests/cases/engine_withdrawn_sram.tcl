# A copy of the engine's final database and netlist with a sixth SRAM, a
# fakeram_256x128 of 16.72 x 84 um, placed over the core. The withdrawn
# macro, the SRAM count and the utilization must each fail on it.
read_db $::env(INPUT)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set library [odb::dbLib_create $db withdrawn [$db getTech]]
set master [odb::dbMaster_create $library fakeram_256x128]
$master setType BLOCK
$master setWidth [expr {round(16.72 * $dbu)}]
$master setHeight [expr {round(84.0 * $dbu)}]
$master setFrozen

set core [$block getCoreArea]
set sram [odb::dbInst_create $block $master planted_replay_slice]
$sram setLocation [$core xMin] [$core yMin]
$sram setPlacementStatus FIRM

write_db $::env(OUTPUT)

# The netlist gets the same instance, written into a copy of the good one
set file [open $::env(NETLIST)]
set text [read $file]
close $file
set end [string last endmodule $text]
set file [open [file rootname $::env(OUTPUT)].v w]
puts -nonewline $file [string range $text 0 [expr {$end - 1}]]
puts $file " fakeram_256x128 planted_replay_slice ();"
puts -nonewline $file [string range $text $end end]
close $file
