# tgen_engine scan chains in the order of the built clock tree, sourced by
# the tree stage before hold repair. The chains keep their ports and
# lengths. A chain step between two leaves of one clock gate, or between two
# gates, reads the tree's skew with little common path to credit, and took
# most of the engine's hold buffers while the chains followed placement
# alone. Each chain now runs through one gate group at a time, leaf by leaf.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Leaves of a group in a snake through bands of 30 rows
set restitch_band 8.1

# Leaf and gate group of every scan flop
proc clock_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
    return ""
  }
  return [[$net getFirstOutput] getInst]
}

proc gate_group {leaf} {
  set here $leaf
  while {$here ne ""} {
    set master [[$here getMaster] getName]
    if {[string match ICG* $master]} {
      return [$here getName]
    }
    if {![string match BUF* $master]} {
      error "restitch: [$here getName] ($master) on a clock path, neither a buffer nor a clock gate"
    }
    set here [clock_driver [$here findITerm A]]
  }
  return core_clk
}

set leaves {}
set groups {}
set flop_count 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set leaf [clock_driver [$inst findITerm CLK]]
  if {$leaf eq ""} {
    error "restitch: [$inst getName] has no driven clock"
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set leaf_name [$leaf getName]
  if {![dict exists $leaves $leaf_name]} {
    dict set groups [gate_group $leaf] $leaf_name 1
  }
  dict lappend leaves $leaf_name [list $inst $x $y]
  incr flop_count
}

# Centre of a list of {inst x y}
proc centre {points} {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 1]
    incr sum_y [lindex $point 2]
  }
  return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

# Items {key x y} in a snake through horizontal bands, north to south
proc band_snake {items band} {
  global dbu
  set height [expr {round($band * $dbu)}]
  set bands {}
  foreach item $items {
    dict lappend bands [expr {[lindex $item 2] / $height}] $item
  }
  set path {}
  set eastward 1
  foreach key [lsort -integer -decreasing [dict keys $bands]] {
    set row [lsort -integer -index 1 [dict get $bands $key]]
    if {!$eastward} {
      set row [lreverse $row]
    }
    set path [concat $path $row]
    set eastward [expr {!$eastward}]
  }
  return $path
}

# Flops of a leaf from the one nearest the last position, nearest first
proc leaf_order {points x y} {
  set path {}
  while {[llength $points]} {
    set best 0
    set best_distance ""
    set index 0
    foreach point $points {
      set distance [expr {abs([lindex $point 1] - $x) + abs([lindex $point 2] - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set point [lindex $points $best]
    set points [lreplace $points $best $best]
    lappend path $point
    lassign $point inst x y
  }
  return $path
}

# Groups from west to east by their centres, leaves of a group in a snake,
# flops of a leaf nearest first
set group_items {}
dict for {group names} $groups {
  set points {}
  foreach name [dict keys $names] {
    set points [concat $points [dict get $leaves $name]]
  }
  lappend group_items [list $group {*}[centre $points]]
}
set order {}
set last_x 0
set last_y [[$block getCoreArea] yMax]
foreach item [lsort -integer -index 1 $group_items] {
  set leaf_items {}
  foreach name [dict keys [dict get $groups [lindex $item 0]]] {
    lappend leaf_items [list $name {*}[centre [dict get $leaves $name]]]
  }
  foreach leaf_item [band_snake $leaf_items $restitch_band] {
    set path [leaf_order [dict get $leaves [lindex $leaf_item 0]] $last_x $last_y]
    lassign [lindex $path end] inst last_x last_y
    foreach point $path {
      lappend order [lindex $point 0]
    }
  }
}
if {[llength $order] != $flop_count} {
  error "restitch: [llength $order] flops ordered of $flop_count"
}

# Present chains: their heads, tails and lengths
set heads {}
set tails {}
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set head [$block findInst scan_in_buffer_$chain]
  if {$head eq "NULL"} {
    error "restitch: no scan_in_buffer_$chain"
  }
  lappend heads [[$head findITerm Y] getNet]
  set tail [[[$block findBTerm "scan_out\[$chain\]"] getNet] getFirstOutput]
  if {$tail eq "NULL" || ![string match BUF* [[[$tail getInst] getMaster] getName]]} {
    error "restitch: scan_out\[$chain\] is not driven by a port buffer"
  }
  lappend tails [[$tail getInst] findITerm A]
  lappend lengths [expr {($chain + 1) * $flop_count / $scan_chains - $chain * $flop_count / $scan_chains}]
}

# Every scan input and tail off its net; buffers that then drive nothing go,
# but never a chain's head buffer
proc remove_unloaded {net} {
  global heads removed
  while {$net ne "NULL" && ![llength [$net getBTerms]] && $net ni $heads} {
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return
    }
    set input [$driver findITerm A]
    set next [$input getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    set net $next
  }
}

set old_nets {}
foreach inst $order {
  set iterm [$inst findITerm SI]
  dict set old_nets [$iterm getNet] 1
  $iterm disconnect
}
foreach iterm $tails {
  dict set old_nets [$iterm getNet] 1
  $iterm disconnect
}
set removed 0
foreach net [dict keys $old_nets] {
  remove_unloaded $net
}

# New chains, each QN into the next SI
set order_file [file join [file dirname $::env(OUTPUT)] scan_chains_cts.txt]
set file [open $order_file w]
puts $file "# chain position instance leaf group"
set leaf_of {}
dict for {name points} $leaves {
  foreach point $points {
    dict set leaf_of [lindex $point 0] $name
  }
}
set group_of {}
dict for {group names} $groups {
  foreach name [dict keys $names] {
    dict set group_of $name $group
  }
}
set next 0
set leaf_changes 0
set group_changes 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set previous [lindex $heads $chain]
  set last_leaf ""
  for {set position 0} {$position < [lindex $lengths $chain]} {incr position} {
    set inst [lindex $order $next]
    incr next
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      error "restitch: [$inst getName] has no net on QN"
    }
    set leaf [dict get $leaf_of $inst]
    if {$last_leaf ne "" && $leaf ne $last_leaf} {
      incr leaf_changes
      if {[dict get $group_of $leaf] ne [dict get $group_of $last_leaf]} {
        incr group_changes
      }
    }
    set last_leaf $leaf
    puts $file "$chain $position [$inst getName] $leaf [dict get $group_of $leaf]"
  }
  [lindex $tails $chain] connect $previous
}
close $file
puts "restitch: $flop_count flops in $scan_chains chains of [lsort -unique -integer $lengths], [dict size $leaves] leaves in [dict size $groups] gate groups"
puts "restitch: $leaf_changes leaf changes, $group_changes of them between gate groups, $removed buffers removed, order in $order_file"
