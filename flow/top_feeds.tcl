# tgen_top port feeds: the buffer chains between the link ports and the
# engines' pins, buffered again along a planned path.
#
# Repair puts its buffers on a net's Steiner tree, which runs straight over
# the engines, and legalization then moves each one that landed on an engine
# to the nearest free row: in the channel beside it, the strip at the die's
# edge or the far side of the engine. On run 15 the chain from tx3_ready to
# engine 3 ran from the south edge up the east channel to y 93, back down
# to y 3, and up again to the middle channel, about 550 um for a Manhattan
# distance of 232 um (265 ps at SS), and the chain from rx1_nak[6] went up
# to the north edge and back (298 ps). Here every such chain is taken off
# and buffered again on the path that gives the least estimated delay
# among a few Manhattan paths (the two L shapes, and Z shapes through the
# channels), with buffers only where a cell can stand: outside the engines,
# the SRAMs and their halos, and the notch. A path may cross an engine
# horizontally (on M6) but not upright (see feed_crosses_upright). The nets
# are then held from further buffering (dont_touch); their buffers may
# still be sized.

# Estimated delay of one buffer stage driving length um of wire, in ps: a
# BUFx12f stage of about 20 ps, its output resistance (0.25 kOhm) and the
# wire's distributed RC, at 0.036 kOhm/um and 0.17 fF/um. That is M3's
# resistance: run 16's global route put the unbuffered feeds of up to
# 250 um down the channels on M2 and M3 (483 ps of slew at the port
# buffer), since layer assignment weighs resistance only for the tenth of
# the nets with the least slack. A stage longer than feed_max_span costs
# 1 ns more, so that a longer one is taken only where no cell can stand.
set feed_max_span 120.0
proc feed_stage_delay {length} {
  set delay [expr {20.0 + 0.25 * 0.17 * $length + 0.5 * 0.036 * 0.17 * $length * $length}]
  if {$length > $::feed_max_span} {
    set delay [expr {$delay + 1000.0}]
  }
  return $delay
}

# Whether a path of corners {x y x y ...} runs upright across an engine.
# The engines' abstract blocks M1 to M5, so a vertical wire over one must
# take M7, and run 16's global route took the channels instead; a
# horizontal one crosses on M6.
proc feed_crosses_upright {corners} {
  global feed_engines
  foreach {xa ya} [lrange $corners 0 end-2] {xb yb} [lrange $corners 2 end] {
    if {$xa != $xb} {
      continue
    }
    foreach box $feed_engines {
      lassign $box bx0 by0 bx1 by1
      if {$xa > $bx0 && $xa < $bx1 && min($ya, $yb) < $by1 && max($ya, $yb) > $by0} {
        return 1
      }
    }
  }
  return 0
}

# Estimated cost, in ps, of a path's horizontal runs across an engine on
# rows other than the engine pin's. The engine pins lie spread along the
# engine's edges, so crossings on their rows spread over M6, the only
# horizontal layer over an engine, between its supply straps. In run 18
# the return feeds into engine 0 crossed engine 2 on the rows of their
# sources, which lie close together near its north edge: one took 376 um
# of guides for 111 um (582 ps of slew).
set feed_off_row_cost 50.0
proc feed_off_row {corners pin_y} {
  global feed_engines feed_off_row_cost
  set cost 0.0
  foreach {xa ya} [lrange $corners 0 end-2] {xb yb} [lrange $corners 2 end] {
    if {$ya != $yb || abs($ya - $pin_y) < 0.5} {
      continue
    }
    foreach box $feed_engines {
      lassign $box bx0 by0 bx1 by1
      if {$ya > $by0 && $ya < $by1 && min($xa, $xb) < $bx1 && max($xa, $xb) > $bx0} {
        set cost [expr {$cost + $feed_off_row_cost}]
      }
    }
  }
  return $cost
}

# Rectangles where no buffer can stand, in um: hard macros with the halo,
# and placement blockages (the notch)
proc feed_blocked_boxes {halo} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set b [$inst getBBox]
      lappend boxes [list [expr {[$b xMin] / $dbu - $halo}] [expr {[$b yMin] / $dbu - $halo}] \
        [expr {[$b xMax] / $dbu + $halo}] [expr {[$b yMax] / $dbu + $halo}]]
    }
  }
  foreach blockage [$block getBlockages] {
    set b [$blockage getBBox]
    lappend boxes [list [expr {[$b xMin] / $dbu}] [expr {[$b yMin] / $dbu}] \
      [expr {[$b xMax] / $dbu}] [expr {[$b yMax] / $dbu}]]
  }
  return $boxes
}

proc feed_legal {x y} {
  global feed_core feed_boxes
  lassign $feed_core x0 y0 x1 y1
  if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
    return 0
  }
  foreach box $feed_boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1} {
      return 0
    }
  }
  return 1
}

