# Holds the placed top (INPUT, .odb or .def) to its floorplan targets
source flow/common.tcl
source flow/top_settings.tcl

set input $::env(INPUT)
if {[file extension $input] eq ".def"} {
  read_physical_views
  read_lef $engine_lef
  read_def $input
} else {
  read_db $input
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set passed 0
set failed 0

# The specification's figures
set channel_limit 12.0
set leg_limit 171.0
set halo_limit 2.0
set pin_channel_limit 10.0
set slvt_limit 28.0

proc check {ok message} {
  if {$ok} {
    incr ::passed
    puts "PASS $message"
  } else {
    incr ::failed
    puts "FAIL $message"
  }
}

proc um {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

proc covers {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 <= $bx1 && $ay1 <= $by1 && $ax2 >= $bx2 && $ay2 >= $by2}]
}

proc corners {rect} {
  return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

proc box {object} {
  return [corners [$object getBBox]]
}

# Outline and notch
set die [$block getDieArea]
set die_width [$die xMax]
set die_height [$die yMax]
set notch_x [expr {$die_width * 3 / 4}]
set notch_y [expr {$die_height / 2}]
set notch [list $notch_x $notch_y $die_width $die_height]
check [expr {[$die xMin] == 0 && [$die yMin] == 0 && [[$block getDieAreaPolygon] isRect]}] \
  "die is a rectangle of [um $die_width] x [um $die_height] um"

set hard_blockage 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [covers [box $blockage] $notch]} {
    set hard_blockage 1
  }
}
check $hard_blockage "hard placement blockage over the notch ([um $notch_x], [um $notch_y]) to the corner"

set open_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ni {ROUTING CUT}} {
    continue
  }
  set blocked 0
  foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq [$layer getName] && [covers [box $obstruction] $notch]} {
      set blocked 1
    }
  }
  if {!$blocked} {
    lappend open_layers [$layer getName]
  }
}
check [expr {[llength $open_layers] == 0}] "routing obstruction over the notch on every routing and cut layer (open: $open_layers)"

set intruders {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && [overlaps [box $inst] $notch]} {
    lappend intruders [$inst getName]
  }
}
foreach row [$block getRows] {
  if {[overlaps [box $row] $notch]} {
    lappend intruders [$row getName]
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      if {[overlaps [corners $shape] $notch]} {
        lappend intruders [$bterm getName]
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[overlaps [corners $shape] $notch]} {
        lappend intruders "[$net getName] special wire"
        break
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL" || ![overlaps [box $wire] $notch]} {
    continue
  }
  set iterator [odb::dbWirePathItr]
  $iterator begin $wire
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[overlaps [corners $shape] $notch]} {
        lappend intruders "[$net getName] wire"
      }
    }
  }
}
check [expr {[llength $intruders] == 0}] \
  "notch holds no cell, row, pin or wire ([llength $intruders] found: [lrange [lsort -unique $intruders] 0 4])"

set leg_top 0
set leg_bottom $die_height
foreach row [$block getRows] {
  lassign [box $row] x1 y1 x2 y2
  if {$x2 > $notch_x} {
    set leg_top [expr {max($leg_top, $y2)}]
    set leg_bottom [expr {min($leg_bottom, $y1)}]
  }
}
set leg [expr {$leg_top - $leg_bottom}]
check [expr {$leg >= $leg_limit * $dbu}] "lower leg is [um $leg] um tall inside the core (at least $leg_limit)"

