# tgen_top picture of the routed database
source flow/common.tcl

read_db $::env(INPUT)
save_image -width 1200 $::env(OUTPUT)
