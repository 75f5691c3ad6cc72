# tgen_top hold-cell recovery on the routed ECO database
#
# Each hold cell's delay and the hold slack through it come from one flat
# session for each corner and sign-off mode (flow/top_hold_slack.tcl,
# TOP_SLACK_TABLES). A cell goes while the paths through it keep the margin
# in every session after the delays of the cells removed so far on those
# paths, as in the engine's recovery; port paths stay in the count, since
# the flat sessions read them as sign-off's flat timing does. The lockup
# latches stay. The nets of the removed cells are joined and rerouted.
source flow/common.tcl
source flow/top_settings.tcl
source flow/top_backend.tcl

set corners {SS TT FF}
read_top_views $corners
read_db $::env(INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set recover [file rootname $::env(OUTPUT)]
set record $recover.rpt
file delete $record
proc log {line} {
  set file [open $::record a]
  puts $file $line
  close $file
  puts "recover: $line"
}

# Hold cells: repair_timing's buffers and the lockup repair's
set hold_pattern {^(hold[0-9]+|scan_lockup_[0-9]+_[0-9]+_hold_[0-9]+_[0-9]+)$}
set holds {}
set latches 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp $hold_pattern $name]} {
    dict set holds $name $inst
  } elseif {[regexp {^scan_lockup_[0-9]+_[0-9]+$} $name]} {
    incr latches
  }
}

# Slack tables, in ps
set sessions {}
set delays {}
set slacks {}
foreach table $::env(SLACK_TABLES) {
  set session [file rootname [file tail $table]]
  lappend sessions $session
  set file [open $table]
  gets $file header
  if {$header ne "cell\tdelay\tslack"} {
    error "recover: $table has no slack table header"
  }
  while {[gets $file line] >= 0} {
    lassign [split $line "\t"] name delay slack
    if {![string is double -strict $delay] || !([string is double -strict $slack] || $slack eq "inf")} {
      error "recover: unreadable line in $table: $line"
    }
    if {![dict exists $holds $name]} {
      error "recover: $table names $name, which is no hold cell of the database"
    }
    dict set delays $session $name $delay
    dict set slacks $session $name [expr {$slack eq "inf" ? 1e6 : $slack}]
  }
  close $file
  if {[dict size [dict get $delays $session]] != [dict size $holds]} {
    error "recover: $table has [dict size [dict get $delays $session]] hold cells, the database [dict size $holds]"
  }
}

# Hold cells in each cell's combinational fan-out, up to registers,
# latches, clock gates, SRAMs, engines and ports. The engines' views have
# no combinational arc, so no path runs through an engine.
proc sequential {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(SDF|DFF|DLL|DHL|ICG)} [$master getName]]}]
}
proc fanout_holds {start} {
  global holds
  set found {}
  set seen {}
  set open [list [[$start findITerm Y] getNet]]
  while {[llength $open]} {
    set open [lassign $open net]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[sequential $inst]} {
        continue
      }
      if {[dict exists $holds [$inst getName]]} {
        dict set found [$inst getName] 1
      }
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          lappend open [$other getNet]
        }
      }
    }
  }
  return [dict keys $found]
}
set shared {}
dict for {name inst} $holds {
  dict lappend shared $name $name
}
dict for {name inst} $holds {
  foreach other [fanout_holds $inst] {
    dict lappend shared $name $other
    dict lappend shared $other $name
  }
}

# Selection, shortest delay first. A cell's budget is the least hold slack
# through it less the margin and the delays of the removed cells on its
# paths; a cell goes only while its budget covers its own delay.
set recovery_hold_margin 10.0
set budget {}
foreach session $sessions {
  dict for {name slack} [dict get $slacks $session] {
    dict set budget $session $name [expr {$slack - $recovery_hold_margin}]
  }
}
set order [lsort -real -index 1 [lmap name [dict keys $holds] {
  list $name [tcl::mathfunc::max {*}[lmap session $sessions {dict get $delays $session $name}]]
}]]
# A cell that drives a port stays: its net carries the port's name, which
# the joined net would lose
set removed {}
set at_ports 0
foreach entry $order {
  set name [lindex $entry 0]
  if {[llength [[[[dict get $holds $name] findITerm Y] getNet] getBTerms]]} {
    incr at_ports
    continue
  }
  set fits 1
  foreach session $sessions {
    if {[dict get $budget $session $name] < [dict get $delays $session $name]} {
      set fits 0
      break
    }
  }
  if {!$fits} {
    continue
  }
  foreach session $sessions {
    set delay [dict get $delays $session $name]
    foreach other [lsort -unique [dict get $shared $name]] {
      dict set budget $session $other [expr {[dict get $budget $session $other] - $delay}]
    }
  }
  dict set removed $name 1
}

