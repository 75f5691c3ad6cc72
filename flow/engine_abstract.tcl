# tgen_engine abstract for the top: pins as placed, supply pins on the M6
# straps, and M1 to M5 blocked over the whole block. M6 between the straps
# and M7 stay open, so that the top can route the upper engines' TX buses
# over the lower ones.
source flow/common.tcl
source flow/engine_settings.tcl

read_db $::env(INPUT)
write_abstract_lef $::env(OUTPUT)

# The tool's obstructions follow every shape on every layer; one rectangle a
# layer over the whole block replaces them
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set box [format "%.3f %.3f %.3f %.3f" \
  [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
  [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
set obstructions "  OBS\n"
foreach layer {M1 M2 M3 M4 M5} {
  append obstructions "    LAYER $layer ;\n      RECT $box ;\n"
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