# Points every step um along a path of corners {x y x y ...}, each with its
# distance from the start and whether a buffer may stand there
proc feed_samples {corners step} {
  set samples {}
  set distance 0.0
  foreach {xa ya} [lrange $corners 0 end-2] {xb yb} [lrange $corners 2 end] {
    set length [expr {abs($xb - $xa) + abs($yb - $ya)}]
    set count [expr {max(1, int(ceil($length / $step)))}]
    for {set i 1} {$i <= $count} {incr i} {
      set f [expr {double($i) / $count}]
      set x [expr {$xa + $f * ($xb - $xa)}]
      set y [expr {$ya + $f * ($yb - $ya)}]
      lappend samples [list $x $y [expr {$distance + $f * $length}] [feed_legal $x $y]]
    }
    set distance [expr {$distance + $length}]
  }
  return $samples
}

# Least-delay buffer positions along a path: returns {delay {x y ...}}
proc feed_plan_path {corners step} {
  set samples [feed_samples $corners $step]
  set nodes [list [list [lindex $corners 0] [lindex $corners 1] 0.0]]
  foreach sample [lrange $samples 0 end-1] {
    lassign $sample x y d legal
    if {$legal} {
      lappend nodes [list $x $y $d]
    }
  }
  lassign [lindex $samples end] x y d
  lappend nodes [list $x $y $d]
  set count [llength $nodes]
  set best [list 0.0]
  set from [list -1]
  for {set i 1} {$i < $count} {incr i} {
    set di [lindex $nodes $i 2]
    set min 1e30
    set arg -1
    for {set j 0} {$j < $i} {incr j} {
      set span [expr {$di - [lindex $nodes $j 2]}]
      if {$span > 400} {
        continue
      }
      set cost [expr {[lindex $best $j] + [feed_stage_delay $span]}]
      if {$cost < $min} {
        set min $cost
        set arg $j
      }
    }
    lappend best $min
    lappend from $arg
  }
  set positions {}
  set i [lindex $from end]
  while {$i > 0} {
    set positions [linsert $positions 0 [lrange [lindex $nodes $i] 0 1]]
    set i [lindex $from $i]
  }
  return [list [lindex $best end] $positions]
}

# Candidate paths from (xs ys) to (xe ye): the two L shapes, and Z shapes
# through each channel line given
proc feed_paths {xs ys xe ye channel_xs channel_ys} {
  set paths [list [list $xs $ys $xe $ys $xe $ye] [list $xs $ys $xs $ye $xe $ye]]
  foreach xm $channel_xs {
    lappend paths [list $xs $ys $xm $ys $xm $ye $xe $ye]
  }
  foreach ym $channel_ys {
    lappend paths [list $xs $ys $xs $ym $xe $ym $xe $ye]
  }
  return $paths
}

proc feed_is_chain_buffer {inst} {
  if {[string match port_buffer_* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [llength [$net getBTerms]] || [$net isDoNotTouch]} {
        return 0
      }
      set loads 0
      foreach other [$net getITerms] {
        if {[$other isInputSignal]} {
          incr loads
        }
      }
      return [expr {$loads == 1}]
    }
  }
  return 0
}

proc feed_pin_xy {iterm} {
  set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set b [[$iterm getInst] getBBox]
    set x [expr {([$b xMin] + [$b xMax]) / 2}]
    set y [expr {([$b yMin] + [$b yMax]) / 2}]
  }
  return [list [expr {$x / $dbu}] [expr {$y / $dbu}]]
}

proc feed_input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
}
proc feed_output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
}
proc feed_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
proc feed_single_load {net} {
  if {[llength [$net getBTerms]]} {
    return NULL
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return [expr {[llength $loads] == 1 ? [lindex $loads 0] : "NULL"}]
}

# Chains between a port buffer and an engine pin: {source_iterm sink_iterm
# {buffers}}; the source drives the chain's first net, the sink takes its
# last
proc feed_chains {} {
  set block [ord::get_db_block]
  set chains {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "tgen_engine"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set buffers {}
      if {[$iterm isInputSignal]} {
        set sink $iterm
        while 1 {
          set driver [feed_driver $net]
          if {$driver eq "NULL"} {
            break
          }
          set dinst [$driver getInst]
          if {[string match port_buffer_* [$dinst getName]]} {
            lappend chains [list $driver $sink [lreverse $buffers]]
            break
          }
          if {![feed_is_chain_buffer $dinst]} {
            break
          }
          lappend buffers $dinst
          set net [[feed_input_of $dinst] getNet]
        }
      } elseif {[$iterm isOutputSignal]} {
        set source $iterm
        while 1 {
          set load [feed_single_load $net]
          if {$load eq "NULL"} {
            break
          }
          set linst [$load getInst]
          if {[string match port_buffer_* [$linst getName]]} {
            lappend chains [list $source $load $buffers]
            break
          }
          if {![feed_is_chain_buffer $linst]} {
            break
          }
          lappend buffers $linst
          set net [[feed_output_of $linst] getNet]
        }
      }
    }
  }
  return $chains
}