# Engines and channels
set engines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tgen_engine" && [regexp {u_engine_([0-3])$} [$inst getName] -> link]} {
    dict set engines $link $inst
  }
}
check [expr {[dict size $engines] == 4}] "four engines u_engine_0 to u_engine_3"
if {[dict size $engines] == 4} {
  foreach link {0 1 2 3} {
    set inst [dict get $engines $link]
    set engine($link) [box $inst]
    check [expr {[$inst isFixed] && [$inst getOrient] eq "R0"}] \
      "u_engine_$link fixed in R0 at ([um [lindex $engine($link) 0]], [um [lindex $engine($link) 1]])"
  }
  lassign $engine(0) x0 y0 r0 t0
  lassign $engine(1) x1 y1 r1 t1
  lassign $engine(2) x2 y2 r2 t2
  lassign $engine(3) x3 y3 r3 t3
  check [expr {$x0 == $x1 && $x2 == $x3 && $r0 < $x2 && $y0 == $y2 && $y1 == $y3 && $t0 < $y1 && $r3 <= $notch_x && $t1 > $notch_y}] \
    "engines 0 and 1 in the west column, 2 and 3 in the middle column, 1 and 3 beside the notch"
  foreach {name gap} [list \
    "engine 0 to engine 1" [expr {$y1 - $t0}] \
    "engine 2 to engine 3" [expr {$y3 - $t2}] \
    "engine 0 to engine 2" [expr {$x2 - $r0}] \
    "engine 1 to engine 3" [expr {$x3 - $r1}] \
    "engine 3 to the notch" [expr {$notch_x - $r3}]] {
    check [expr {$gap > 0 && $gap <= $channel_limit * $dbu}] "channel $name is [um $gap] um (at most $channel_limit)"
  }
}

# Pins
set sides {}
set unplaced {}
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[llength $pins] == 0 || [[lindex $pins 0] getPlacementStatus] in {NONE UNPLACED}} {
    lappend unplaced $name
    continue
  }
  set shape [lindex [[lindex $pins 0] getBoxes] 0]
  lassign [corners $shape] x1 y1 x2 y2
  if {[[$shape getTechLayer] getRoutingLevel] > 7} {
    lappend high_pins $name
  }
  set side other
  if {$y1 == 0} {
    set side south
  } elseif {$x1 == 0} {
    set side west
  } elseif {$x2 == $die_width && $y2 <= $notch_y} {
    set side east
  }
  dict lappend sides $side $name
  set position($name) [expr {($x1 + $x2) / 2}]
}
check [expr {[llength $unplaced] == 0}] "every signal port is placed ([llength $unplaced] unplaced)"
check [expr {[llength $high_pins] == 0}] "no port above M7 ([lrange $high_pins 0 4])"

set misplaced {}
dict for {side names} $sides {
  foreach name $names {
    if {[regexp {^tx[0-3]_} $name]} {
      set expected south
    } elseif {[regexp {^rx[0-3]_} $name]} {
      set expected east
    } elseif {[regexp {^(s_axi_|core_clk|axi_clk|core_rst_n|axi_rst_n|scan_|test_mode)} $name]} {
      set expected west
    } else {
      set expected none
    }
    if {$side ne $expected} {
      lappend misplaced "$name ($side, not $expected)"
    }
  }
}
check [expr {[llength $misplaced] == 0}] \
  "TX on the south edge, returns on the east edge of the lower leg, AXI, clocks, resets and test on the west edge ([llength $misplaced] misplaced: [lrange $misplaced 0 3])"

set order_ok 1
set spans {}
foreach link {0 1 2 3} {
  set xs {}
  foreach name [dict get $sides south] {
    if {[string match tx${link}_* $name]} {
      lappend xs $position($name)
    }
  }
  if {[llength $xs] == 0} {
    set order_ok 0
    continue
  }
  set low($link) [tcl::mathfunc::min {*}$xs]
  set high($link) [tcl::mathfunc::max {*}$xs]
  lappend spans "$link: [um $low($link)]-[um $high($link)]"
}
foreach link {0 1 2} {
  set next [expr {$link + 1}]
  if {![info exists high($link)] || ![info exists low($next)] || $high($link) >= $low($next)} {
    set order_ok 0
  }
}
check $order_ok "TX links in order 0 to 3 from west to east ([join $spans {, }])"

# Top macros
set withdrawn {}
set rams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram_256x128"} {
    lappend withdrawn [$inst getName]
  } elseif {[string match fakeram* $master]} {
    lappend rams $inst
  }
}
check [expr {[llength $withdrawn] == 0}] "no fakeram_256x128 ([llength $withdrawn] found)"
check [expr {[llength $rams] == 3}] "three top macros ([llength $rams] found)"

