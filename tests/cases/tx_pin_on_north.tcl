# A copy of the placed engine with tx_data[0] moved to the north edge, on
# which the floorplan check must fail
source flow/common.tcl

read_db $::env(INPUT)
set block [ord::get_db_block]
set die [$block getDieArea]
set pin [lindex [[$block findBTerm {tx_data[0]}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set width [expr {[$box xMax] - [$box xMin]}]
set depth [expr {[$box yMax] - [$box yMin]}]
set x [$box xMin]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer $x [expr {[$die yMax] - $depth}] [expr {$x + $width}] [$die yMax]
write_def $::env(OUTPUT)
