# tgen_engine threshold swaps on the routed final database, for the port
# paths that flat timing of the top reads short. No cell is added, moved or
# removed and no wire changes: each swapped cell takes the SLVT cell of the
# same layout (flow/eco_swap.tcl).
#
# Flat timing of top run 12 on engine run 7 (func SS, the port budgets
# counted from the top's own registers as in sign-off) read:
#   rx1_credit[12] into engine 1's credit_count_q[4]: -14.5 ps, through a
#     chain of six BUFx2 hold buffers (57 ps at FF, 150 ps at SS) that the
#     engine's budget of 0 ps for the returns' hold asked for;
#   tx1_ready into engine 1's tx_data registers: -12.6 ps on 82 endpoints,
#     tx3_ready into engine 3's: -3.6 ps on 13;
#   engine 3's TX outputs into the tx3 ports: -9.8 ps on 4, from
#     tx_seq[0]_reg (SDFHx1, LVT, 98 ps clock to QN) through an LVT
#     inverter and the LVT output driver.
# Flat timing reads these 13 to 18 ps worse than the top's sign-off does:
# the engine's timing views carry no derate on the engine's own clock
# insertion and data paths. The swaps below speed the engine's side of
# every TX output path and every TX-ready and return path; the top then
# moves engines 1 and 3 later by threshold swaps on their clock branch
# (flow/top_swap.tcl).
source flow/common.tcl
source flow/engine_settings.tcl
source flow/engine_backend.tcl
source flow/eco_swap.tcl

set corners {SS TT FF}
read_corner_views $corners
read_db $::env(INPUT)
set block [ord::get_db_block]
set eco [file rootname $::env(OUTPUT)]
set record $eco.rpt
file delete $record

# The routed wires' parasitics, as the final stage extracted them
set ::clock_tree_built 1
read_constraints $flow_sdc
foreach corner $corners {
  read_spef -corner $corner $::env(SPEF)
}
# Port budgets again on the extracted parasitics, so that their reference
# is the register that sign-off picks
read_constraints $flow_sdc

# Paths from and to the link ports, in ps at SS
set tx_outputs [get_ports {tx_valid tx_data[*] tx_vc[*] tx_seq[*] tx_replay}]
set ready_input [get_ports tx_ready]
set return_inputs [get_ports rx_*]
proc worst_through {side args} {
  set worst 1e9
  foreach path [find_timing_paths {*}$args -path_delay $side -scenes [expr {$side eq "max" ? "SS" : "FF"}]] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}
proc port_slacks {} {
  global tx_outputs ready_input return_inputs
  return [list [worst_through max -to $tx_outputs] [worst_through max -from $ready_input] \
    [worst_through max -from $return_inputs]]
}
proc hold_by_corner {} {
  set worst {}
  foreach corner $::corners {
    lappend worst [expr {[sta::worst_slack_scene [sta::find_scene $corner] min] * 1e12}]
  }
  return $worst
}
proc setup_worst {} {
  return [expr {[sta::worst_slack_scene [sta::find_scene SS] max] * 1e12}]
}
proc log {line} {
  set file [open $::record a]
  puts $file $line
  close $file
  puts "eco: $line"
}

set masters_before {}
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
set wires_before [eco_wire_signatures]
lassign [port_slacks] out_before ready_before return_before
set hold_before [hold_by_corner]
set setup_before [setup_worst]
log [format "before: setup at SS %.1f ps; TX outputs %.1f, tx_ready %.1f, returns %.1f ps; hold at SS, TT, FF %s ps" \
  $setup_before $out_before $ready_before $return_before [lmap h $hold_before {format %.1f $h}]]
report_corners $corners $record "routed, before the swaps"

# Hold before the swaps, by endpoint and corner: an endpoint may not end
# below the margin, nor below where it started if it started there
set eco_hold_margin $hold_margin
proc hold_endpoints {} {
  set slacks {}
  foreach corner $::corners {
    foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max [expr {$::eco_hold_margin + 40.0}]] {
      dict set slacks [list $corner [get_full_name [get_property $path endpoint]]] [get_property $path slack]
    }
  }
  return $slacks
}
set hold_start [hold_endpoints]

