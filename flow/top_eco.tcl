# tgen_top changes on the routed database: net names that a SPEF reader
# would misread, and hold on extracted parasitics, measured against the
# margin and recorded beside the database. Hold repair with the new buffers
# routed incrementally is written below but off: on the routed engine, 31
# hold buffers routed this way gave 1,051,432 violations after the first
# pass of detailed routing (a fresh route of the engine: 6,729), that is, the
# installed router rerouted the whole block. Set ECO_HOLD_REPAIR=1 to run it.
source flow/common.tcl
source flow/top_settings.tcl
source flow/top_backend.tcl

set corners {SS TT FF}
read_top_views $corners
read_db $::env(INPUT)
set block [ord::get_db_block]
set record [file rootname $::env(OUTPUT)].rpt
file delete $record

# A net named as an instance loses its parasitics: a SPEF reader takes its
# nodes (NET:NODE) for that instance's pins. The clock tree's delay steps
# and their nets share names in run 7.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} {
    continue
  }
  set new ${name}_net
  if {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL"} {
    error "eco: $new is taken, $name keeps its name"
  }
  $net rename $new
  incr renamed
}
puts "eco: $renamed nets renamed"

set ::clock_tree_built 1
read_constraints $flow_sdc
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
set_dont_use $dont_use

# Extracted parasitics of the routed top, each corner read on its own
read_extracted_parasitics $corners [file rootname $::env(OUTPUT)].spef
report_corners $corners $record "routed"

proc worst_hold {corners} {
  set worst 1.0
  foreach corner $corners {
    set worst [expr {min($worst, [sta::worst_slack_scene [sta::find_scene $corner] min])}]
  }
  return [expr {$worst * 1e12}]
}

# Each net's wiring, as the size of its wire data and its count of
# entries, so that the nets that the detailed router changed can be counted
proc wire_signatures {} {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      dict set signatures [$net getName] none
      continue
    }
    dict set signatures [$net getName] [list [$wire length] [$wire count]]
  }
  return $signatures
}

# Each net's pins, and each instance's place and master
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    set list {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend list [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [[$inst getMaster] getName]]
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}

set worst [worst_hold $corners]
puts [format "eco: worst hold %.1f ps after extraction, aim %.1f ps" $worst $eco_hold_margin]
if {$worst >= $eco_hold_margin || ![info exists ::env(ECO_HOLD_REPAIR)] || $::env(ECO_HOLD_REPAIR) ne "1"} {
  set file [open $record a]
  puts $file [format "eco: worst hold %.1f ps after extraction against a margin of %.1f ps; no buffers added, no nets rerouted" \
    $worst $eco_hold_margin]
  close $file
  write_db $::env(OUTPUT)
  return
}

set wires_before [wire_signatures]
set pins_before [net_pins]

# Every placed cell stays where it is; only the new buffers are legalized
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}

global_route -start_incremental
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $setup_margin
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $dont_use
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets whose pins changed or moved lose their wires and are routed again
set pins_after [net_pins]
set touched 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [dict get $pins_after $name]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr touched
}
global_route -end_incremental -congestion_report_file [file rootname $::env(OUTPUT)]_congestion.rpt
global_connect

set_thread_count 8
set violations [file rootname $::env(OUTPUT)]_drc.rpt
detailed_route -output_drc $violations -verbose 1
set_thread_count 4
set count 0
if {[file exists $violations]} {
  set file [open $violations]
  set count [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}

set wires_after [wire_signatures]
set rerouted 0
dict for {name signature} $wires_after {
  if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne $signature} {
    incr rerouted
  }
}
set added [expr {[dict size $wires_after] - [dict size $wires_before]}]
set file [open $record a]
puts $file [format "eco: %d nets with changed pins had their wires removed; %d new nets" $touched $added]
puts $file [format "eco: %d of %d nets have other wires after detailed routing" $rerouted [dict size $wires_after]]
puts $file "eco: $count detailed route violations"
close $file
puts "eco: $touched nets with changed pins, $rerouted nets rerouted, $count violations"
if {$count} {
  puts "eco: WARNING $count violations remain, see $violations"
}
write_db $::env(OUTPUT)
