# tgen_top changes on the routed database, judged on extracted parasitics
# and recorded beside the database: net names that a SPEF reader would
# misread; threshold swaps that need no new wire; then the repairs that need
# new cells (delay steps at the engines' clock pins, hold buffers, a larger
# clock leaf buffer), after which every wire is routed again along a fresh
# global route, since the installed router cannot route an ECO beside the
# old wires (on the routed engine, 31 hold buffers routed that way gave
# 1,051,432 violations after the first pass, where a fresh route had
# 6,729); and last, on the new wires' extraction, the threshold swap again.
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
# The child extracts this session's database, with the nets renamed above
set renamed_db [file rootname $::env(OUTPUT)]_renamed.odb
write_db $renamed_db
set ::env(INPUT) $renamed_db
exec openroad -no_init -exit flow/top_extract.tcl >@ stdout 2>@ stderr
file delete $renamed_db
if {![file exists $spef]} {
  error "eco: extraction wrote no $spef"
}
foreach corner $corners {
  read_spef -corner $corner $spef
}
# Port budgets again, from the register nearest the mean on the extracted
# parasitics, as at the global-route stage
read_constraints $flow_sdc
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
set eco_swap_margin 40.0
set eco_reswap_margin 10.0
set setup_before [worst_setup $slow]
puts [format "eco: worst setup %.1f ps at %s after extraction" $setup_before $slow]
set file [open $record a]
puts $file [format "eco: worst setup %.1f ps at %s after extraction; threshold swap below %.1f ps" $setup_before $slow $eco_swap_margin]
close $file
# The swap is made here rather than by repair_timing -sequence vt_swap,
# which crashed OpenROAD on run 12's routed database (segmentation fault in
# the global router's callback from dbInst::swapMaster). Logic cells on the
# data path of every endpoint under the margin at the slow corner are
# swapped; registers, latches, clock gates and clock tree cells keep their
# threshold, so that no clock arrival and no clock-to-output changes. The
# same trial on run 12's routed database, outside the stage, swapped 90
# cells and took setup from -57.5 to -28.8 ps with hold at FF unchanged.
# The swap reaches every endpoint under 40 ps, not only the failing ones:
# the engines' clock delay steps below trade their outputs' slack for their
# inputs', and engine 3's worst outputs (into the tx3 ports, +16.8 ps on
# run 12) ran through LVT feed buffers. After the new route the swap runs
# again for endpoints under 10 ps, since sign-off's own extraction and
# reference register read these port paths a few ps apart from the flow's
# (run 12: tx3_ready -19.9 ps here, -13.2 ps in sign-off). The margins are
# set above, where the swap is first recorded.
proc clock_cell {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}
if {$setup_before < $eco_swap_margin} {
  set masters_before {}
  foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [$inst getMaster]
  }
  set wires_unswapped [wire_signatures]
  set db [ord::get_db]
  set swapped 0
  set paths [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $eco_swap_margin -scenes $slow]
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

# ---------------------------------------------------------------------------
# Repairs with new cells. Run 12's sign-off after the swaps above left:
# setup -21.8 ps at SS on link 1's port feeds into engine 1 (its inputs'
# feed from the east edge and the south edge is 250 to 350 um of wire, all
# SLVT already), while engine 1's outputs had 68.6 ps to spare; hold -8.4 ps
# at FF on four registers whose leaf buffers hang at the end of long branch
# nets of the register tree; the clock slew of the AXI leaf net, met by
# 0.05 ps only; and one M6 via of the router 0.071 um from the notch, where
# the deck wants 0.072 um beside a wide shape.
# ---------------------------------------------------------------------------

# Worst setup at SS into an engine's functional inputs and from its
# functional outputs, in ps. The scan ports are left out: the flow's
# constraints time them at the core clock's period with scan enable free,
# while sign-off times them in the shift mode at 100 MHz.
proc engine_setup {engine} {
  set ins {}
  set outs {}
  foreach pin [get_pins -of_objects [get_cells $engine]] {
    set port [get_property $pin name]
    if {[string match scan_* $port] || $port eq "test_mode"} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      lappend ins $pin
    } elseif {[get_property $pin direction] eq "output"} {
      lappend outs $pin
    }
  }
  # Each search's paths are read before the next search, which frees them
  set in 1e9
  foreach path [find_timing_paths -to $ins -path_delay max -scenes SS] {
    set in [expr {min($in, [get_property $path slack])}]
  }
  set out 1e9
  foreach path [find_timing_paths -from $outs -path_delay max -scenes SS] {
    set out [expr {min($out, [get_property $path slack])}]
  }
  return [list $in $out]
}

