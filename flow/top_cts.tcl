# tgen_top clock trees: registers of both clocks, the engines at their own
# insertion, the SRAMs on the register tree, then setup and hold repair at SS
# and FF against port budgets from the trees' mean arrival
source flow/common.tcl
source flow/top_settings.tcl
source flow/top_backend.tcl

set corners {SS FF}
read_top_views $corners
read_db $::env(INPUT)
read_constraints $flow_sdc
read_parasitics_model
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
set_dont_use $dont_use

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [file rootname $::env(OUTPUT)].rpt
file delete $report

# Engine and SRAM clock pins off the tree. Left on, the tree builder puts
# them on one macro tree of their own, clocks the SRAMs well ahead of the
# registers and the engines' flops well behind them.
set engine_pins {}
set sram_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[$master getName] eq "tgen_engine"} {
    set pin [$inst findITerm core_clk]
    lappend engine_pins $pin
  } else {
    set pin [$inst findITerm clk]
    lappend sram_pins $pin
  }
  if {[[$pin getNet] getName] ne "core_clk"} {
    error "cts: [$inst getName] is not clocked by core_clk"
  }
  $pin disconnect
}

# Lockup latches off the tree too: the tree builder takes them for no sink
# and leaves them on the long wire from the port
set latch_pins {}
foreach inst [$block getInsts] {
  if {[string match DLL* [[$inst getMaster] getName]]} {
    set pin [$inst findITerm CLK]
    set ports [[$pin getNet] getBTerms]
    if {[llength $ports] != 1} {
      error "cts: lockup latch [$inst getName] is not on a clock port's net"
    }
    lappend latch_pins $pin [[lindex $ports 0] getName]
    $pin disconnect
  }
}

# The registers in the region under the notch, east of the engine columns,
# hang on a tap of their own at their centroid, and the tree builder builds
# their tree from there; the other core_clk registers keep the port's net.
# On one tree for all, run 8's level-6 buffers for the region stood in the
# column channel and drove leaves 110 um east across engine 2, where M6 is
# the only horizontal layer, and their nets detoured through the channel
# between the engine rows: hold read -77.2 ps at SS and -84.0 ps at FF on the
# first global route. With the tap, a trial from the same placement read
# -0.7 and -7.5 ps there.
set east_edge 0
foreach pin $engine_pins {
  set east_edge [expr {max($east_edge, [[[$pin getInst] getBBox] xMax])}]
}
set east_edge [expr {$east_edge + round($halo * $dbu)}]
set east_net [odb::dbNet_create $block core_clk_east]
$east_net setSigType CLOCK
set tap [odb::dbInst_create $block [$db findMaster $clock_buffer] core_clk_east_tap]
set east {}
set sum_x 0.0
set sum_y 0.0
foreach iterm [[$block findNet core_clk] getITerms] {
  lassign [[$iterm getInst] getLocation] x y
  if {$x > $east_edge} {
    lappend east $iterm
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
}
[$tap findITerm A] connect [$block findNet core_clk]
[$tap findITerm Y] connect $east_net
foreach iterm $east {
  $iterm disconnect
  $iterm connect $east_net
}
$tap setLocation [expr {round($sum_x / [llength $east])}] [expr {round($sum_y / [llength $east])}]
$tap setPlacementStatus PLACED
detailed_placement
puts "cts: [llength $east] registers on core_clk_east_tap at [$tap getLocation]"

clock_tree_synthesis \
  -root_buf $clock_buffer \
  -buf_list $clock_buffer \
  -sink_clustering_enable \
  -repair_clock_nets

set ::clock_tree_built 1
read_constraints $flow_sdc

# The root of each register tree, the one load of its port
proc root_of {port} {
  global block
  set loads {}
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] != 1} {
    error "cts: $port drives [llength $loads] cells after the tree, expected its root buffer"
  }
  return [lindex $loads 0]
}
# The tree builder takes the tap for a macro on core_clk and builds the
# other registers' tree below a root of its own, which drives core_clk_regs
set regs [$block findNet core_clk_regs]
if {$regs eq "NULL"} {
  error "cts: the tree builder made no core_clk_regs net"
}
set roots [dict create axi [root_of axi_clk] core [[$regs getFirstOutput] getInst] core_east $tap]

# Nets of a clock tree from a net down, through buffers only
proc tree_nets {net} {
  set nets {}
  set open [list $net]
  while {[llength $open]} {
    set open [lassign $open net]
    lappend nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL"} {
          lappend open $next
        }
      }
    }
  }
  return $nets
}

