# IR feed points under the bump pads, for power.sources of the sign-off
# configuration. top_pdn.tcl sources this after building the grid.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set notch_x [expr {0.75 * $die_width}]
set notch_y [expr {0.5 * $die_height}]

# M9 straps of each net
foreach net {VDD VSS} {
  set straps($net) {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps($net) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

proc on_strap {boxes x y} {
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      return 1
    }
  }
  return 0
}

# Pads and points
# Each pad whose centre lies inside the L feeds its net at five points
# along the strap under its centre line, 3.2 um apart.
set half_pad [expr {$pad_size / 2}]
set point_step [expr {$pad_size / 5}]
set pads 0
foreach net {VDD VSS} shift {0 0.5} {
  set points($net) {}
  for {set x [expr {$bump_origin + $shift * $bump_pitch}]} {$x + $half_pad <= $die_width} {set x [expr {$x + $bump_pitch}]} {
    for {set y [expr {$bump_origin + $shift * $bump_pitch}]} {$y + $half_pad <= $die_height} {set y [expr {$y + $bump_pitch}]} {
      if {$x >= $notch_x && $y >= $notch_y} {
        continue
      }
      set fed 0
      foreach step {-2 -1 0 1 2} {
        set point_y [expr {$y + $step * $point_step}]
        if {[on_strap $straps($net) [expr {round($x * $dbu)}] [expr {round($point_y * $dbu)}]]} {
          lappend points($net) [format {["M9", %.3f, %.3f]} $x $point_y]
          incr fed
        }
      }
      if {$fed == 0} {
        error "bumps: the $net pad at ($x, $y) has no M9 strap under its centre"
      }
      incr pads
    }
  }
}

set bumps [file dirname $::env(OUTPUT)]/bumps.toml.txt
set file [open $bumps w]
puts $file "# Bump feed points of tgen_top: $pads pads of $pad_size um, VDD and VSS each on a $bump_pitch um grid"
puts $file "\[power\]"
foreach net {VDD VSS} {
  puts $file "sources.$net = \["
  puts $file "  [join $points($net) ",\n  "],"
  puts $file "\]"
}
close $file
puts "bumps: $pads pads, [llength $points(VDD)] VDD and [llength $points(VSS)] VSS points in $bumps"