set eco_setup_before [worst_setup $slow]
set eco_hold_before [worst_hold $corners]
set pins_before [net_pins]
set masters_before {}
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# Every placed cell stays where it is; only new and resized cells move
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}

# Delay steps at an engine's clock pin, where its inputs miss setup and its
# outputs have room: useful skew, taken one step at a time while the worse
# of the two sides gains, the outputs counted with a reserve of 15 ps for
# what flat timing may read worse than the engine's view (run 12 read
# +24.1 ps flat into the tx3 ports; the views' figure for the same paths
# was not compared). An engine's clock arrives through its own branch
# (the engine's clock buffer and its delay steps), so the steps move that
# engine alone. Hold into the engine loses what its outputs gain; the hold
# repair below sees it.
set skew_steps 0
set engine_output_reserve 15.0
set file [open $record a]
foreach engine {u_engine_0 u_engine_1 u_engine_2 u_engine_3} {
  lassign [engine_setup $engine] in out
  set start [list $in $out]
  set clock_pin [get_pins $engine/core_clk]
  set driver [[$block findInst ${engine}_clock_buffer] getLocation]
  for {set step 0} {$step < 3} {incr step} {
    if {$in >= 0 || $out - $engine_output_reserve <= $in} {
      break
    }
    set name clock_skew_${engine}_$step
    set names_before [lmap inst [$block getInsts] { $inst getName }]
    insert_buffer -buffer_cell $clock_delay_buffer -load_pins $clock_pin \
      -location [list [expr {[lindex $driver 0] / 1000.0}] [expr {[lindex $driver 1] / 1000.0}]] \
      -buffer_name $name -net_name ${name}_net
    # insert_buffer may append a number to the names given, so the step is
    # the one new instance
    set new_names {}
    set step_inst NULL
    set known [dict create]
    foreach known_name $names_before {
      dict set known $known_name 1
    }
    foreach inst [$block getInsts] {
      if {![dict exists $known [$inst getName]]} {
        lappend new_names [$inst getName]
        set step_inst $inst
      }
    }
    if {[llength $new_names] != 1} {
      error "eco: delay step $name: [llength $new_names] new instances ($new_names)"
    }
    set name [$step_inst getName]
    [[$step_inst findITerm Y] getNet] setSigType CLOCK
    lassign [engine_setup $engine] new_in new_out
    if {min($new_in, $new_out - $engine_output_reserve) <= min($in, $out - $engine_output_reserve)} {
      # remove_buffers with an unmatched name strips every buffer: the
      # step is named by its object, and its removal is checked
      set step_cell [get_cells -quiet $name]
      if {[llength $step_cell] != 1} {
        error "eco: delay step $name not found"
      }
      remove_buffers $step_cell
      if {[$block findInst $name] ne "NULL"} {
        error "eco: delay step $name was not removed"
      }
      break
    }
    set in $new_in
    set out $new_out
    incr skew_steps
    puts $file [format "eco: %s clock delay step %d (%s): setup at SS into its inputs %.1f ps, from its outputs %.1f ps" \
      $engine [expr {$step + 1}] $clock_delay_buffer $in $out]
  }
  puts $file [format "eco: %s setup at SS into its inputs %.1f -> %.1f ps, from its outputs %.1f -> %.1f ps" \
    $engine [lindex $start 0] $in [lindex $start 1] $out]
}
close $file

# The AXI leaf net's driver one size up, in SLVT: the swap above meets the
# clock slew limit by 0.05 ps on the old wires, and the net is routed anew
# below. On run 12's wires the next size read 59.7 ps at SS, where the
# swap read 62.2.
set clock_slew_resize {clkbuf_3_7__f_axi_clk BUFx16f_ASAP7_75t_SL}
foreach {name master} $clock_slew_resize {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: clock buffer $name is not in this database"
  }
  set sinks [get_pins -of_objects [get_nets -of_objects [get_pins $name/Y]] -filter "direction == input"]
  set before [worst_sink_slew $sinks]
  set old [[$inst getMaster] getName]
  $inst swapMaster [[ord::get_db] findMaster $master]
  $inst setPlacementStatus PLACED
  set after [worst_sink_slew $sinks]
  set file [open $record a]
  puts $file [format "eco: clock buffer %s from %s to %s; worst slew at its %d sinks over all corners %.1f -> %.1f ps (old wires)" \
    $name $old $master [llength $sinks] $before $after]
  close $file
}

