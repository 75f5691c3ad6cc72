# tgen_engine picture of the routed database
source flow/common.tcl

read_db $::env(INPUT)
save_image -width 500 $::env(OUTPUT)
