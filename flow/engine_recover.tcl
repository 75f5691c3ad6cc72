# tgen_engine hold-buffer recovery on the routed ECO database
#
# Hold repair at global route worked to a 16 ps margin, so that extracted
# hold kept room for the flat reading; after extraction many chains hold
# more than they need. Each buffer's delay and the hold slack through it come
# from one session for each corner and sign-off mode (flow/engine_hold_slack.tcl,
# SLACK_TABLES). A buffer is removed while the paths through it keep at least
# the recovery margin in every session, after the delays of all the buffers
# removed so far on those paths. Buffers on paths from or to a port stay,
# since the top judges those with its own clock. The nets of the removed
# buffers are joined and rerouted.
source flow/common.tcl
source flow/engine_settings.tcl
source flow/engine_backend.tcl

set corners {SS TT FF}
read_corner_views $corners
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

# Slack tables, in ps
set sessions {}
set delays {}
set slacks {}
set on_port_path {}
foreach table $::env(SLACK_TABLES) {
  set session [file rootname [file tail $table]]
  lappend sessions $session
  set file [open $table]
  gets $file header
  if {$header ne "buffer\tdelay\tslack\tport"} {
    error "recover: $table has no slack table header"
  }
  while {[gets $file line] >= 0} {
    lassign [split $line "\t"] name delay slack port
    if {![string is double -strict $delay] || !([string is double -strict $slack] || $slack eq "inf")} {
      error "recover: unreadable line in $table: $line"
    }
    dict set delays $session $name $delay
    dict set slacks $session $name [expr {$slack eq "inf" ? 1e6 : $slack}]
    if {$port} {
      dict set on_port_path $name 1
    }
  }
  close $file
}

# Hold buffers, and for each the hold buffers in its combinational fan-out
# up to registers, latches, clock gates, SRAMs and ports. Every path through
# a buffer meets only the buffers of its fan-in and fan-out.
set holds {}
foreach inst [$block getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    dict set holds [$inst getName] $inst
  }
}
foreach session $sessions {
  if {[dict size [dict get $delays $session]] != [dict size $holds]} {
    error "recover: $session has [dict size [dict get $delays $session]] buffers, the database [dict size $holds]"
  }
}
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

