# Holds the engine and the flow's settings to the floorplan and scan targets.
# START is the database after the scan swap, PLACED a placed one (.odb or .def).
source flow/common.tcl
source flow/engine_settings.tcl

set passed 0
set failed 0

proc verdict {ok what} {
  global passed failed
  if {$ok} {
    puts "PASS $what"
    incr passed
  } else {
    puts "FAIL $what"
    incr failed
  }
}

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# Utilization at the start: cells, taps and SRAMs over the core, after the
# scan swap and before any buffer of the flow
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(START)
set start_block [[$start_db getChip] getBlock]
set dbu [$start_block getDbUnitsPerMicron]
set used 0.0
foreach inst [$start_block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set start_core [$start_block getCoreArea]
set start_utilization [expr {$used / ([microns [$start_core dx]] * [microns [$start_core dy]])}]
verdict [expr {$utilization == 0.54}] "the flow starts from the specification's 54% utilization"
verdict [expr {abs($start_utilization - $utilization) <= 0.015}] \
  [format "utilization after the scan swap is %.1f%%" [expr {100 * $start_utilization}]]

# The placed engine
if {[file extension $::env(PLACED)] eq ".def"} {
  read_physical_views
  read_def $::env(PLACED)
} else {
  read_db $::env(PLACED)
}
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
verdict [expr {[$core dy] > [$core dx]}] \
  [format "the core (%.1f x %.1f um) is taller than wide" [microns [$core dx]] [microns [$core dy]]]

# Pins by edge and layer
proc edge_of {box} {
  global die
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box xMin] == [$die xMin]} { return west }
  return inside
}

set misplaced {}
set wrong_layer {}
set credit_low [$die yMax]
set ack_nak_high [$die yMin]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set edge [edge_of $box]
  set layer [[$box getTechLayer] getName]
  switch -glob $name {
    tx_* { set expected south }
    rx_* { set expected east }
    default { set expected north }
  }
  if {$edge ne $expected} {
    lappend misplaced "$name ($edge)"
  }
  set expected_layer [expr {$expected eq "east" ? $horizontal_pin_layer : $vertical_pin_layer}]
  if {$layer ne $expected_layer} {
    lappend wrong_layer "$name ($layer)"
  }
  if {[string match rx_credit* $name]} {
    set credit_low [expr {min($credit_low, [$box yMin])}]
  }
  if {[string match rx_ack* $name] || [string match rx_nak* $name]} {
    set ack_nak_high [expr {max($ack_nak_high, [$box yMax])}]
  }
}
verdict [expr {![llength $misplaced]}] "TX on the south edge, returns east, feeds, clock, reset and scan north ([lrange $misplaced 0 4])"
verdict [expr {![llength $wrong_layer]}] "pins on $vertical_pin_layer north and south, $horizontal_pin_layer east ([lrange $wrong_layer 0 4])"
verdict [expr {$credit_low > $ack_nak_high}] "credits enter above ACK and NAK on the east edge"

# SRAMs: side of each pin edge, from the clock pin's place on the macro
proc pin_edge {inst} {
  set box [$inst getBBox]
  set pin [[$inst findITerm clk] getBBox]
  return [expr {[$pin xMin] - [$box xMin] < [$box xMax] - [$pin xMax] ? "west" : "east"}]
}

set replay {}
set template {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x64 { lappend replay $inst }
    fakeram7_64x256 { lappend template $inst }
  }
}
set replay [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $replay]
verdict [expr {[llength $replay] == 4 && [llength $template] == 1}] "four replay-store SRAMs and one template store"

set south_half 1
foreach inst $replay {
  if {[[$inst getBBox] yMax] > $middle} {
    set south_half 0
  }
}
verdict $south_half "the replay store lies in the south half"

foreach {left right} $replay {
  set channel [microns [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]]
  verdict [expr {[pin_edge $left] eq "east" && [pin_edge $right] eq "west"}] \
    "[$left getName] and [$right getName] are a mirrored pair facing one pin channel"
  verdict [expr {$channel >= 10.0}] [format "their pin channel is %.2f um wide, at least 10" $channel]
}

