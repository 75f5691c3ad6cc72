# Channels between the engines and the empty notch, on the top's final database
source flow/common.tcl

read_db $::env(INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set passed 0
set failed 0
set channel_limit 12.0

proc verdict {ok message} {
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

proc corners {rect} {
  return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

# The notch is the north-east corner of the die, a quarter wide and half high
set die [$block getDieArea]
set notch [list [expr {[$die xMax] * 3 / 4}] [expr {[$die yMax] / 2}] [$die xMax] [$die yMax]]
lassign $notch notch_x notch_y

# Everything of ours that can lie in the notch: cells (fill included), rows,
# pins, and every wire and via of signal and supply nets. The blockages and
# obstructions that keep it clear are expected there.
set intruders {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && [overlaps [corners [$inst getBBox]] $notch]} {
    lappend intruders "cell [$inst getName]"
  }
}
foreach row [$block getRows] {
  if {[overlaps [corners [$row getBBox]] $notch]} {
    lappend intruders "row [$row getName]"
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      if {[overlaps [corners $shape] $notch]} {
        lappend intruders "pin [$bterm getName]"
      }
    }
  }
}
set wire_shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      incr wire_shapes
      if {[overlaps [corners $shape] $notch]} {
        lappend intruders "special wire [$net getName]"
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
      incr wire_shapes
      if {[overlaps [corners [$path_shape cget -shape]] $notch]} {
        lappend intruders "wire [$net getName]"
      }
    }
  }
}
set intruders [lsort -unique $intruders]
verdict [expr {$wire_shapes > 0 && [llength $intruders] == 0}] \
  "notch ([um $notch_x], [um $notch_y]) to the corner holds no cell, row, pin, wire or via of the top ([llength $intruders] found: [lrange $intruders 0 4]; $wire_shapes shapes looked at)"

# Channels, from the engines' outlines
set engines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tgen_engine" && [regexp {^u_engine_([0-3])$} [$inst getName] -> link]} {
    dict set engines $link [corners [$inst getBBox]]
  }
}
verdict [expr {[dict size $engines] == 4}] "four engines u_engine_0 to u_engine_3 ([dict size $engines] found)"
if {[dict size $engines] == 4} {
  lassign [dict get $engines 0] x0 y0 r0 t0
  lassign [dict get $engines 1] x1 y1 r1 t1
  lassign [dict get $engines 2] x2 y2 r2 t2
  lassign [dict get $engines 3] x3 y3 r3 t3
  foreach {name gap} [list \
    "engine 0 to engine 1" [expr {$y1 - $t0}] \
    "engine 2 to engine 3" [expr {$y3 - $t2}] \
    "engine 0 to engine 2" [expr {$x2 - $r0}] \
    "engine 1 to engine 3" [expr {$x3 - $r1}] \
    "engine 3 to the notch" [expr {$notch_x - $r3}]] {
    verdict [expr {$gap > 0 && $gap <= $channel_limit * $dbu}] "channel $name is [um $gap] um, at most $channel_limit"
  }
}

puts "check_top_notch: $passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