# Class of each hold cell, as the hold-cell report names them: port path
# (between a port or an engine pin and the first register), else the first
# of SRAM input, scan input, flop data and other among the ends that it
# reaches through hold cells and plain buffers
proc trace_cone {nets forward} {
  set cells {}
  set open $nets
  set seen {}
  while {[llength $open]} {
    set open [lassign $open net]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] == $forward} {
        continue
      }
      set inst [$iterm getInst]
      if {[dict exists $cells $inst] || [sequential $inst]} {
        continue
      }
      dict set cells $inst 1
      foreach other [$inst getITerms] {
        if {[$other getSigType] in {POWER GROUND} || [$other getNet] eq "NULL"} {
          continue
        }
        if {[$other isOutputSignal] == $forward} {
          lappend open [$other getNet]
        }
      }
    }
  }
  return $cells
}
set clocks {core_clk axi_clk}
set from_nets {}
set to_nets {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getName] in $clocks || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getIoType] eq "INPUT"} {
    lappend from_nets $net
  } else {
    lappend to_nets $net
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "tgen_engine"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getName] in $clocks || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      lappend from_nets $net
    } else {
      lappend to_nets $net
    }
  }
}
set port_cells [dict merge [trace_cone $from_nets 1] [trace_cone $to_nets 0]]

proc hold_class {inst} {
  global holds port_cells
  if {[dict exists $port_cells $inst]} {
    return port
  }
  set found {}
  set open [list $inst]
  set seen {}
  while {[llength $open]} {
    set open [lassign $open here]
    if {[dict exists $seen $here]} {
      continue
    }
    dict set seen $here 1
    set net [[$here findITerm Y] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[dict exists $holds [$load getName]] || ([string match BUF* $master] && $pin eq "A")} {
        lappend open $load
      } elseif {[string match fakeram* $master]} {
        dict set found sram 1
      } elseif {($pin eq "SI" && [string match SDF* $master]) || ($pin eq "D" && [string match DLL* $master])} {
        dict set found scan 1
      } elseif {$pin eq "D" && [regexp {^(SDF|DFF)} $master]} {
        dict set found data 1
      } else {
        dict set found other 1
      }
    }
    if {[llength [$net getBTerms]]} {
      return port
    }
  }
  foreach class {sram scan data other} {
    if {[dict exists $found $class]} {
      return $class
    }
  }
  return other
}
set classes {port "port path" sram "SRAM input" scan "scan input" data "flop data" other "other"}
set tally {}
dict for {name inst} $holds {
  set origin [expr {[string match hold* $name] ? "repair" : "lockup"}]
  set class [hold_class $inst]
  dict incr tally $class,$origin,all
  if {[dict exists $removed $name]} {
    dict incr tally $class,$origin,removed
  }
}
proc tally {key} {
  return [expr {[dict exists $::tally $key] ? [dict get $::tally $key] : 0}]
}

proc cell_area {} {
  global block dbu fill_cells
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] in $fill_cells} {
      continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}
set area_before [cell_area]
log [format "%d hold cells, %d lockup latches and %d cells at ports kept, %d cells to remove at a margin of %.1f ps in %s" \
  [dict size $holds] $latches $at_ports [dict size $removed] $recovery_hold_margin [join $sessions {, }]]
log [format "%-12s %9s %9s %9s %9s" class "hold" "removed" "lockup" "removed"]
foreach {class title} $classes {
  log [format "%-12s %9d %9d %9d %9d" $title [tally $class,repair,all] [tally $class,repair,removed] \
    [tally $class,lockup,all] [tally $class,lockup,removed]]
}