# Tree nets that feed further tree buffers. A dummy load drives nothing.
proc feeds_tree {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set next [[$inst findITerm Y] getNet]
      if {$next ne "NULL" && [llength [$next getITerms]] > 1} {
        return 1
      }
    }
  }
  return 0
}

# Leaf nets of each register tree, and the registers left on a branch net.
# The tree builder gives a cluster of one sink no leaf buffer: in run 7
# u_event_log.event_valid[1]_reg hung on a 141 um branch net, which the
# router then took for a leaf and put half on M2 and M3, and its clock pin
# saw 173 ps of slew at TT.
set strays {}
set leaves {}
foreach {branch port} {core core_clk axi axi_clk core_east core_clk} {
  if {![dict exists $leaves $port]} {
    dict set leaves $port {}
  }
  foreach net [tree_nets [[[dict get $roots $branch] findITerm Y] getNet]] {
    set sinks {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [regexp {^(SDF|DFF|DLL)} [[[$iterm getInst] getMaster] getName]]} {
        lappend sinks $iterm
      }
    }
    if {![llength $sinks]} {
      continue
    }
    if {[feeds_tree $net]} {
      foreach iterm $sinks {
        lappend strays $iterm $port
      }
    } else {
      lassign [[$net getFirstOutput] getAvgXY] found x y
      dict lappend leaves $port [list $net $x $y]
    }
  }
}

# The leaf net of a clock whose driver lies nearest to a pin
proc nearest_leaf {pin port} {
  global leaves
  lassign [[$pin getInst] getLocation] pin_x pin_y
  set best ""
  foreach leaf [dict get $leaves $port] {
    lassign $leaf net x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set chosen $net
    }
  }
  return $chosen
}

set latches 0
foreach {pin port} $latch_pins {
  $pin connect [nearest_leaf $pin $port]
  incr latches
}
puts "cts: $latches lockup latches on the register trees"

foreach {pin port} $strays {
  $pin disconnect
  $pin connect [nearest_leaf $pin $port]
}
puts "cts: [expr {[llength $strays] / 2}] registers moved from branch nets to leaves"

# Latest arrival at SS of a pin, and the mean over some pins with parasitics
# estimated afresh, in ps
proc sta_pin {iterm} {
  return [get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
}

proc arrival {iterm} {
  return [get_property [sta_pin $iterm] arrival_max_rise]
}

proc mean_arrival {pins} {
  estimate_parasitics -placement
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc legalize {} {
  detailed_placement
  estimate_parasitics -placement
}

# Engines: one buffer beside each engine's clock pin, fed from the port, and
# repeaters on the long wires to them. Run 6 had one buffer at the middle of
# the four pins, which left 423 to 520 ps of slew at the pins at global
# routing, against the 320 ps limit.
set engine_branches {}
foreach pin $engine_pins {
  set engine [[$pin getInst] getName]
  lassign [$pin getAvgXY] found x y
  set net [odb::dbNet_create $block ${engine}_clock]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block [$db findMaster $clock_buffer] ${engine}_clock_buffer]
  [$buffer findITerm A] connect [[$block findBTerm core_clk] getNet]
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $pin connect $net
  dict set roots $engine $buffer
  lappend engine_branches $engine $pin
}

repair_clock_nets
legalize

# Branches to align: the registers of each clock, and the engines, whose
# flops come their own insertion after the pin
set insertion [engine_insertion SS]
set west_pins {}
set east_pins {}
foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
  lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
  if {$x > $east_edge} {
    lappend east_pins $pin
  } else {
    lappend west_pins $pin
  }
}
set branches [dict create \
  core [list $west_pins 0] \
  core_east [list $east_pins 0] \
  axi [list [all_registers -clock [get_clocks axi_clk] -clock_pins] 0]]
foreach {engine pin} $engine_branches {
  dict set branches $engine [list [sta_pin $pin] $insertion]
}

proc branch_arrival {branch} {
  global branches
  lassign [dict get $branches $branch] pins offset
  return [expr {[mean_arrival $pins] + $offset}]
}

