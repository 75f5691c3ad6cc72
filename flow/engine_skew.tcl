# tgen_engine: clock delay steps at the registers that capture the setup
# misses left after the recovery stage's sizing (sourced by
# flow/engine_recover.tcl, on the extracted parasitics of the routed block,
# with the flow's constraints read after them).
#
# The misses are the tx_ready paths: tx_ready is the one engine input not
# registered at its pin (about 300 loads in the output stage's hold
# multiplexers), its budget leaves about 270 ps after the 30 ps uncertainty
# and the derates, and sizing alone stopped at -5.0 ps in run 9 and at
# -0.9 ps before its route in run 10. The registers that capture them
# launch the TX outputs, which the swaps of the ECO stage leave about
# 130 ps inside their budget. A delay step (one clock buffer) between a
# leaf buffer's input and its branch net moves every register on that leaf
# later by the step's delay. A leaf takes a step only if, with the step's
# delay at each corner (skew_step_delay, read from the top's delay steps of
# the same cell), for every register on it
#   - its setup at SS, if it misses, is met with skew_setup_margin,
#   - every path that it launches to a register off the leaf keeps
#     skew_setup_margin (or does not get worse than it was, if below),
#   - every path that it captures from a register off the leaf or from a
#     port keeps skew_hold_margin of hold at each corner (likewise), and
#   - its clock arrival (midway between early and late) stays within
#     skew_port_reach of the registers' mean at SS (sign-off holds port
#     registers within 50 ps of it).
# A leaf whose registers capture hold paths that the step would break from
# registers on another leaf takes that leaf into the trial too, so that
# both move and those paths stay as they are (scan steps from one leaf to
# the next, in run 10).
# The decisions use the extracted parasitics as they stand; the block is
# then routed and extracted again, and the stage's last timing is read on
# that.

set skew_cell BUFx4_ASAP7_75t_L
# ps at SS, TT and FF: top run 16's BUFx4 delay steps before a BUFx12
# read 22.7 to 27.6 ps at SS and 13.5 to 14.7 ps at FF on global-route
# estimates; TT is taken midway. The larger figures serve, since they bound
# the hold and launch checks; the setup gain is judged on the same figure
# at SS and read again after the route.
set skew_step_delay {23.0 18.0 14.7}
set skew_setup_margin 5.0
set skew_hold_margin 8.0
set skew_port_reach 40.0

