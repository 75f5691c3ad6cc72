# tgen_engine clock tree, then setup and hold repair at SS and FF against
# port budgets from the tree's mean arrival
source flow/common.tcl
source flow/engine_settings.tcl
source flow/engine_backend.tcl

set corners {SS FF}
read_corner_views $corners
read_db $::env(INPUT)
read_constraints $flow_sdc
read_parasitics_model
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
set_dont_use $dont_use

set db [ord::get_db]
set block [ord::get_db_block]
set report [file rootname $::env(OUTPUT)].rpt
file delete $report

# SRAM clock pins off the nets that also clock registers. Left on, they get
# a macro tree of their own beside the registers' tree, which clocks them
# well ahead of the registers. The replay store's gate clocks its four
# slices and nothing else, so they stay on it.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  set registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
      incr registers
    }
  }
  if {$registers} {
    lappend macro_clocks $pin [$net getName]
    $pin disconnect
  }
}

clock_tree_synthesis \
  -root_buf $clock_buffer \
  -buf_list $clock_buffer \
  -sink_clustering_enable \
  -repair_clock_nets

# Nets of a clock tree from a net down, through buffers only, and the clock
# pins that they reach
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

proc tree_sinks {net} {
  set sinks {}
  foreach net [tree_nets $net] {
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$iterm isOutputSignal] && ([$master isBlock] || [string match SDFH* [$master getName]])} {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

# An SRAM taken off its net gets a copy of its clock gate, on the same
# enables, beside its clock pin
set count 0
foreach {pin name} $macro_clocks {
  set gate [[[$block findNet $name] getFirstOutput] getInst]
  set copy [odb::dbInst_create $block [$gate getMaster] sram_clock_gate_$count]
  foreach input {ENA SE} {
    [$copy findITerm $input] connect [[$gate findITerm $input] getNet]
  }
  [$copy findITerm CLK] connect [[$gate findITerm CLK] getNet]
  set net [odb::dbNet_create $block sram_clock_$count]
  $net setSigType CLOCK
  [$copy findITerm GCLK] connect $net
  $pin connect $net
  lassign [$pin getAvgXY] found x y
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  incr count
}
detailed_placement

# Clock gates with their sinks, and the nets of the ungated tree
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    dict set gates [$inst findITerm CLK] [tree_sinks [[$inst findITerm GCLK] getNet]]
  }
}
set ungated {}
foreach net [tree_nets [[$block findBTerm core_clk] getNet]] {
  if {[$net getFirstOutput] ne "NULL"} {
    lappend ungated $net
  }
}

# Latest arrival at SS of an instance pin, and the mean over some pins with
# parasitics estimated afresh, in ps
proc arrival {iterm} {
  set name [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
  return [get_property [get_pins $name] arrival_max_rise]
}

proc mean_arrival {pins} {
  estimate_parasitics -placement
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [arrival $pin]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# A gate's clock pin on the net of the ungated tree that brings its sinks
# nearest the target. The nets are ranked by their own arrival plus the
# delay from the gate's first net to its sinks, and the few best are tried.
proc balance_gate {tap pins target} {
  global ungated clock_tap_tries
  set first [$tap getNet]
  set start [mean_arrival $pins]
  set delay [expr {$start - [arrival [$first getFirstOutput]]}]
  set ranked {}
  foreach net $ungated {
    lappend ranked [list [expr {abs([arrival [$net getFirstOutput]] + $delay - $target)}] $net]
  }
  set best $first
  set best_error [expr {abs($start - $target)}]
  foreach entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$clock_tap_tries - 1}]] {
    set net [lindex $entry 1]
    $tap disconnect
    $tap connect $net
    set error [expr {abs([mean_arrival $pins] - $target)}]
    if {$error < $best_error} {
      set best $net
      set best_error $error
    }
  }
  $tap disconnect
  $tap connect $best
  puts [format "cts: %s on %s, %d sinks at %.1f ps for a target of %.1f ps" \
    [[$tap getInst] getName] [$best getName] [llength $pins] [mean_arrival $pins] $target]
}

# Port budgets from the mean arrival of the built tree
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $flow_sdc

# Each gate of SRAMs on the net that brings them that much ahead of the
# registers' mean
set target [expr {[mean_clock_arrival core_clk SS] - $sram_clock_lead}]
dict for {tap pins} $gates {
  if {[[[[lindex $pins 0] getInst] getMaster] isBlock]} {
    balance_gate $tap $pins $target
  }
}

estimate_parasitics -placement
report_clock_arrival $corners $report
report_corners $corners $report "tree"

# Chains in the tree's order
source flow/engine_restitch.tcl
estimate_parasitics -placement
report_corners $corners $report "restitched"

# Setup, then hold at both corners, twice, since legalization moves the
# tree's cells too. Hold buffers are LVT, since SLVT would only take more of
# them.
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
foreach round {1 2} {
  set_dont_use [get_lib_cells *_ASAP7_75t_SL]
  unset_dont_use [get_lib_cells $hold_delay_cells]
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
  unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
  set_dont_use $dont_use
  detailed_placement
  estimate_parasitics -placement
}
check_placement -verbose

# Hold buffers, and those among them whose fanout reaches an SRAM pin
# through hold buffers only
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
    dict set added $inst 1
  }
}
proc reaches_macro {inst} {
  global added
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    set load [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[[$load getMaster] isBlock] || ([dict exists $added $load] && [reaches_macro $load])} {
      return 1
    }
  }
  return 0
}
set at_macros 0
foreach inst [dict keys $added] {
  incr at_macros [reaches_macro $inst]
}
puts "cts: [dict size $added] hold buffers, $at_macros of them before SRAM inputs"

report_clock_arrival $corners $report
report_corners $corners $report "repaired"
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_cells cts

# Supply pins of the cells added here
global_connect

write_db $::env(OUTPUT)
