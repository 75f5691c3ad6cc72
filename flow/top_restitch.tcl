# tgen_top scan chains in the order of the built clock trees, sourced by the
# tree stage before hold repair. The core_clk registers hang on two trees
# (core_clk_regs and core_clk_east) with no common path below the port, so a
# chain step between them, or between two leaves far apart in one tree, reads
# the trees' skew with little common path to credit. Inside each run of flops
# the chain now goes one tree at a time, leaf by leaf.
#
# The engines, the ports, the lockup latches and the first and last flop of
# every run stay where the stitch put them, and each run keeps its own flops.
# The steps into and out of a latch are half-cycle paths, timed in func mode
# too since an SDFH checks SI whatever SE holds. In a trial on release 1.0's
# placement where the latches moved with the reordered flops, latch to SI ran
# 287 to 372 um and setup at SS fell to -364 ps.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Register trees by the root buffers that the tree stage named
set tree_roots {}
dict for {branch root} $roots {
  dict set tree_roots [$root getName] $branch
}

# Clock port, leaf and tree of a clock pin: the leaf drives the pin, the
# tree is the branch of the first named root above it
proc clock_source {iterm} {
  global tree_roots
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "restitch: [[$iterm getInst] getName] has no clock"
  }
  set leaf ""
  set tree ""
  while {![llength [$net getBTerms]]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "restitch: clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      error "restitch: [$inst getName] ([[$inst getMaster] getName]) on a clock path, not a buffer"
    }
    if {$leaf eq ""} {
      set leaf [$inst getName]
    }
    if {$tree eq "" && [dict exists $tree_roots [$inst getName]]} {
      set tree [dict get $tree_roots [$inst getName]]
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      error "restitch: clock buffer [$inst getName] has no input"
    }
  }
  set port [[lindex [$net getBTerms] 0] getName]
  if {$port ni {core_clk axi_clk}} {
    error "restitch: [[$iterm getInst] getName] is clocked from $port"
  }
  if {$tree eq ""} {
    error "restitch: [[$iterm getInst] getName] is below no root of a register tree"
  }
  return [list $port $leaf $tree]
}

# Scan successor of a net: the scan input, latch input or port that the
# chain goes on to, through any buffers, as {kind object buffers}
proc scan_next {net chain} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq "scan_out\[$chain\]"} {
      lappend found [list port $bterm {}]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "SI"} {
      lappend found [list flop $inst {}]
    } elseif {[string match DLL* $master] && $pin eq "D"} {
      lappend found [list latch $inst {}]
    } elseif {[regexp {^(BUF|HB)} $master] && $pin eq "A"} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        foreach next [scan_next $output $chain] {
          lassign $next kind object buffers
          lappend found [list $kind $object [linsert $buffers 0 $inst]]
        }
      }
    }
  }
  return $found
}

proc only_next {net chain} {
  set found [scan_next $net $chain]
  if {[llength $found] != 1} {
    error "restitch: chain $chain: [llength $found] scan loads behind net [$net getName]"
  }
  return [lindex $found 0]
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Present chains behind the last engine: heads, runs of flops with their
# clock, latches and tails
set last_engine [$block findInst u_engine_3]
if {$last_engine eq "NULL"} {
  error "restitch: u_engine_3 not found"
}
set heads {}
set layouts {}
set flop_source {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set head_pin [$last_engine findITerm "scan_out\[$chain\]"]
  set head [$head_pin getNet]
  if {$head eq "NULL"} {
    error "restitch: u_engine_3/scan_out\[$chain\] has no net"
  }
  lappend heads $head
  set layout [list [list engine [lrange [$head_pin getAvgXY] 1 2]]]
  set run {}
  set run_clock ""
  set net $head
  while 1 {
    lassign [only_next $net $chain] kind object buffers
    if {$kind eq "flop"} {
      set source [clock_source [$object findITerm CLK]]
      dict set flop_source $object $source
      set clock [lindex $source 0]
      if {$run_clock ne "" && $clock ne $run_clock} {
        error "restitch: chain $chain: [$object getName] on $clock in a run on $run_clock"
      }
      set run_clock $clock
      lappend run $object
      set net [[$object findITerm QN] getNet]
      if {$net eq "NULL"} {
        error "restitch: [$object getName] has no net on QN"
      }
      continue
    }
    if {[llength $run]} {
      lappend layout [list run $run_clock $run]
    }
    set run {}
    set run_clock ""
    if {$kind eq "port"} {
      set box [[lindex [$object getBPins] 0] getBBox]
      lappend layout [list port [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]]
      break
    }
    set latch_clock [lindex [clock_source [$object findITerm CLK]] 0]
    if {[lindex $layout end 0] ne "run"} {
      error "restitch: chain $chain: lockup latch [$object getName] follows no run of flops"
    }
    if {[lindex $layout end 1] ne $latch_clock} {
      error "restitch: chain $chain: lockup latch [$object getName] on $latch_clock after a run on [lindex $layout end 1]"
    }
    lappend layout [list latch $object]
    set net [[$object findITerm Q] getNet]
    if {$net eq "NULL"} {
      error "restitch: lockup latch [$object getName] has no net on Q"
    }
  }
  lappend layouts $layout
}

# Every scan flop of the top lies in one of those runs
set flop_count 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr flop_count
    if {![dict exists $flop_source $inst]} {
      error "restitch: [$inst getName] is on no chain behind u_engine_3"
    }
  }
}
if {[dict size $flop_source] != $flop_count} {
  error "restitch: $flop_count scan flops, [dict size $flop_source] on the chains"
}