# Buffer every port feed again; returns the number of chains rebuilt
proc plan_port_feeds {buffer_cell halo channel_xs channel_ys} {
  global feed_core feed_boxes feed_engines
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  set feed_core [list [expr {[$core xMin] / $dbu}] [expr {[$core yMin] / $dbu}] \
    [expr {[$core xMax] / $dbu}] [expr {[$core yMax] / $dbu}]]
  set feed_boxes [feed_blocked_boxes $halo]
  set feed_engines {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "tgen_engine"} {
      set b [$inst getBBox]
      lappend feed_engines [list [expr {[$b xMin] / $dbu}] [expr {[$b yMin] / $dbu}] \
        [expr {[$b xMax] / $dbu}] [expr {[$b yMax] / $dbu}]]
    }
  }
  set chains [feed_chains]
  set removed 0
  set inserted 0
  set before_total 0.0
  set after_total 0.0
  set worst_before 0.0
  set worst_after 0.0
  set index 0
  set names {}
  foreach chain $chains {
    lassign $chain source sink buffers
    lassign [feed_pin_xy $source] xs ys
    lassign [feed_pin_xy $sink] xe ye
    # Estimated delay of the chain as it stands
    set points [list [list $xs $ys]]
    foreach buffer $buffers {
      lappend points [feed_pin_xy [feed_input_of $buffer]]
    }
    lappend points [list $xe $ye]
    set before 0.0
    foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
      set before [expr {$before + [feed_stage_delay [expr {abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]]}]
    }
    set best {1e30 {}}
    set paths [feed_paths $xs $ys $xe $ye $channel_xs $channel_ys]
    set level [lmap path $paths {expr {[feed_crosses_upright $path] ? [continue] : $path}}]
    if {[llength $level]} {
      set paths $level
    }
    # The engine pin's row: the sink's for a feed into an engine, the
    # source's for one out of it
    set pin_y [expr {[[[$sink getInst] getMaster] getName] eq "tgen_engine" ? $ye : $ys}]
    set best_cost 1e30
    foreach path $paths {
      set plan [feed_plan_path $path 2.0]
      set cost [expr {[lindex $plan 0] + [feed_off_row $path $pin_y]}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best $plan
      }
    }
    lassign $best after positions
    set before_total [expr {$before_total + $before}]
    set after_total [expr {$after_total + $after}]
    set worst_before [expr {max($worst_before, $before)}]
    set worst_after [expr {max($worst_after, $after)}]
    # Take the chain's buffers off: the source's net then reaches the sink
    if {[llength $buffers]} {
      set buffer_names [lmap buffer $buffers {$buffer getName}]
      remove_buffers {*}[lmap name $buffer_names {get_cells $name}]
      foreach name $buffer_names {
        if {[$block findInst $name] ne "NULL"} {
          error "feeds: buffer $name was not removed"
        }
      }
      incr removed [llength $buffer_names]
    }
    set net [$source getNet]
    if {$net eq "NULL" || [$sink getNet] ne $net} {
      error "feeds: [[$source getInst] getName]/[[$source getMTerm] getName] does not reach [[$sink getInst] getName]/[[$sink getMTerm] getName] after removal"
    }
    set stage 0
    foreach position $positions {
      set name feed_${index}_$stage
      # insert_buffer appends a number to the names that it is given
      set created [insert_buffer -buffer_cell $buffer_cell -net [get_nets [$net getName]] -location $position \
        -buffer_name $name -net_name ${name}_out]
      set inst [$block findInst [get_full_name $created]]
      if {$inst eq "NULL"} {
        error "feeds: buffer $name not inserted"
      }
      set net [[feed_output_of $inst] getNet]
      if {[$sink getNet] ne $net} {
        error "feeds: buffer $name does not drive the chain's sink"
      }
      lappend names [$net getName]
      incr stage
      incr inserted
    }
    lappend names [[$source getNet] getName]
    incr index
  }
  foreach name [lsort -unique $names] {
    [$block findNet $name] setDoNotTouch 1
  }
  puts [format "feeds: %d chains, %d buffers removed, %d inserted; estimated delay worst %.1f -> %.1f ps, sum %.0f -> %.0f ps" \
    [llength $chains] $removed $inserted $worst_before $worst_after $before_total $after_total]
  return [llength $chains]
}
