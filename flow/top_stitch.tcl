# tgen_top scan chains, sourced after global placement. Each chain runs from
# scan_in through the four engines in link order, then through the top's own
# flops by location to scan_out.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lockup_master [$db findMaster $scan_lockup_cell]

proc centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_centre {bterm} {
  return [centre [lindex [$bterm getBPins] 0]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Clock port behind a clock pin, before the tree is built
proc clock_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  set ports [$net getBTerms]
  if {[llength $ports] != 1} {
    error "stitch: the clock of [$inst getName] is not a port's net"
  }
  return [[lindex $ports 0] getName]
}

# Buffers that the placer's repair put on a gap, taken out, since the chain
# is rebuilt through the top's flops and repaired after
proc unbuffer {sink net} {
  set buffers {}
  set here [$sink getNet]
  while {$here ne $net} {
    if {$here eq "NULL"} {
      error "stitch: [$sink getName] is not connected"
    }
    set driver [$here getFirstOutput]
    if {[llength [$here getITerms]] + [llength [$here getBTerms]] != 2 || $driver eq "NULL"
        || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      error "stitch: [$here getName] is not a buffered stretch of a scan connection"
    }
    lappend buffers [$driver getInst] $here
    set here [[[$driver getInst] findITerm A] getNet]
  }
  $sink disconnect
  $sink connect $net
  foreach {inst stretch} $buffers {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $stretch
  }
}

# Ends of each gap: the port or the engine pin that drives it and the one that
# loads it, which the RTL joins by a net of their own
set engines {}
for {set link 0} {$link < 4} {incr link} {
  set inst [$block findInst u_engine_$link]
  if {$inst eq "NULL"} {
    error "stitch: u_engine_$link not found"
  }
  lappend engines $inst
}
set gaps [expr {[llength $engines] + 1}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  for {set gap 0} {$gap < $gaps} {incr gap} {
    if {$gap == 0} {
      set source [$block findBTerm "scan_in\[$chain\]"]
      set from [port_centre $source]
    } else {
      set source [[lindex $engines [expr {$gap - 1}]] findITerm "scan_out\[$chain\]"]
      set from [lrange [$source getAvgXY] 1 2]
    }
    if {$gap == $gaps - 1} {
      set sink [$block findBTerm "scan_out\[$chain\]"]
      set to [port_centre $sink]
    } else {
      set sink [[lindex $engines $gap] findITerm "scan_in\[$chain\]"]
      set to [lrange [$sink getAvgXY] 1 2]
    }
    set net [$source getNet]
    if {$net eq "NULL"} {
      error "stitch: gap $gap of chain $chain has no net at its source"
    }
    if {$gap < $gaps - 1} {
      dict set ends $chain $gap [list $source $from $sink $to $net]
      continue
    }
    if {[$sink getNet] ne $net} {
      unbuffer $sink $net
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] != 2} {
      error "stitch: gap $gap of chain $chain is not a net between its two ends alone"
    }
    dict set ends $chain $gap [list $source $from $sink $to $net]
  }
}

# Every flop goes to the last gap, between engine 3 and scan_out. A flop
# cut into an earlier gap rewires an engine's scan input, which equivalence
# with the RTL cannot name as inserted (run 7: 28 such pins), so the engines
# stay chained as the RTL joins them and the top's flops end each chain.
set last [expr {$gaps - 1}]
for {set gap 0} {$gap < $gaps} {incr gap} {
  dict set members $gap {}
}
set count 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    error "stitch: [$inst getName] already has its scan input connected"
  }
  dict lappend members $last [list $inst {*}[centre $inst] [clock_of $inst]]
  incr count
}

# A path from a point through some flops by nearest neighbour
proc nearest_path {start flops} {
  set path {}
  set here $start
  while {[llength $flops]} {
    set best -1
    set index 0
    foreach flop $flops {
      set step [distance $here [lrange $flop 1 2]]
      if {$best < 0 || $step < $best} {
        set best $step
        set chosen $index
      }
      incr index
    }
    set flop [lindex $flops $chosen]
    set flops [lreplace $flops $chosen $chosen]
    lappend path $flop
    set here [lrange $flop 1 2]
  }
  return $path
}