set template [lindex $template 0]
set template_box [$template getBBox]
verdict [expr {[$template_box yMin] >= $middle && [$core yMax] - [$template_box yMax] <= round(($macro_grid) * $dbu)}] \
  "the template store sits at the north edge"
verdict [expr {[pin_edge $template] eq "east" && [$core xMax] - [$template_box xMax] >= round(10.0 * $dbu)}] \
  "the template store's pins face east, into at least 10 um"

# Keep-outs: no row within the halo of an SRAM, and a placement blockage over
# the band in front of the template store's pin edge
set halo_clear 1
foreach inst [concat $replay [list $template]] {
  set box [$inst getBBox]
  set reach [expr {round($macro_halo * $dbu) - 1}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < [$box xMax] + $reach && [$box xMin] - $reach < [$row_box xMax] \
      && [$row_box yMin] < [$box yMax] + $reach && [$box yMin] - $reach < [$row_box yMax]} {
      set halo_clear 0
    }
  }
}
verdict $halo_clear "no row within the ${macro_halo} um halo of an SRAM"

set band 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] <= [$template_box xMax] && [$box xMax] - [$template_box xMax] >= round(($macro_halo + $template_keepout) * $dbu) - 1
    && [$box yMin] <= [$template_box yMin] && [$box yMax] >= [$template_box yMax]} {
    set band 1
  }
}
verdict $band "a placement keep-out covers the band in front of the template store's pins"

# Layers: signals up to the specification's top layer, supplies on M6
set limits [open signoff/tgen_engine.limits.toml]
regexp {top_layer\s*=\s*"(\w+)"} [read $limits] -> top_layer
close $limits
verdict [expr {$max_routing_layer eq $top_layer && [lindex [split $routing_layers -] 1] eq $top_layer \
  && [lindex [split $clock_routing_layers -] 1] eq $top_layer}] "signals and clocks route up to $top_layer"
set supply_layers {}
foreach net {VDD VSS} {
  foreach bpin [[$block findBTerm $net] getBPins] {
    foreach box [$bpin getBoxes] {
      lappend supply_layers [[$box getTechLayer] getName]
    }
  }
}
verdict [expr {[lsort -unique $supply_layers] eq $supply_pin_layer}] "supply pins on $supply_pin_layer only"
set high_wires 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getRoutingLevel] > 6} {
        incr high_wires
      }
    }
  }
}
verdict [expr {$high_wires == 0}] "no supply wire above M6"

# Scan: every flop a scan flop, each scan enable and clock gate test enable
# fed from scan_en through buffers only
proc from_scan_enable {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_en"} { return 1 }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

set plain 0
set scan_flops 0
set unfed 0
set open_inputs 0
set slvt 0
set cells 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master]} {
    incr plain
  }
  if {[string match SDF* $master] || [string match ICG* $master]} {
    if {![from_scan_enable [$inst findITerm SE]]} {
      incr unfed
    }
  }
  if {[string match SDF* $master]} {
    incr scan_flops
    if {[[$inst findITerm SI] getNet] eq "NULL"} {
      incr open_inputs
    }
  }
  if {![[$inst getMaster] isBlock] && ![string match TAPCELL* $master]} {
    incr cells
    if {[string match *_SL $master]} {
      incr slvt
    }
  }
}
verdict [expr {$plain == 0 && $scan_flops > 0}] "all $scan_flops flops are scan flops"
verdict [expr {$unfed == 0}] "every scan enable and clock gate test enable comes from scan_en ($unfed do not)"
verdict [expr {$open_inputs == 0 || $open_inputs == $scan_flops}] \
  "scan inputs all open before stitching, or all connected ($open_inputs of $scan_flops open)"

# Threshold voltage mix
set share [expr {100.0 * $slvt / $cells}]
verdict [expr {$share <= 28.0}] [format "SLVT is %.1f%% of %d cells, at most 28%%" $share $cells]

puts "check_floorplan: $passed passed, $failed failed"
if {$failed} {
  exit 1
}