# Flops of a leaf from the one nearest a point, nearest first
proc leaf_order {points here} {
  set path {}
  while {[llength $points]} {
    set best 0
    set best_distance ""
    set index 0
    foreach point $points {
      set step [distance $here [lrange $point 1 2]]
      if {$best_distance eq "" || $step < $best_distance} {
        set best $index
        set best_distance $step
      }
      incr index
    }
    set point [lindex $points $best]
    set points [lreplace $points $best $best]
    lappend path [lindex $point 0]
    set here [lrange $point 1 2]
  }
  return $path
}

proc centre {points} {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 1]
    incr sum_y [lindex $point 2]
  }
  return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

# Cost of a step between two leaves. A change of tree costs more than any
# wire across the top, so that a run takes each tree's leaves together.
proc leaf_step {a b} {
  set step [distance [lrange $a 0 1] [lrange $b 0 1]]
  if {[lindex $a 2] ne [lindex $b 2]} {
    incr step 10000000
  }
  return $step
}

# Inner flops of a run between its first and last: leaves by the first
# flop's tree, then nearest next, then shortened by reversing stretches of
# the leaf path between the two fixed ends; in each leaf nearest first
proc run_order {first inner last} {
  global flop_source
  set leaf_points {}
  set leaf_tree {}
  foreach inst $inner {
    lassign [dict get $flop_source $inst] - leaf tree
    dict lappend leaf_points $leaf [list $inst {*}[location $inst]]
    dict set leaf_tree $leaf $tree
  }
  set first_tree [lindex [dict get $flop_source $first] 2]
  set last_tree [lindex [dict get $flop_source $last] 2]
  set open {}
  dict for {leaf points} $leaf_points {
    dict set open $leaf [list {*}[centre $points] [dict get $leaf_tree $leaf]]
  }
  set here [list {*}[location $first] $first_tree]
  set path [list [list "" {*}$here]]
  while {[dict size $open]} {
    set best ""
    dict for {leaf point} $open {
      set step [leaf_step $here $point]
      if {$best eq "" || $step < $best} {
        set best $step
        set chosen $leaf
      }
    }
    set here [dict get $open $chosen]
    lappend path [list $chosen {*}$here]
    dict unset open $chosen
  }
  lappend path [list "" {*}[location $last] $last_tree]

  set count [llength $path]
  set improved 1
  while {$improved} {
    set improved 0
    for {set i 1} {$i < $count - 2} {incr i} {
      for {set j [expr {$i + 1}]} {$j < $count - 1} {incr j} {
        set a [lrange [lindex $path [expr {$i - 1}]] 1 3]
        set b [lrange [lindex $path $i] 1 3]
        set c [lrange [lindex $path $j] 1 3]
        set d [lrange [lindex $path [expr {$j + 1}]] 1 3]
        if {[leaf_step $a $c] + [leaf_step $b $d] < [leaf_step $a $b] + [leaf_step $c $d]} {
          set path [concat [lrange $path 0 [expr {$i - 1}]] [lreverse [lrange $path $i $j]] [lrange $path [expr {$j + 1}] end]]
          set improved 1
        }
      }
    }
  }

  set here [location $first]
  set order {}
  foreach node [lrange $path 1 end-1] {
    set flops [leaf_order [dict get $leaf_points [lindex $node 0]] $here]
    set order [concat $order $flops]
    set here [location [lindex $flops end]]
  }
  return $order
}

# Steps of a chain layout in um, as {kind length}: the engine's pin into the
# first flop, flop to flop, into and out of each latch, the last flop into
# the port
proc chain_steps {layout} {
  global dbu
  set steps {}
  set previous ""
  foreach element $layout {
    switch [lindex $element 0] {
      engine {
        set previous [lindex $element 1]
        set previous_kind engine
      }
      port {
        lappend steps [list [expr {$previous_kind eq "latch" ? "latch_out" : "tail"}] \
          [expr {[distance $previous [lindex $element 1]] / double($dbu)}]]
      }
      latch {
        set here [location [lindex $element 1]]
        lappend steps [list latch_in [expr {[distance $previous $here] / double($dbu)}]]
        set previous $here
        set previous_kind latch
      }
      run {
        set kind [expr {$previous_kind eq "flop" ? "flop" : "${previous_kind}_out"}]
        foreach inst [lindex $element 2] {
          set here [location $inst]
          lappend steps [list $kind [expr {[distance $previous $here] / double($dbu)}]]
          set kind flop
          set previous $here
        }
        set previous_kind flop
      }
    }
  }
  return $steps
}

