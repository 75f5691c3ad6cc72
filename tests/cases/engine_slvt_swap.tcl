# A copy of the engine's final database with every third logic cell swapped
# to its SLVT twin, about a third of the cells, on which the SLVT share
# must fail
read_db $::env(INPUT)
set db [ord::get_db]
set block [ord::get_db_block]

set count 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_L $name] || [string match FILLER* $name] || [string match TAPCELL* $name]} {
    continue
  }
  if {[incr count] % 3 != 0} {
    continue
  }
  set twin [$db findMaster [string range $name 0 end-1]SL]
  if {$twin ne "NULL"} {
    $inst swapMaster $twin
  }
}
write_db $::env(OUTPUT)