# Hold to the margin at every corner, in LVT buffers; setup kept at zero
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $setup_margin
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $dont_use

detailed_placement
foreach inst $held {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name]} {
    incr added
  } elseif {[dict get $masters_before $name] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
set pins_after [net_pins]
set touched 0
dict for {name pins} $pins_after {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    incr touched
  }
}
set file [open $record a]
puts $file [format "eco: before the repairs with new cells: setup %.1f ps at SS, hold %.1f ps; %d cells added (%d delay steps at engine clock pins), %d cells of another master since the swaps, %d nets with new or moved pins" \
  $eco_setup_before $eco_hold_before $added $skew_steps $resized $touched]
close $file
report_corners $corners $record "repairs on the old wires' parasitics (new nets without wire)"

# A fresh global route, as the global-route stage ends with, and a new
# detailed route of every net along it
set_global_routing_layer_adjustment M2-M5 $global_route_adjustment
set_global_routing_layer_adjustment M6-M7 0
global_route -congestion_iterations 20 -congestion_report_file [file rootname $::env(OUTPUT)]_congestion.rpt {*}$global_route_timing
report_clock_layers $record "ECO global route"
global_connect

foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# A halo of 0.1 um on M4 to M7 along the notch's edges while the router
# runs: the obstruction over the notch is a wide shape, so the deck wants
# 0.072 um beside it on M6, and run 12's router left a via's M6 landing at
# 0.071 um on the notch's west edge, on the track next to it, after 41
# passes. The halo is removed once routing ends; the notch stays as it was.
set notch {}
set die [$block getDieArea]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M6" && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
    lappend notch [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[llength $notch] != 1} {
  error "eco: expected one M6 obstruction over the notch, found [llength $notch]"
}
lassign [lindex $notch 0] nx0 ny0 nx1 ny1
set halo [expr {round(0.1 * [$block getDbUnitsPerMicron])}]
set halos {}
foreach layer {M4 M5 M6 M7} {
  lappend halos [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    [expr {$nx0 - $halo}] [expr {$ny0 - $halo}] $nx1 $ny1]
}

set_thread_count 8
set violations [file rootname $::env(OUTPUT)]_drc.rpt
detailed_route -output_drc $violations -drc_report_iter_step 10 -verbose 1
set_thread_count 4
foreach obstruction $halos {
  odb::dbObstruction_destroy $obstruction
}
set count 0
if {[file exists $violations]} {
  set file [open $violations]
  set count [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
set file [open $record a]
puts $file "eco: every net routed again along a fresh global route; $count detailed route violations"
close $file
puts "eco: $count detailed route violations after the new route"

# The new wires' extraction, and the threshold swap once more on it
set routed [file rootname $::env(OUTPUT)]_routed.odb
write_db $routed
set ::env(INPUT) $routed
exec openroad -no_init -exit flow/top_extract.tcl >@ stdout 2>@ stderr
foreach corner $corners {
  read_spef -corner $corner $spef
}
# Port budgets again, from the register nearest the mean on the extracted
# parasitics, as at the global-route stage
read_constraints $flow_sdc
file delete $routed
report_corners $corners $record "new route, extracted"
set setup_rerouted [worst_setup $slow]
if {$setup_rerouted < $eco_reswap_margin} {
  set wires_unswapped [wire_signatures]
  set swapped 0
  set paths [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $eco_reswap_margin -scenes $slow]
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
      set new [[ord::get_db] findMaster "[string range $old_name 0 end-1]SL"]
      if {$new eq "NULL" || ![same_layout $old $new]} {
        continue
      }
      $dbinst swapMaster $new
      incr swapped
    }
  }
  if {[wire_signatures] ne $wires_unswapped} {
    error "eco: the second threshold swap changed wires"
  }
  set file [open $record a]
  puts $file [format "eco: setup %.1f ps at SS on the new route; %d more cells to SLVT of the same layout (endpoints under %.1f ps), no wires changed; setup now %.1f ps" \
    $setup_rerouted $swapped $eco_reswap_margin [worst_setup $slow]]
  close $file
  report_corners $corners $record "new route, second threshold swap"
}
set file [open $record a]
puts $file [format "eco: worst hold %.1f ps on the new route's extraction" [worst_hold $corners]]
close $file
write_db $::env(OUTPUT)
# The stage's script is evaluated, not sourced, so it ends with exit here
exit 0