# Longest step of each kind
proc longest_steps {steps} {
  set longest [dict create flop 0.0 engine_out 0.0 latch_in 0.0 latch_out 0.0 tail 0.0]
  foreach step $steps {
    lassign $step kind length
    dict set longest $kind [expr {max([dict get $longest $kind], $length)}]
  }
  return $longest
}

# New layouts, and their steps against the old ones
set new_layouts {}
foreach layout $layouts {
  set new_layout {}
  foreach element $layout {
    if {[lindex $element 0] eq "run" && [llength [lindex $element 2]] > 3} {
      set flops [lindex $element 2]
      set inner [run_order [lindex $flops 0] [lrange $flops 1 end-1] [lindex $flops end]]
      lset element 2 [list [lindex $flops 0] {*}$inner [lindex $flops end]]
    }
    lappend new_layout $element
  }
  lappend new_layouts $new_layout
}

# A flop to flop step has the whole cycle. On release 1.0's tree the longest
# was 171 um, from the north arm of the L down to the south, where one run's
# core_clk_regs leaves lie in both.
set restitch_step_limit 200.0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set before [longest_steps [chain_steps [lindex $layouts $chain]]]
  set after [longest_steps [chain_steps [lindex $new_layouts $chain]]]
  foreach kind {engine_out latch_in latch_out tail} {
    if {[dict get $after $kind] > [dict get $before $kind]} {
      error [format "restitch: chain %d: longest %s step %.1f um, %.1f um before" \
        $chain $kind [dict get $after $kind] [dict get $before $kind]]
    }
  }
  if {[dict get $after flop] > $restitch_step_limit} {
    error [format "restitch: chain %d: a %.1f um step from flop to flop, over %.1f um" \
      $chain [dict get $after flop] $restitch_step_limit]
  }
  puts [format "restitch: chain %d longest steps in um (before, after): flop %.1f %.1f, engine out %.1f %.1f, latch in %.1f %.1f, latch out %.1f %.1f, tail %.1f %.1f" \
    $chain {*}[concat {*}[lmap kind {flop engine_out latch_in latch_out tail} {list [dict get $before $kind] [dict get $after $kind]}]]]
}

# Scan inputs of the moved flops off their nets; buffers that then drive
# nothing go. The first flop of each run keeps its input, and the latches and
# ports theirs.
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
    if {$loads || $driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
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
foreach layout $layouts {
  foreach element $layout {
    if {[lindex $element 0] eq "run" && [llength [lindex $element 2]] > 3} {
      foreach inst [lrange [lindex $element 2] 1 end] {
        set iterm [$inst findITerm SI]
        dict set old_nets [$iterm getNet] 1
        $iterm disconnect
      }
    }
  }
}
set removed 0
foreach net [dict keys $old_nets] {
  remove_unloaded $net
}

# New chains
set order_file [file join [file dirname $::env(OUTPUT)] scan_chains_cts.txt]
set file [open $order_file w]
puts $file "# chain position instance leaf tree"
set leaf_changes 0
set tree_changes 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set position 0
  foreach engine {u_engine_0 u_engine_1 u_engine_2 u_engine_3} {
    puts $file "$chain $position $engine"
    incr position
  }
  foreach element [lindex $new_layouts $chain] {
    switch [lindex $element 0] {
      latch {
        set latch [lindex $element 1]
        lassign [clock_source [$latch findITerm CLK]] - leaf tree
        puts $file "$chain $position [$latch getName] $leaf $tree"
        incr position
      }
      run {
        set flops [lindex $element 2]
        set rewire [expr {[llength $flops] > 3}]
        set previous ""
        set last_leaf ""
        set last_tree ""
        foreach inst $flops {
          if {$rewire && $previous ne ""} {
            [$inst findITerm SI] connect $previous
          }
          set previous [[$inst findITerm QN] getNet]
          lassign [dict get $flop_source $inst] - leaf tree
          if {$last_leaf ne "" && $leaf ne $last_leaf} {
            incr leaf_changes
            if {$tree ne $last_tree} {
              incr tree_changes
            }
          }
          set last_leaf $leaf
          set last_tree $tree
          puts $file "$chain $position [$inst getName] $leaf $tree"
          incr position
        }
      }
    }
  }
  puts $file "$chain $position scan_out\[$chain\]"
}
close $file

puts "restitch: [dict size $flop_source] flops, $leaf_changes leaf changes, $tree_changes of them between trees, $removed buffers removed, order in $order_file"