# 1. TX outputs: every cell of every output's worst path at SS, the
# launching register included (its clock to QN is the largest step); the
# engine's own reading of these paths (about 100 ps to spare against its
# budget) is no guide, since flat timing at the top reads them short.
# 2. TX-ready: the logic cells of its paths under the margin below at SS.
# 3. Returns: the logic cells of every return path, hold buffers included,
# whose delay at SS is most of those paths' (six BUFx2 into
# credit_count_q, 150 ps); their hold is checked below.
# The capturing registers of 2 and 3 keep their threshold, so that their
# setup and hold and the paths that they launch stay as they were, except
# the TX registers, which launch the outputs of 1.
set eco_port_margin 100.0
set swapped {}
proc swap_path {path class registers} {
  foreach inst [eco_path_insts $path] {
    set name [[$inst getMaster] getName]
    if {[eco_clock_cell $inst] || [regexp {^(TAP|FILL|DHL|DLL|ICG)} $name]} {
      continue
    }
    if {!$registers && [regexp {^(DFF|SDF)} $name]} {
      continue
    }
    if {[eco_swap $inst SL]} {
      dict set ::swapped [$inst getName] $class
    }
  }
}
foreach {class pins from registers margin} [list \
    output $tx_outputs to 1 1e6 \
    ready $ready_input from 0 $eco_port_margin \
    return $return_inputs from 0 1e6] {
  set insts {}
  foreach path [find_timing_paths -$from $pins -path_delay max -scenes SS -group_path_count 10000 \
      -endpoint_path_count 1 -slack_max $margin] {
    swap_path $path $class $registers
  }
}
set counts {}
dict for {name class} $swapped {
  dict incr counts $class
}
log "swapped to SLVT: [dict size $swapped] cells ([join [lmap {class count} $counts {format "%s %d" $class $count}] {, }]), ports' paths under [format %.0f $eco_port_margin] ps at SS"

# Hold: an endpoint that now ends below the margin (or below its own start,
# if it started there) has the swapped cells of its worst path at that
# corner swapped back, one path a round, until none is left
set reverted 0
for {set round 0} {$round < 20} {incr round} {
  set worse {}
  foreach corner $corners {
    foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max $eco_hold_margin] {
      set key [list $corner [get_full_name [get_property $path endpoint]]]
      set slack [get_property $path slack]
      set start [expr {[dict exists $hold_start $key] ? [dict get $hold_start $key] : 1e9}]
      if {$slack < min($start, $eco_hold_margin) - 0.05} {
        # A search frees the paths of the one before: keep the cells
        lappend worse [eco_path_insts $path]
      }
    }
  }
  if {[llength $worse] == 0} {
    break
  }
  set count 0
  foreach insts $worse {
    foreach inst $insts {
      if {[dict exists $swapped [$inst getName]] && [eco_swap $inst L]} {
        dict unset swapped [$inst getName]
        incr count
      }
    }
  }
  log "hold round [expr {$round + 1}]: [llength $worse] endpoints below the margin of $eco_hold_margin ps, $count cells back to LVT"
  incr reverted $count
  if {$count == 0} {
    error "eco: [llength $worse] hold endpoints below the margin with no swapped cell on their paths"
  }
}

# Checks: the same instances, the same wires, every changed master a swap
# of threshold
if {[dict size $masters_before] != [llength [$block getInsts]]} {
  error "eco: the instance count changed"
}
if {[eco_wire_signatures] ne $wires_before} {
  error "eco: wires changed"
}
set changed 0
foreach inst [$block getInsts] {
  set before [dict get $masters_before [$inst getName]]
  set after [[$inst getMaster] getName]
  if {$before ne $after} {
    if {[regsub {_SL$} $after {_L} lvt] == 0 || $lvt ne $before} {
      error "eco: [$inst getName] changed from $before to $after"
    }
    incr changed
  }
}
lassign [port_slacks] out_after ready_after return_after
set hold_after [hold_by_corner]
set setup_after [setup_worst]
log [format "after: %d cells in SLVT (%d swapped back for hold); setup at SS %.1f ps; TX outputs %.1f, tx_ready %.1f, returns %.1f ps; hold at SS, TT, FF %s ps" \
  $changed $reverted $setup_after $out_after $ready_after $return_after [lmap h $hold_after {format %.1f $h}]]
foreach h $hold_after corner $corners {
  if {$h < min(0.0, [lindex $hold_before [lsearch $corners $corner]])} {
    error "eco: hold at $corner ends at $h ps"
  }
}
if {$setup_after < min(0.0, $setup_before) - 0.05} {
  error "eco: setup at SS ends at $setup_after ps, from $setup_before"
}
report_corners $corners $record "after the swaps"
report_cells eco

# The database, DEF and netlist, then the parasitics of the same wires
# extracted anew in this session, after the database is written
write_db $::env(OUTPUT)
write_def $eco.def
write_verilog -remove_cells $fill_cells $eco.v
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/openroad/rcx_patterns.rules
write_spef $eco.spef
