# tgen_top picture of one area of a database (AREA: x1 y1 x2 y2 in um),
# cells with M2 and M3 shown
source flow/common.tcl
read_physical_views
read_db $::env(INPUT)

set hidden {}
foreach layer {M1 M4 M5 M6 M7 M8 M9 V0 V1 V2 V3 V4 V5 V6 V7 V8 V9 Pad} {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -area $::env(AREA) -width 1200 {*}$hidden $::env(OUTPUT)