# Selection, shortest delay first, so that the most buffers go for the
# slack that they use. A buffer's budget is the least hold slack through it
# less the margin and the delays of the removed buffers that share its
# paths, so a buffer goes only while its budget covers its own delay. The
# margin leaves room for the rerouted wires and for flat timing, which reads
# hold inside the engine 4 to 6 ps worse.
set recovery_hold_margin 12.0
set margin $recovery_hold_margin
set budget {}
foreach session $sessions {
  dict for {name slack} [dict get $slacks $session] {
    dict set budget $session $name [expr {$slack - $margin}]
  }
}
set order [lsort -real -index 1 [lmap name [dict keys $holds] {
  list $name [tcl::mathfunc::max {*}[lmap session $sessions {dict get $delays $session $name}]]
}]]
set removed {}
set kept_port 0
foreach entry $order {
  set name [lindex $entry 0]
  if {[dict exists $on_port_path $name]} {
    incr kept_port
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
log [format "%d hold buffers, %d on port paths kept, %d to remove at a margin of %.1f ps in %s" \
  [dict size $holds] $kept_port [dict size $removed] $recovery_hold_margin [join $sessions {, }]]

# Timing before, with the flow's constraints (both modes, scan_en free) on
# the ECO stage's parasitics
set ::clock_tree_built 1
read_constraints $flow_sdc
foreach corner $corners {
  read_spef -corner $corner $::env(SPEF)
}
# Port budgets again, from the register nearest the mean on the extracted
# parasitics, as sign-off picks it (read before any parasitics, the budgets
# count from a register that the wires put elsewhere)
read_constraints $flow_sdc
proc worst_hold {} {
  return [lmap corner $::corners {expr {[sta::worst_slack_scene [sta::find_scene $corner] min] * 1e12}}]
}
set hold_before [worst_hold]
set setup_before [expr {[sta::worst_slack_scene [sta::find_scene SS] max] * 1e12}]
log [format "before: hold at SS, TT, FF %s ps; setup at SS %.1f ps" [lmap hold $hold_before {format %.1f $hold}] $setup_before]

# Global routes for the joined nets
set_thread_count 8
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
set_global_routing_layer_adjustment $routing_layers $global_route_adjustment
global_route -start_incremental

# Each removed buffer's loads move onto its input net, whose wires go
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
global_route -end_incremental
log [format "%d nets joined and rerouted" [dict size $joined]]

# Setup on the ECO stage's parasitics, sized and swapped only, so that no
# cell is added or removed, with a margin for what sign-off reads worse.
# Sign-off of run 9 missed setup by 8.2 ps from tx_ready into
# u_replay.output_next, through a 4-input OR of 66 ps, where the flow read
# -1.0 ps with the budgets counted from a register chosen before the
# parasitics were read. On the global routes' estimate instead, the same
# engine read +78.6 ps of setup and -25.0 ps of hold at SS, which says
# nothing of the extracted block.
set recovery_setup_margin 12.0
set_dont_use $dont_use
read_parasitics_model
global_route -start_incremental
repair_timing -setup -setup_margin $recovery_setup_margin -skip_buffering -skip_buffer_removal -skip_gate_cloning \
  -repair_tns 100
detailed_placement
global_route -end_incremental
log [format "sized for setup: setup at SS %.1f ps, hold at SS, TT, FF %s ps" \
  [expr {[sta::worst_slack_scene [sta::find_scene SS] max] * 1e12}] [lmap hold [worst_hold] {format %.1f $hold}]]

# Detailed routing from the guides, with every signal wire taken up first.
# The router takes up the whole block again in any case (run 7: 1,300
# violations at its start, none after 22 minutes on eight threads), and
# among the kept wires of run 9 it found pins without an access point
# (DRT-1231) and, started again after them, ended with 617 violations.
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set violations ${recover}_drc.rpt
detailed_route -output_drc $violations -drc_report_iter_step 10 -verbose 1
set count 0
if {[file exists $violations]} {
  set file [open $violations]
  set count [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
if {$count} {
  write_db ${recover}_violations.odb
  error "recover: $count violations remain, see $violations"
}

# Setup once more on the new route's extraction, sized and swapped only, as
# an ECO round: the wires of every net on a cell that changed or moved are
# taken up and routed again. In run 9 the new route read -11.6 ps at SS
# where the sizing before it had read +6.2 ps.
read_extracted_parasitics $corners ${recover}_round.spef
read_constraints $flow_sdc
proc cell_state {inst} {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
}
global_route -start_incremental
repair_timing -setup -setup_margin $recovery_setup_margin -skip_buffering -skip_buffer_removal -skip_gate_cloning \
  -repair_tns 100
detailed_placement
set touched {}
foreach inst [$block getInsts] {
  if {[dict get $cells_before [$inst getName]] eq [cell_state $inst]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
# The incremental route of these few nets may end with congestion on the
# fully routed block (run 10: GRT-0116 after 19 nets); the detailed router
# then routes them, and any violation it leaves stops the stage below.
global_route -end_incremental -allow_congestion
log [format "sized again on the new route: %d nets routed again" [dict size $touched]]
set violations ${recover}_round_drc.rpt
detailed_route -output_drc $violations -drc_report_iter_step 10 -verbose 1
set count 0
if {[file exists $violations]} {
  set file [open $violations]
  set count [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
if {$count} {
  write_db ${recover}_violations.odb
  error "recover: $count violations remain after the second sizing, see $violations"
}

# Clock delay steps before the leaves whose registers capture the misses
# that sizing leaves (flow/engine_skew.tcl), on this route's extraction,
# then an ECO round as above for the steps and the cells that legalization
# moves. In run 9 sizing stopped at -5.0 ps on the tx_ready paths into
# u_replay.output_next, and on run 9's recovered database the steps read
# +3.9 ps on its parasitics (new nets without wire).
read_extracted_parasitics $corners ${recover}_skew.spef
read_constraints $flow_sdc
source flow/engine_skew.tcl
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
}
global_route -start_incremental
set steps [skew_apply]
detailed_placement
set touched {}
foreach inst [$block getInsts] {
  if {[dict exists $cells_before [$inst getName]] && [dict get $cells_before [$inst getName]] eq [cell_state $inst]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -allow_congestion
log [format "%d clock delay steps; %d nets routed again" [llength $steps] [dict size $touched]]
if {[dict size $touched]} {
  set violations ${recover}_skew_drc.rpt
  detailed_route -output_drc $violations -drc_report_iter_step 10 -verbose 1
  set count 0
  if {[file exists $violations]} {
    set file [open $violations]
    set count [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
  }
  if {$count} {
    write_db ${recover}_violations.odb
    error "recover: $count violations remain after the delay steps, see $violations"
  }
}

filler_placement $fill_cells
global_connect
check_placement -verbose
set area_after [cell_area]
log [format "cell area %.1f -> %.1f um2 (%.1f um2 less)" $area_before $area_after [expr {$area_before - $area_after}]]

# The database, DEF and netlist, then the parasitics and timing at SS, TT
# and FF for the record. The flow's constraints leave scan_en free, so the
# figures mix both modes; sign-off judges each mode on its own.
write_db $::env(OUTPUT)
write_def $recover.def
write_verilog -remove_cells $fill_cells $recover.v
read_extracted_parasitics $corners $recover.spef
report_corners $corners $record "after recovery"
set hold_after [worst_hold]
set setup_after [expr {[sta::worst_slack_scene [sta::find_scene SS] max] * 1e12}]
log [format "after: hold at SS, TT, FF %s ps; setup at SS %.1f ps" [lmap hold $hold_after {format %.1f $hold}] $setup_after]
report_cells recover
