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
# Each corner read on its own. The extraction runs in a session of its own,
# since extract_parasitics drops the router's patches from the database in
# memory, which this stage writes (run 12's first sign-off read thousands of
# minimum-area and corner-spacing violations from an ECO database written
# after extraction)
set spef [file rootname $::env(OUTPUT)].spef
file delete $spef
set ::env(SPEF) $spef
exec openroad -no_init -exit flow/top_extract.tcl >@ stdout 2>@ stderr
if {![file exists $spef]} {
  error "eco: extraction wrote no $spef"
}
foreach corner $corners {
  read_spef -corner $corner $spef
}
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

# Setup on the extracted parasitics, mended without touching a wire: cells
# on failing paths move from LVT to the SLVT cell of the same function,
# whose layout differs only in its threshold layer. Each swapped pair is
# checked for the same size and the same pin shapes, and the wires are
# compared before and after, so that the routed wires stay valid.
# Run 12's global routes left 32 endpoints under 0 ps (-62.3 ps at SS): the
# event log's done flag into the AXI read data and the link 1 and 3 port
# feeds into their engines.
proc worst_setup {corner} {
  return [expr {[sta::worst_slack_scene [sta::find_scene $corner] max] * 1e12}]
}
proc pin_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}
proc same_layout {a b} {
  if {[$a getWidth] != [$b getWidth] || [$a getHeight] != [$b getHeight]} {
    return 0
  }
  return [expr {[pin_shapes $a] eq [pin_shapes $b]}]
}
set slow [lindex $corners 0]
set setup_before [worst_setup $slow]
puts [format "eco: worst setup %.1f ps at %s after extraction" $setup_before $slow]
set file [open $record a]
puts $file [format "eco: worst setup %.1f ps at %s after extraction against a margin of %.1f ps" $setup_before $slow $setup_margin]
close $file
# The swap is made here rather than by repair_timing -sequence vt_swap,
# which crashed OpenROAD on run 12's routed database (segmentation fault in
# the global router's callback from dbInst::swapMaster). Logic cells on the
# data path of every endpoint under the margin at the slow corner are
# swapped; registers, latches, clock gates and clock tree cells keep their
# threshold, so that no clock arrival and no clock-to-output changes. The
# same trial on run 12's routed database, outside the stage, swapped 90
# cells and took setup from -57.5 to -28.8 ps with hold at FF unchanged.
proc clock_cell {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}
if {$setup_before < $setup_margin} {
  set masters_before {}
  foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [$inst getMaster]
  }
  set wires_unswapped [wire_signatures]
  set db [ord::get_db]
  set swapped 0
  set paths [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $setup_margin -scenes $slow]
  foreach path $paths {
    foreach point [get_property $path points] {
      set inst [[get_property $point pin] instance]
      if {$inst eq "NULL"} {
        continue
      }
      set dbinst [$block findInst [get_full_name $inst]]
      if {$dbinst eq "NULL"} {
        continue
      }
      set old [$dbinst getMaster]
      set old_name [$old getName]
      if {![string match *_ASAP7_75t_L $old_name] || [regexp {^(DFF|SDF|DHL|DLL|ICG|TAP|FILL)} $old_name]
          || [clock_cell $dbinst]} {
        continue
      }
      set new [$db findMaster "[string range $old_name 0 end-1]SL"]
      if {$new eq "NULL" || ![same_layout $old $new]} {
        continue
      }
      $dbinst swapMaster $new
      incr swapped
    }
  }
  if {[dict size $masters_before] != [llength [$block getInsts]]} {
    error "eco: the threshold swap changed the instance count"
  }
  set changed 0
  dict for {name signature} [wire_signatures] {
    if {[dict get $wires_unswapped $name] ne $signature} {
      incr changed
    }
  }
  if {$changed} {
    error "eco: the threshold swap changed the wires of $changed nets"
  }
  set setup_after [worst_setup $slow]
  set file [open $record a]
  puts $file [format "eco: setup %.1f ps at %s after extraction; %d cells swapped from LVT to SLVT of the same layout, no wires changed; setup now %.1f ps" \
    $setup_before $slow $swapped $setup_after]
  close $file
  puts [format "eco: %d cells to SLVT, setup %.1f -> %.1f ps" $swapped $setup_before $setup_after]
  report_corners $corners $record "threshold swap"
}

# Clock slew, mended without touching a wire. Run 12's sign-off read 61.2 ps
# at TT against the limit of 60 ps on 7 of the 20 register clock pins of
# the AXI leaf net clknet_3_7__leaf_axi_clk (every pin over 55 ps at TT is
# on that net): the net's wire, not its driver, makes most of the slew
# (27 ps at the driver, up to 55 ps at its far registers at SS). Its leaf
# buffer's SLVT cell of the same layout drives it harder: read at TT alone
# on run 12's final database with the flow's extraction, the worst pin went
# from 61.22 to 59.95 ps, and hold at FF and setup at SS were unchanged.
# The margin is thin: a split of the net is the fix at the cause, which
# needs new wires.
proc worst_sink_slew {sinks} {
  set worst 0
  foreach pin $sinks {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}
set clock_slew_buffers {clkbuf_3_7__f_axi_clk}
foreach name $clock_slew_buffers {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: clock buffer $name is not in this database"
  }
  set old [$inst getMaster]
  set old_name [$old getName]
  if {![string match *_ASAP7_75t_L $old_name]} {
    continue
  }
  set new [[ord::get_db] findMaster "[string range $old_name 0 end-1]SL"]
  if {$new eq "NULL" || ![same_layout $old $new]} {
    error "eco: $old_name has no SLVT cell of the same layout"
  }
  set net [get_nets -of_objects [get_pins $name/Y]]
  set sinks [get_pins -of_objects $net -filter "direction == input"]
  set before [worst_sink_slew $sinks]
  set wires_unswapped [wire_signatures]
  $inst swapMaster $new
  if {[wire_signatures] ne $wires_unswapped} {
    error "eco: the swap of $name changed wires"
  }
  set after [worst_sink_slew $sinks]
  set file [open $record a]
  puts $file [format "eco: clock buffer %s from %s to %s, no wires changed; worst slew at its %d sinks over all corners %.1f -> %.1f ps" \
    $name $old_name [$new getName] [llength $sinks] $before $after]
  close $file
  puts [format "eco: %s to SLVT, sink slew %.1f -> %.1f ps (all corners)" $name $before $after]
}

set worst [worst_hold $corners]
puts [format "eco: worst hold %.1f ps after extraction, aim %.1f ps" $worst $eco_hold_margin]
if {$worst >= $eco_hold_margin || ![info exists ::env(ECO_HOLD_REPAIR)] || $::env(ECO_HOLD_REPAIR) ne "1"} {
  set file [open $record a]
  puts $file [format "eco: worst hold %.1f ps after extraction against a margin of %.1f ps; no buffers added, no nets rerouted" \
    $worst $eco_hold_margin]
  close $file
  write_db $::env(OUTPUT)
  # The stage's script is evaluated, not sourced, so it ends with exit here
  exit 0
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