proc skew_worst {paths} {
  set worst 1e9
  foreach path $paths {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

proc skew_sta_name {name} {
  return [string map {\\ {}} $name]
}

# Times in ps, the SDC's unit, as get_property and find_timing_paths give
# them

# Registers on setup paths under the margin at SS, with their slack
proc skew_candidates {} {
  global skew_setup_margin
  set found {}
  foreach path [find_timing_paths -path_delay max -scenes SS -group_path_count 10000 -endpoint_path_count 1 \
      -slack_max $skew_setup_margin] {
    set pin [get_property $path endpoint]
    set db_pin [sta::sta_to_db_pin $pin]
    if {$db_pin eq "NULL" || $db_pin eq ""} {
      continue
    }
    set inst [$db_pin getInst]
    if {![regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} {
      continue
    }
    dict set found [$inst getName] [get_property $path slack]
  }
  return $found
}

# The leaf buffer that drives a register's clock pin, or "" if none (or if
# the instance is no register)
proc skew_leaf_of {inst} {
  if {![regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} {
    return ""
  }
  set net [[$inst findITerm CLK] getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    return ""
  }
  return [[$driver getInst] getName]
}

# Paths into and out of the registers of a leaf, judged with the step;
# on_leaf holds the registers (by timing name) that all steps of the trial
# move, so that paths among them count as unchanged. Returns {fatal cures
# companions}: reasons that rule the leaf out, hold misses from registers
# off the trial, and those registers' leaves, whose own step would leave
# those paths as they are.
proc skew_leaf_ok {names on_leaf delays mean} {
  global skew_setup_margin skew_hold_margin skew_port_reach corners
  lassign $delays d_ss
  set fatal {}
  set cures {}
  set companions {}
  foreach name $names {
    set sta_name [skew_sta_name $name]
    set clock_pin [get_pins $sta_name/CLK]
    # Midway between early and late, as sign-off measures a register's
    # latency against the mean
    set arrival [expr {([get_property $clock_pin arrival_min_rise] + [get_property $clock_pin arrival_max_rise]) / 2}]
    if {$arrival + $d_ss - $mean > $skew_port_reach} {
      lappend fatal [format "%s: clock at %.1f ps, the mean at %.1f" $name [expr {$arrival + $d_ss}] $mean]
    }
    # Launched: to registers off the trial, or to ports
    foreach path [find_timing_paths -from $clock_pin -path_delay max -scenes SS -group_path_count 20 \
        -endpoint_path_count 20 -slack_max [expr {$skew_setup_margin + $d_ss}]] {
      set end [get_property $path endpoint]
      set db_pin [sta::sta_to_db_pin $end]
      if {$db_pin ne "NULL" && $db_pin ne "" && [dict exists $on_leaf [skew_sta_name [[$db_pin getInst] getName]]]} {
        continue
      }
      set slack [get_property $path slack]
      if {$slack - $d_ss < min($skew_setup_margin, $slack)} {
        lappend fatal [format "%s: launches %.1f ps to %s" $name $slack [get_full_name $end]]
        break
      }
    }
    # Captured: from registers off the trial, or from ports
    foreach corner $corners delay $delays {
      foreach path [find_timing_paths -to [get_pins $sta_name/*] -path_delay min -scenes $corner -group_path_count 20 \
          -endpoint_path_count 20 -slack_max [expr {$skew_hold_margin + $delay}]] {
        set start [get_property $path startpoint]
        set db_pin [sta::sta_to_db_pin $start]
        set start_inst ""
        if {$db_pin ne "NULL" && $db_pin ne ""} {
          set start_inst [$db_pin getInst]
          if {[dict exists $on_leaf [skew_sta_name [$start_inst getName]]]} {
            continue
          }
        }
        set slack [get_property $path slack]
        if {$slack - $delay < min($skew_hold_margin, $slack)} {
          set reason [format "%s: hold at %s %.1f ps from %s" $name $corner $slack [get_full_name $start]]
          set leaf [expr {$start_inst eq "" ? "" : [skew_leaf_of $start_inst]}]
          if {$leaf eq ""} {
            lappend fatal $reason
          } else {
            lappend cures $reason
            lappend companions $leaf
          }
        }
      }
    }
  }
  return [list $fatal $cures [lsort -unique $companions]]
}

# Registers on a leaf's net; the tree's dummy loads (clkload*) move with
# them
proc skew_leaf_registers {leaf} {
  set out [[[[ord::get_db_block] findInst $leaf] findITerm Y] getNet]
  set names {}
  foreach iterm [$out getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} {
      lappend names [$inst getName]
    }
  }
  return $names
}

# Delay steps before the leaf buffers whose registers capture the misses;
# returns the steps put in
proc skew_apply {} {
  global skew_cell skew_setup_margin skew_step_delay
  set db [ord::get_db]
  set block [ord::get_db_block]
  set candidates [skew_candidates]
  puts [format "skew: %d registers capture setup paths under %.1f ps at SS" [dict size $candidates] $skew_setup_margin]
  set mean [mean_clock_arrival core_clk SS]
  # Leaf buffers of the candidates
  set leaves {}
  dict for {name slack} $candidates {
    set leaf [skew_leaf_of [$block findInst $name]]
    if {$leaf eq ""} {
      puts "skew: $name: its clock net has no leaf buffer"
      continue
    }
    dict set leaves $leaf 1
  }
  # Registers of each leaf, and the leaves whose worst miss one step can
  # meet
  set registers {}
  set worst_of {}
  foreach leaf [dict keys $leaves] {
    set names [skew_leaf_registers $leaf]
    set worst 1e9
    foreach name $names {
      if {[dict exists $candidates $name]} {
        set worst [expr {min($worst, [dict get $candidates $name])}]
      }
    }
    if {$worst + [lindex $skew_step_delay 0] < $skew_setup_margin} {
      puts [format "skew: no step before %s: its worst setup %.1f ps needs more than one step" $leaf $worst]
      continue
    }
    dict set registers $leaf $names
    dict set worst_of $leaf $worst
  }
  # All such leaves are tried together. A leaf whose only faults are hold
  # misses from registers on other leaves takes those leaves into the trial
  # (their steps leave the paths as they are); a leaf with any other fault,
  # or whose companions were ruled out, leaves the trial, and the rest are
  # judged again, until nothing changes
  set trial [dict keys $registers]
  set dropped {}
  while {[llength $trial]} {
    set on_leaf {}
    foreach leaf $trial {
      foreach name [dict get $registers $leaf] {
        dict set on_leaf [skew_sta_name $name] 1
      }
    }
    set failed {}
    set added {}
    foreach leaf $trial {
      lassign [skew_leaf_ok [dict get $registers $leaf] $on_leaf $skew_step_delay $mean] fatal cures companions
      set ruled_out [lmap companion $companions {expr {[dict exists $dropped $companion] ? $companion : [continue]}}]
      if {[llength $fatal] || [llength $ruled_out]} {
        puts "skew: no step before $leaf: [join [concat $fatal $cures] {; }]"
        lappend failed $leaf
      } elseif {[llength $companions]} {
        foreach companion $companions {
          if {$companion ni $trial && $companion ni $added} {
            lappend added $companion
          }
        }
      }
    }
    foreach leaf $failed {
      dict set dropped $leaf 1
    }
    set trial [lmap leaf $trial {expr {$leaf in $failed ? [continue] : $leaf}}]
    foreach leaf $added {
      puts "skew: $leaf joins the trial, for the hold paths from its registers"
      dict set registers $leaf [skew_leaf_registers $leaf]
      dict set worst_of $leaf 1e9
      lappend trial $leaf
    }
    if {![llength $failed] && ![llength $added]} {
      break
    }
  }
  set steps [lmap leaf $trial {list $leaf [dict get $worst_of $leaf] [llength [dict get $registers $leaf]]}]
  # The steps, each between its leaf buffer's input and the branch net
  set kept {}
  set index 0
  foreach entry $steps {
    lassign $entry leaf worst count
    set buffer [$block findInst $leaf]
    set input [$buffer findITerm A]
    set branch [$input getNet]
    # The step and its net take different names: a netlist in which a cell
    # and a net share one stops Yosys and the simulators
    while {[$block findInst clock_skew_$index] ne "NULL" || [$block findNet clock_skew_net_$index] ne "NULL"} {
      incr index
    }
    set step [odb::dbInst_create $block [$db findMaster $skew_cell] clock_skew_$index]
    set net [odb::dbNet_create $block clock_skew_net_$index]
    $net setSigType CLOCK
    $input disconnect
    $input connect $net
    [$step findITerm A] connect $branch
    [$step findITerm Y] connect $net
    lassign [$buffer getLocation] x y
    $step setLocation $x $y
    $step setPlacementStatus PLACED
    puts [format "skew: clock_skew_%d before %s (%d registers, worst setup %s)" $index $leaf $count \
      [expr {$worst < 1e8 ? [format "%.1f ps" $worst] : "met, a companion"}]]
    lappend kept $step
    incr index
  }
  puts "skew: [llength $kept] delay steps"
  return $kept
}
