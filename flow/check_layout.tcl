# Cell mix, utilization, routing layers and SRAMs of a level's final database
source flow/common.tcl

set level $::env(LEVEL)
set passed 0
set failed 0

proc verdict {ok message} {
  if {$ok} {
    incr ::passed
    puts "PASS $message"
  } else {
    incr ::failed
    puts "FAIL $message"
  }
}

proc square_microns {width height dbu} {
  return [expr {double($width) * $height / $dbu / $dbu}]
}

# SRAMs by master, and their total, in a block
proc srams {block} {
  set found {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match fakeram* $master]} {
      dict incr found $master
    }
  }
  return $found
}

proc total {counts} {
  return [tcl::mathop::+ 0 {*}[dict values $counts]]
}

# SRAM instances in a Verilog netlist, by master, and any mention of the
# withdrawn macro
proc netlist_srams {path} {
  set file [open $path]
  set text [read $file]
  close $file
  set found {}
  foreach {line master} [regexp -all -inline -line {^\s*(fakeram\w*)\s+\S+\s*\(} $text] {
    dict incr found $master
  }
  return [list $found [regexp -all {fakeram_256x128} $text]]
}

# Level settings: signal layers, supply-only layers, SRAMs by master
switch $level {
  tgen_engine {
    set signal_layers {M2 M3 M4 M5}
    set supply_layers {}
    set planned_srams {fakeram7_64x256 1 fakeram_256x64 4}
  }
  tgen_top {
    set signal_layers {M2 M3 M4 M5 M6 M7}
    set supply_layers {M8 M9}
    set planned_srams {fakeram7_2048x39 1 fakeram_256x64 2}
  }
  default {
    error "LEVEL must be tgen_engine or tgen_top, not $level"
  }
}

read_db $::env(INPUT)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {[$block getName] ne $level} {
  error "$::env(INPUT) holds [$block getName], not $level"
}

# Cell mix. Fill and taps carry no logic and are not counted. The share
# with them is given for the record.
set cells 0
set slvt 0
set fill 0
set fill_slvt 0
set taps 0
set cell_area 0.0
set tap_area 0.0
set block_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [square_microns [$master getWidth] [$master getHeight] $dbu]
  if {[$master isBlock]} {
    set block_area [expr {$block_area + $area}]
  } elseif {[string match FILLER* $name]} {
    incr fill
    if {[string match *_SL $name]} {
      incr fill_slvt
    }
  } elseif {[string match TAPCELL* $name]} {
    incr taps
    set tap_area [expr {$tap_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL $name]} {
      incr slvt
    }
  }
}
set share [expr {$cells ? 100.0 * $slvt / $cells : 100.0}]
set share_all [expr {$cells ? 100.0 * ($slvt + $fill_slvt) / ($cells + $fill + $taps) : 100.0}]
verdict [expr {$cells > 0 && $share <= 28.0}] [format \
  "SLVT %d of %d standard cells, %.1f%%, at most 28%% (fill and taps not counted; with them %.1f%% of %d)" \
  $slvt $cells $share $share_all [expr {$cells + $fill + $taps}]]

# Core area. The top's core is an L, so the area comes from its outline.
set points [[$block getCoreAreaPolygon] getPoints]
set corners [$points size]
set twice 0
for {set i 0} {$i < $corners} {incr i} {
  set this [$points get $i]
  set next [$points get [expr {($i + 1) % $corners}]]
  set twice [expr {$twice + double([$this getX]) * [$next getY] - double([$next getX]) * [$this getY]}]
}
set core_area [expr {abs($twice) / 2 / $dbu / $dbu}]
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [square_microns [$box dx] [$box dy] $dbu]}]
}
set utilization [expr {100 * ($cell_area + $tap_area + $block_area) / $core_area}]

# Utilization. The engine starts at 54%, and its standard cells may grow by
# 24% of their starting area. The top's cells and taps may fill its rows up
# to its placement density of 0.6.
if {$level eq "tgen_engine"} {
  set start 54.0
  set limit [expr {$start + 0.24 * ($start - 100 * $block_area / $core_area)}]
  verdict [expr {$utilization <= $limit}] [format \
    "utilization %.1f%% (cells %.1f, taps %.1f, SRAMs %.1f um2 over %.1f um2 of core; fill not counted), at most %.1f%% from the %.0f%% start" \
    $utilization $cell_area $tap_area $block_area $core_area $limit $start]
} else {
  set row_fill [expr {$row_area > 0 ? 100 * ($cell_area + $tap_area) / $row_area : 100.0}]
  verdict [expr {$row_fill <= 60.0}] [format \
    "top cells and taps %.1f um2 fill %.1f%% of %.1f um2 of rows, at most 60%%; utilization %.1f%% of the %.1f um2 L with engines and SRAMs" \
    [expr {$cell_area + $tap_area}] $row_fill $row_area $utilization $core_area]
}

