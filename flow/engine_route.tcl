# tgen_engine detailed routing along the global routes
source flow/common.tcl
source flow/engine_settings.tcl

# Detailed routing is most of the run: it takes eight threads, the other
# stages four
set_thread_count 8

read_db $::env(INPUT)
set_routing_layers -signal $routing_layers -clock $clock_routing_layers

set violations [file rootname $::env(OUTPUT)]_drc.rpt
# M5 kept off the SRAMs' M4 pins, so that each pin is met on M4 from
# outside the macro. In run 7 the router dropped a VIA45 onto a data pin at
# the macro's east edge, whose M4 enclosure reached 3 nm past the 24 nm pin
# into the macro's obstruction: a short that 60 passes left in place, with
# vias in pins limited to M1 as well.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m5 [[ord::get_db_tech] findLayer M5]
set keepouts 0
set margin [expr {round(0.05 * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
      continue
    }
    set layers {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
    if {[lsort -unique $layers] ne "M4"} {
      continue
    }
    set rect [$iterm getBBox]
    odb::dbObstruction_create $block $m5 [expr {[$rect xMin] - $margin}] [expr {[$rect yMin] - $margin}] \
      [expr {[$rect xMax] + $margin}] [expr {[$rect yMax] + $margin}]
    incr keepouts
  }
}
puts "route: $keepouts M5 keep-outs over SRAM pins"

detailed_route \
  -output_drc $violations \
  -drc_report_iter_step 10 \
  -verbose 1

set count 0
if {[file exists $violations]} {
  set file [open $violations]
  set count [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
puts "route: $count violations"

# A database with violations is kept under another name for a look at them
if {$count} {
  write_db [file rootname $::env(OUTPUT)]_violations.odb
  error "route: $count violations remain, see $violations"
}
write_db $::env(OUTPUT)
