# tgen_top abstract: pins as placed, the supply pins that the tool finds,
# and M1 to M8 blocked over the L. The notch stays open on every layer.
source flow/common.tcl
source flow/top_settings.tcl

read_db $::env(INPUT)
write_abstract_lef $::env(OUTPUT)

# The tool's obstructions follow every shape, and those of the floorplan
# fill the notch. Two rectangles a layer, the lower band and the upper left
# part, replace them.
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]
set notch_x [expr {0.75 * $width}]
set notch_y [expr {0.5 * $height}]
set lower [format "%.3f %.3f %.3f %.3f" 0 0 $width $notch_y]
set upper [format "%.3f %.3f %.3f %.3f" 0 $notch_y $notch_x $height]
set obstructions "  OBS\n"
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8} {
  append obstructions "    LAYER $layer ;\n      RECT $lower ;\n      RECT $upper ;\n"
}
append obstructions "  END\n"

set file [open $::env(OUTPUT)]
set lef [read $file]
close $file
if {![regsub {\n  OBS\n.*?\n  END\n} $lef "\n$obstructions" lef]} {
  error "abstract: no obstruction section in $::env(OUTPUT)"
}
set file [open $::env(OUTPUT) w]
puts -nonewline $file $lef
close $file