# Timing before, with the flow's constraints (both modes, scan_en free) on
# the ECO stage's parasitics
set ::clock_tree_built 1
read_constraints $flow_sdc
foreach corner $corners {
  read_spef -corner $corner $::env(SPEF)
}
proc worst {side} {
  return [lmap corner $::corners {format %.1f [expr {[sta::worst_slack_scene [sta::find_scene $corner] $side] * 1e12}]}]
}
log "before: setup at SS, TT, FF [worst max] ps; hold [worst min] ps"

# Every other cell keeps its place and master
set places {}
foreach inst [$block getInsts] {
  if {![dict exists $removed [$inst getName]]} {
    dict set places [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
}

# Global routes for the joined nets
set start [clock seconds]
set_thread_count 8
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
set_global_routing_layer_adjustment M2-M5 $global_route_adjustment
set_global_routing_layer_adjustment M6-M7 0
global_route -start_incremental {*}$global_route_timing

# Each removed cell's loads move onto its input net, whose wires go
set joined {}
foreach name [dict keys $removed] {
  set inst [dict get $holds $name]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if {[llength [$output getBTerms]]} {
    error "recover: $name drives a port"
  }
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads $iterm
    }
  }
  odb::dbInst_destroy $inst
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbNet_destroy $output
  dict set joined [$input getName] $input
}
foreach net [dict values $joined] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental {*}$global_route_timing
log [format "%d nets joined and rerouted" [dict size $joined]]

# A halo of 0.1 um on M4 to M7 along the notch while the router runs, as in
# the ECO stage: the deck wants 0.072 um beside the notch's wide shape, and
# the router alone left 0.071 um there
set notch {}
set die [$block getDieArea]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M6" && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
    lappend notch [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[llength $notch] != 1} {
  error "recover: expected one M6 obstruction over the notch, found [llength $notch]"
}
lassign [lindex $notch 0] x0 y0 x1 y1
set halo [expr {round(0.1 * $dbu)}]
set halos {}
foreach layer {M4 M5 M6 M7} {
  lappend halos [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    [expr {$x0 - $halo}] [expr {$y0 - $halo}] $x1 $y1]
}

# Detailed routing. The router takes up the whole block again, not only the
# joined nets.
set violations ${recover}_drc.rpt
detailed_route -output_drc $violations -drc_report_iter_step 10 -verbose 1
set_thread_count 4
foreach obstruction $halos {
  odb::dbObstruction_destroy $obstruction
}
set count 0
if {[file exists $violations]} {
  set file [open $violations]
  set count [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
log [format "route: %d min, %d detailed route violations" [expr {([clock seconds] - $start + 30) / 60}] $count]
if {$count} {
  write_db ${recover}_violations.odb
  error "recover: $count violations remain, see $violations"
}

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places $name]
      || [dict get $places $name] ne [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} {
    incr moved
  }
}
if {$moved || [llength [$block getInsts]] != [dict size $places]} {
  error "recover: $moved cells moved, changed or added besides the removals"
}

filler_placement $fill_cells
global_connect
check_placement -verbose
set area_after [cell_area]
log [format "cell area %.1f -> %.1f um2 (%.1f um2 less)" $area_before $area_after [expr {$area_before - $area_after}]]

# The database, DEF and netlist go out before extraction, which drops the
# router's patches; the extraction runs in a session of its own
write_db $::env(OUTPUT)
write_def $recover.def
write_verilog -remove_cells $fill_cells $recover.v
set spef $recover.spef
file delete $spef
set ::env(INPUT) $::env(OUTPUT)
set ::env(SPEF) $spef
exec openroad -no_init -exit flow/top_extract.tcl >@ stdout 2>@ stderr
if {![file exists $spef]} {
  error "recover: extraction wrote no $spef"
}
foreach corner $corners {
  read_spef -corner $corner $spef
}
report_corners $corners $record "after recovery"
log "after: setup at SS, TT, FF [worst max] ps; hold [worst min] ps"
report_top_cells recover