# Routing layers: signal wire length by layer, from routed wires, special
# wires and the pins. A via counts on both layers it joins.
set signal_length {}
set signal_vias {}
proc add_length {layer microns} {
  dict set ::signal_length $layer \
    [expr {([dict exists $::signal_length $layer] ? [dict get $::signal_length $layer] : 0) + $microns}]
}
proc via_layers {shape} {
  set via [$shape getTechVia]
  if {$via eq "NULL" && [catch {$shape getBlockVia} via]} {
    set via [$shape getVia]
  }
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      set length [expr {max([$shape getDX], [$shape getDY]) / double($dbu)}]
      if {[$shape isVia]} {
        foreach layer [via_layers $shape] {
          add_length $layer $length
        }
      } else {
        add_length [[$shape getTechLayer] getName] $length
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set iterator [odb::dbWirePathItr]
  $iterator begin $wire
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        foreach layer [via_layers $shape] {
          dict incr signal_vias $layer
        }
      } else {
        add_length [[$shape getTechLayer] getName] [expr {max([$shape getDX], [$shape getDY]) / double($dbu)}]
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      add_length [[$shape getTechLayer] getName] 0
    }
  }
}

proc lengths_text {lengths} {
  set words {}
  foreach layer [lsort -dictionary [dict keys $lengths]] {
    lappend words [format "%s %.0f" $layer [dict get $lengths $layer]]
  }
  return [expr {[llength $words] ? [join $words {, }] : "none"}]
}

# M1 is reached by vias from M2 only, so V1 stands for pin access
set stray {}
foreach layer [dict keys $signal_length] {
  if {$layer ni $signal_layers} {
    lappend stray $layer
  }
}
foreach layer [dict keys $signal_vias] {
  if {$layer ni $signal_layers && $layer ne "M1"} {
    lappend stray $layer
  }
}
set stray [lsort -unique $stray]
set routed [expr {[tcl::mathop::+ 0 {*}[dict values $signal_length]] > 0}]
verdict [expr {$routed && [llength $stray] == 0}] \
  "signal wires on [lindex $signal_layers 0] to [lindex $signal_layers end] only, um by layer: [lengths_text $signal_length] (outside: [expr {!$routed ? {no routing found} : [llength $stray] ? $stray : {none}}])"

if {[llength $supply_layers] > 0} {
  set carried {}
  foreach layer $supply_layers {
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND}} {
        continue
      }
      foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
          if {![$shape isVia] && [[$shape getTechLayer] getName] eq $layer} {
            dict set carried $layer [$net getName] 1
          }
        }
      }
    }
  }
  set supplied 1
  set words {}
  foreach layer $supply_layers {
    set nets [expr {[dict exists $carried $layer] ? [lsort [dict keys [dict get $carried $layer]]] : {}}]
    if {[llength $nets] < 2} {
      set supplied 0
    }
    lappend words "$layer [expr {[llength $nets] ? [join $nets /] : {nothing}}]"
  }
  set intruders {}
  foreach layer $supply_layers {
    if {[dict exists $signal_length $layer] || [dict exists $signal_vias $layer]} {
      lappend intruders $layer
    }
  }
  verdict [expr {$supplied && [llength $intruders] == 0}] \
    "[join $supply_layers { and }] carry power only: [join $words {, }] (signal shapes on: [expr {[llength $intruders] ? $intruders : {none}}])"
}

# The withdrawn macro, in the database and the netlist
set withdrawn_masters 0
foreach lib [$db getLibs] {
  if {[$lib findMaster fakeram_256x128] ne "NULL"} {
    incr withdrawn_masters
  }
}
set found [srams $block]
set withdrawn_insts [expr {[dict exists $found fakeram_256x128] ? [dict get $found fakeram_256x128] : 0}]
verdict [expr {$withdrawn_masters == 0 && $withdrawn_insts == 0}] \
  "no fakeram_256x128 in the database ($withdrawn_masters masters, $withdrawn_insts instances)"
lassign [netlist_srams $::env(NETLIST)] netlist_found mentions
verdict [expr {$mentions == 0}] "no fakeram_256x128 in $::env(NETLIST) ($mentions mentions)"

# SRAMs of the level, in the database and the netlist, against the plan
set expected [lsort -stride 2 $planned_srams]
verdict [expr {[lsort -stride 2 $found] eq $expected && [lsort -stride 2 $netlist_found] eq $expected}] \
  "SRAMs of $level: database {[lsort -stride 2 $found]}, netlist {[lsort -stride 2 $netlist_found]}, planned {$expected}"

# The whole design: the top's own SRAMs and those of each engine, from the
# engine's final database and netlist
if {$level eq "tgen_top"} {
  set engine_db [odb::dbDatabase_create]
  odb::read_db $engine_db $::env(ENGINE_INPUT)
  set engine_block [[$engine_db getChip] getBlock]
  set engine_srams [srams $engine_block]
  set engine_withdrawn 0
  foreach lib [$engine_db getLibs] {
    if {[$lib findMaster fakeram_256x128] ne "NULL"} {
      incr engine_withdrawn
    }
  }
  lassign [netlist_srams $::env(ENGINE_NETLIST)] engine_netlist_srams engine_mentions
  set engines 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "tgen_engine"} {
      incr engines
    }
  }
  set design [expr {[total $found] + $engines * [total $engine_srams]}]
  set design_netlist [expr {[total $netlist_found] + $engines * [total $engine_netlist_srams]}]
  verdict [expr {$design == 23 && $design_netlist == 23 && $engine_withdrawn == 0 && $engine_mentions == 0 \
    && ![dict exists $engine_srams fakeram_256x128]}] \
    "23 SRAMs in the design: [total $found] in the top and $engines engines of [total $engine_srams] make $design in the databases, $design_netlist in the netlists; fakeram_256x128 in the engine: $engine_withdrawn masters, $engine_mentions netlist mentions"
}

puts "check_layout $level: $passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