# Each gap's flops in eight parts of equal count, in bands across the longer
# side of their spread, one part a chain. In each part the core_clk flops
# come first and the axi_clk flops after them, so that a chain changes clock
# at most twice in a gap. The last gap is ordered back from scan_out, so that
# its last flop lies nearest the port, which has half the cycle as output
# delay.
dict for {gap flops} $members {
  set parts {}
  if {[llength $flops]} {
    set xs [lsort -integer [lmap flop $flops {lindex $flop 1}]]
    set ys [lsort -integer [lmap flop $flops {lindex $flop 2}]]
    set axis [expr {[lindex $ys end] - [lindex $ys 0] > [lindex $xs end] - [lindex $xs 0] ? 2 : 1}]
    set flops [lsort -integer -index $axis $flops]
  }
  set total [llength $flops]
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set part [lrange $flops [expr {$chain * $total / $scan_chains}] [expr {($chain + 1) * $total / $scan_chains - 1}]]
    lassign [dict get $ends $chain $gap] source from sink to
    set core {}
    set axi {}
    foreach flop $part {
      if {[lindex $flop 3] eq "axi_clk"} {
        lappend axi $flop
      } else {
        lappend core $flop
      }
    }
    if {$gap < $gaps - 1} {
      set path [nearest_path $from $core]
      set here [expr {[llength $path] ? [lrange [lindex $path end] 1 2] : $from}]
      set path [concat $path [nearest_path $here $axi]]
    } else {
      set path [lreverse [nearest_path $to $axi]]
      set here [expr {[llength $path] ? [lrange [lindex $path 0] 1 2] : $to}]
      set path [concat [lreverse [nearest_path $here $core]] $path]
    }
    dict set parts $chain $path
  }
  dict set members $gap $parts
}

# Net on an output pin, made if the pin has none
proc output_net {inst pin name} {
  global block
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# A negative-level latch on the clock of the stage before it, placed beside
# that stage: it holds the bit through the high phase, so the next clock
# domain captures it with half a cycle of hold to spare
proc lockup {chain position previous clock place} {
  global block lockup_master lockups
  set latch [odb::dbInst_create $block $lockup_master scan_lockup_${chain}_$position]
  [$latch findITerm D] connect $previous
  [$latch findITerm CLK] connect [[$block findBTerm $clock] getNet]
  $latch setLocation [lindex $place 0] [lindex $place 1]
  $latch setPlacementStatus PLACED
  incr lockups
  return [output_net $latch Q scan_lockup_${chain}_${position}_q]
}

set order_file [file join [file dirname $::env(OUTPUT)] scan_chains.txt]
set order [open $order_file w]
puts $order "# chain position instance (engines, lockup latches and the top's flops)"
set lockups 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set position 0
  set length 0
  set longest 0
  set flops 0
  for {set gap 0} {$gap < $gaps} {incr gap} {
    lassign [dict get $ends $chain $gap] source from sink to net
    set part [dict get $members $gap $chain]
    if {$gap > 0} {
      puts $order "$chain $position [[lindex $engines [expr {$gap - 1}]] getName]"
      incr position
    }
    if {![llength $part]} {
      continue
    }

    # Body: the net from the gap's source into the first SI, each QN into
    # the next SI, and a lockup latch wherever the clock changes. The scan_in
    # port is no clock domain, so a chain's first flop takes it directly: a
    # latch there closed on a late core_clk leaf and missed hold against the
    # port by up to 220 ps.
    set previous $net
    set clock core_clk
    if {$gap == 0} {
      set clock [lindex $part 0 3]
    }
    set here $from
    foreach flop $part {
      lassign $flop inst x y flop_clock
      if {$flop_clock ne $clock} {
        set previous [lockup $chain $position $previous $clock $here]
        puts $order "$chain $position scan_lockup_${chain}_$position"
        incr position
      }
      [$inst findITerm SI] connect $previous
      set previous [output_net $inst QN scan_chain_${chain}_$position]
      set step [distance $here [list $x $y]]
      set length [expr {$length + $step}]
      set longest [expr {max($longest, $step)}]
      set here [list $x $y]
      set clock $flop_clock
      puts $order "$chain $position [$inst getName]"
      incr position
      incr flops
    }

    # Tail: the engine or the port after the gap is on core_clk
    if {$clock ne "core_clk"} {
      set previous [lockup $chain $position $previous $clock $here]
      puts $order "$chain $position scan_lockup_${chain}_$position"
      incr position
    }
    $sink disconnect
    $sink connect $previous
    set length [expr {$length + [distance $here $to]}]
  }
  puts [format "stitch: chain %d, %d top flops, %.1f um of chain in the top, longest step %.1f um" \
    $chain $flops [expr {double($length) / $dbu}] [expr {double($longest) / $dbu}]]
}
close $order
set summary {}
dict for {gap parts} $members {
  set sum 0
  dict for {chain part} $parts {
    incr sum [llength $part]
  }
  lappend summary "gap $gap: $sum"
}
puts "stitch: $count top flops in $scan_chains chains ([join $summary {, }]), $lockups lockup latches, order in $order_file"