# Each branch that comes early gets delay buffers in front of it, one at a
# time, until the next would take it further from the latest branch than it
# is
set target 0
dict for {branch entry} $branches {
  set time [branch_arrival $branch]
  puts [format "cts: %s at %.1f ps" $branch $time]
  set target [expr {max($target, $time)}]
}
dict for {branch root} $roots {
  set delays 0
  while 1 {
    set before [branch_arrival $branch]
    set input [$root findITerm A]
    set net [$input getNet]
    lassign [$input getAvgXY] found x y
    set delay [odb::dbInst_create $block [$db findMaster $clock_delay_buffer] clock_delay_${branch}_$delays]
    set middle [odb::dbNet_create $block clock_delay_${branch}_$delays]
    $middle setSigType CLOCK
    $input disconnect
    $input connect $middle
    [$delay findITerm A] connect $net
    [$delay findITerm Y] connect $middle
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    set after [branch_arrival $branch]
    if {abs($target - $after) >= abs($target - $before)} {
      $input disconnect
      $input connect $net
      odb::dbInst_destroy $delay
      odb::dbNet_destroy $middle
      break
    }
    set root $delay
    incr delays
  }
  legalize
  puts [format "cts: %s at %.1f ps after %d delay buffers, for %.1f ps" $branch [branch_arrival $branch] $delays $target]
}

# SRAMs on the core_clk register tree, on the net that brings each nearest
# sram_clock_lead ahead of the registers' mean. Nets are ranked by their
# driver's arrival, among those whose driver lies near the pin.
set ungated [concat [tree_nets [[[dict get $roots core] findITerm Y] getNet]] \
  [tree_nets [[[dict get $roots core_east] findITerm Y] getNet]]]
set sram_target [expr {[branch_arrival core] - $sram_clock_lead}]
set reach [expr {round($sram_clock_reach * $dbu)}]
foreach pin $sram_pins {
  lassign [$pin getAvgXY] found pin_x pin_y
  set ranked {}
  foreach net $ungated {
    set driver [$net getFirstOutput]
    lassign [$driver getAvgXY] found x y
    if {abs($x - $pin_x) + abs($y - $pin_y) <= $reach} {
      lappend ranked [list [expr {abs([arrival $driver] - $sram_target)}] $net]
    }
  }
  if {![llength $ranked]} {
    error "cts: no tree net within $sram_clock_reach um of [[$pin getInst] getName]"
  }
  set best ""
  foreach entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$clock_tap_tries - 1}]] {
    set net [lindex $entry 1]
    $pin connect $net
    set error [expr {abs([mean_arrival [list [sta_pin $pin]]] - $sram_target)}]
    $pin disconnect
    if {$best eq "" || $error < $best_error} {
      set best $net
      set best_error $error
    }
  }
  $pin connect $best
  puts [format "cts: %s on %s at %.1f ps for a target of %.1f ps" [[$pin getInst] getName] [$best getName] \
    [mean_arrival [list [sta_pin $pin]]] $sram_target]
}

estimate_parasitics -placement
report_clock_arrival $corners $report
report_corners $corners $report "tree"

# Chains in the trees' order
source flow/top_restitch.tcl
legalize
report_corners $corners $report "restitched"

# Setup, then hold at both corners, twice, since legalization moves the
# tree's cells too. Hold buffers are LVT, since SLVT would only take more of
# them, and the delay cells are allowed.
#
# Hold is repaired here to the global-route stage's aim (its margin plus the
# shift that hold takes from the estimates to extraction), not
# to the settings' 6 ps: on run 9's tree, repaired here to 6 ps, the first
# global route left 4,637 endpoints under that aim at FF (4,161 of them scan
# inputs, 2,735 under 16 ps, 65 under 0); at global routing, which
# reroutes incrementally after every buffer, run 8's repair of 4,953 such
# endpoints had not ended after 95 minutes. Placement's estimates repair
# them in minutes; global routing then repairs what its routes make worse.
set cts_hold_margin [expr {$route_hold_margin + 6}]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal
repair_lockup_hold $cts_hold_margin BUFx2_ASAP7_75t_L -placement
legalize
estimate_parasitics -placement
foreach round {1 2} {
  set_dont_use [get_lib_cells *_ASAP7_75t_SL]
  unset_dont_use [get_lib_cells $hold_delay_cells]
  repair_timing -hold -hold_margin $cts_hold_margin -setup_margin $setup_margin
  unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
  set_dont_use $dont_use
  legalize
}
check_placement -verbose

dict for {branch entry} $branches {
  puts [format "cts: %s at %.1f ps" $branch [branch_arrival $branch]]
}
report_clock_arrival $corners $report
report_corners $corners $report "repaired"
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_top_cells cts

# Supply pins of the cells added here
global_connect

write_db $::env(OUTPUT)
