# tgen_top picture of the placed database, with the metal layers hidden so that the cells show
source flow/common.tcl
source flow/top_settings.tcl

read_db $::env(INPUT)
set hidden {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V0 V1 V2 V3 V4 V5 V6 V7 V8 V9 Pad} {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -width 1200 {*}$hidden $::env(OUTPUT)