set region [list $notch_x 0 $die_width $notch_y]
set cells {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst isPlaced]} {
    lappend cells [box $inst]
  }
}
foreach ram $rams {
  set name [$ram getName]
  lassign [box $ram] x1 y1 x2 y2
  set halo [$ram getHalo]
  set margin [expr {round($halo_limit * $dbu)}]
  set halo_ok [expr {$halo ne "NULL" && min([$halo xMin], [$halo yMin], [$halo xMax], [$halo yMax]) >= $margin}]
  set keep_out [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
  set inside 0
  foreach cell $cells {
    if {[overlaps $cell $keep_out]} {
      incr inside
    }
  }
  check [expr {$halo_ok && $inside == 0}] "$name has a $halo_limit um halo with no cell inside it ($inside found)"

  # Pin edge: every signal pin of a fakeram lies on one edge
  set edges {}
  foreach iterm [$ram getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    lassign [box $iterm] px1 py1 px2 py2
    if {$px1 == $x1} {
      lappend edges west
    } elseif {$px2 == $x2} {
      lappend edges east
    } elseif {$py1 == $y1} {
      lappend edges south
    } elseif {$py2 == $y2} {
      lappend edges north
    } else {
      lappend edges inner
    }
  }
  set edges [lsort -unique $edges]
  set channel_width [expr {round($pin_channel_limit * $dbu)}]
  switch $edges {
    west { set channel [list [expr {$x1 - $channel_width}] $y1 $x1 $y2] }
    east { set channel [list $x2 $y1 [expr {$x2 + $channel_width}] $y2] }
    south { set channel [list $x1 [expr {$y1 - $channel_width}] $x2 $y1] }
    north { set channel [list $x1 $y2 $x2 [expr {$y2 + $channel_width}]] }
    default { set channel {} }
  }
  set blocked {}
  if {$channel ne {}} {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] && $inst ne $ram && [overlaps [box $inst] $channel]} {
        lappend blocked [$inst getName]
      }
    }
  }
  check [expr {$channel ne {} && [covers $region $channel] && [llength $blocked] == 0}] \
    "$name ([$ram getOrient]) faces the top logic with its $edges pin edge and a $pin_channel_limit um channel in front ([lrange $blocked 0 2])"
}

# Routing layers
# A DEF does not record the router's layer limit, so this item fails there.
set top_level [$block getMaxRoutingLayer]
set top_layer [expr {$top_level > 0 ? [[$tech findRoutingLayer $top_level] getName] : "an unrecorded layer"}]
check [expr {$top_level == 7}] "signal routing ends at $top_layer (M7)"
set upper {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > 7} {
        lappend upper [$net getName]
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
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > 7} {
        lappend upper [$net getName]
      }
    }
  }
}
set supplies {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] in {M8 M9}} {
        lappend supplies [$net getName]
      }
    }
  }
}
check [expr {[llength $upper] == 0 && [llength [lsort -unique $supplies]] == 2}] \
  "M8 and M9 carry only [lsort -unique $supplies] ([llength [lsort -unique $upper]] signal nets above M7)"

# Threshold voltage mix of the top's own cells
set total 0
set slvt 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match *_ASAP7_75t_* $master] && ![string match TAPCELL* $master]} {
    incr total
    if {[string match *_ASAP7_75t_SL $master]} {
      incr slvt
    }
  }
}
set share [expr {$total ? 100.0 * $slvt / $total : 0}]
check [expr {$total > 0 && $share <= $slvt_limit}] [format "SLVT is %.1f%% of %d cells, at most %.0f%%" $share $total $slvt_limit]

# Utilization, for the record
set core_area 0
foreach row [$block getRows] {
  lassign [box $row] x1 y1 x2 y2
  set core_area [expr {$core_area + double($x2 - $x1) * ($y2 - $y1)}]
}
set cell_area 0
foreach cell $cells {
  lassign $cell x1 y1 x2 y2
  set cell_area [expr {$cell_area + double($x2 - $x1) * ($y2 - $y1)}]
}
set region_area 0
foreach cell $cells {
  if {[covers $region $cell]} {
    lassign $cell x1 y1 x2 y2
    set region_area [expr {$region_area + double($x2 - $x1) * ($y2 - $y1)}]
  }
}
puts [format "NOTE standard cells and taps %.0f um2 in %.0f um2 of rows, %.1f%%, of which %.0f um2 under the notch" \
  [expr {$cell_area / $dbu / $dbu}] [expr {$core_area / $dbu / $dbu}] [expr {100 * $cell_area / $core_area}] \
  [expr {$region_area / $dbu / $dbu}]]

puts "check_top_floorplan: $passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
