# Threshold swaps on a routed database: procedures shared by the engine's
# ECO stage and the top's swap stage. A cell moves between LVT and SLVT
# only to the cell of the same function and size whose layout differs in
# its threshold layer alone: same outline, same pin shapes. The wires are
# compared before and after, so that the routed wires stay valid and no
# net is routed again.

proc eco_pin_shapes {master} {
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

proc eco_same_layout {a b} {
  if {[$a getWidth] != [$b getWidth] || [$a getHeight] != [$b getHeight]} {
    return 0
  }
  return [expr {[eco_pin_shapes $a] eq [eco_pin_shapes $b]}]
}

# Each net's wiring, as the size of its wire data and its count of entries
proc eco_wire_signatures {} {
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

# The cell of the other threshold (flavor L or SL) with the same layout,
# or NULL
proc eco_flavor_master {inst flavor} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(L|SL)$} $name -> stem current] || $current eq $flavor} {
    return NULL
  }
  set master [[ord::get_db] findMaster $stem$flavor]
  if {$master eq "NULL" || ![eco_same_layout [$inst getMaster] $master]} {
    return NULL
  }
  return $master
}

# Swap an instance to a flavor; 1 when it changed
proc eco_swap {inst flavor} {
  set master [eco_flavor_master $inst $flavor]
  if {$master eq "NULL"} {
    return 0
  }
  $inst swapMaster $master
  return 1
}

# A cell of the clock tree: one that drives a clock net (a register, whose
# clock pin only is on one, is none)
proc eco_clock_cell {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# The database instances on a timing path, in path order, once each
proc eco_path_insts {path} {
  set insts {}
  foreach point [get_property $path points] {
    set inst [[get_property $point pin] instance]
    if {$inst eq "NULL"} {
      continue
    }
    # By the timer's object: a name with a bus index ("tx_data[98]_reg")
    # is escaped in the database, so findInst on the timer's name misses it
    set dbinst [sta::sta_to_db_inst $inst]
    if {$dbinst ne "NULL" && [lsearch -exact $insts $dbinst] < 0} {
      lappend insts $dbinst
    }
  }
  return $insts
}
