# tgen_top threshold swaps on the routed ECO database, for the port paths
# through engines 1 and 3 that flat timing reads short. Not part of the
# build: it names cells of top run 12 (release 1.0) and runs at commit
# aefde52, where the final stage read its database. No cell is added,
# moved or removed and no wire changes: each swapped cell takes the cell of
# the other threshold with the same layout (flow/eco_swap.tcl). The stage
# reads the engine's hand-off views, from the engine's own threshold swaps
# (flow/engine_eco.tcl).
#
# Flat timing of top run 12 with the engine's ECO database (func SS, port
# budgets from the top's own registers as in sign-off) read -4.8 ps into
# engine 1 (tx1_ready into its TX registers; +43.0 ps from its outputs) and
# +4.2 ps into engine 3 (+20.2 ps from its outputs). wire10545 and
# wire10544, the two SLVT buffers that feed the clock branches of engines 1
# and 3 and nothing else, go to LVT: both engines' clocks come about 12 ps
# later at SS, which moves that much slack from their outputs to their
# inputs (useful skew, as the ECO stage's delay steps). Flat timing with the
# swaps, read by sta::replace_cell on the same netlists: +6.9 ps at SS
# (engine 1 +7.0 in, +29.6 out; engine 3 +15.9 in, +6.9 out), hold at FF
# unchanged at +0.5 ps (engine 2's event path, which no swap touches), hold
# into engine 1 at FF 60.8 -> 56.2 ps and into engine 3 29.3 -> 24.7 ps.
# Swapping engine 3's LVT feed to the tx3 ports as well gained nothing more
# (the same +6.9 ps), so it is left out.
source flow/common.tcl
source flow/top_settings.tcl
source flow/top_backend.tcl
source flow/eco_swap.tcl

set swaps {
  wire10545 L
  wire10544 L
}

set corners {SS TT FF}
read_top_views $corners
read_db $::env(INPUT)
set block [ord::get_db_block]
set record [file rootname $::env(OUTPUT)].rpt
file delete $record
set ::clock_tree_built 1
read_constraints $flow_sdc
foreach corner $corners {
  read_spef -corner $corner $::env(SPEF)
}
# Port budgets again, from the register nearest the mean on the extracted
# parasitics, as at the global-route stage
read_constraints $flow_sdc

proc log {line} {
  set file [open $::record a]
  puts $file $line
  close $file
  puts "swap: $line"
}

# Worst setup at SS into and from each engine's functional pins, and hold
# at FF, in ps, as the top's timing with the engines' views reads them
proc engine_slacks {engine} {
  set ins {}
  set outs {}
  foreach pin [get_pins -of_objects [get_cells $engine]] {
    set port [get_property $pin name]
    if {[string match scan_* $port] || $port in {test_mode core_clk}} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      lappend ins $pin
    } else {
      lappend outs $pin
    }
  }
  set result {}
  foreach {side corner} {max SS min FF} {
    foreach pins [list $ins $outs] direction {to from} {
      set worst 1e9
      foreach path [find_timing_paths -$direction $pins -path_delay $side -scenes $corner] {
        set worst [expr {min($worst, [get_property $path slack])}]
      }
      lappend result [format %.1f $worst]
    }
  }
  return $result
}
proc report_engines {title} {
  foreach engine {u_engine_0 u_engine_1 u_engine_2 u_engine_3} {
    lassign [engine_slacks $engine] setup_in setup_out hold_in hold_out
    log "$title: $engine setup at SS into its inputs $setup_in, from its outputs $setup_out ps; hold at FF $hold_in, $hold_out ps"
  }
}

report_engines "before"
report_corners $corners $record "before the swaps"

set wires_before [eco_wire_signatures]
set count [llength [$block getInsts]]
foreach {name flavor} $swaps {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "swap: $name is not in this database"
  }
  set before [[$inst getMaster] getName]
  if {![eco_swap $inst $flavor]} {
    error "swap: $name ($before) has no cell of flavor $flavor with the same layout"
  }
  log "$name: $before to [[$inst getMaster] getName]"
}
if {[eco_wire_signatures] ne $wires_before || [llength [$block getInsts]] != $count} {
  error "swap: wires or instances changed"
}

report_engines "after"
report_corners $corners $record "after the swaps"
write_db $::env(OUTPUT)
