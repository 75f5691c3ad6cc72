# A copy of the placed top with u_engine_1 moved 10 um north, which opens a
# 20 um channel above engine 0. The top's floorplan check must fail on it.
source flow/common.tcl

read_db $::env(INPUT)
set block [ord::get_db_block]
set engine [$block findInst u_engine_1]
lassign [$engine getLocation] x y
$engine setPlacementStatus PLACED
$engine setLocation $x [expr {$y + 10 * [$block getDbUnitsPerMicron]}]
$engine setPlacementStatus LOCKED
write_db $::env(OUTPUT)
