# tgen_top hold slack through each hold cell and the cell's delay, flat with
# the four engines, at one corner (CORNER) and one sign-off mode (MODE)
#
# Two steps (STEP): the ECO database's netlist, written by OpenROAD, and the
# flat session, run by OpenSTA on both netlists and both SPEFs. Every path is
# read flat, not only the port paths: the top's own paths read the same as
# on its own constraints with the engines' views, and one flat session per
# corner and mode costs less than a flat and a block session each.

if {$::env(STEP) eq "netlist"} {
  source flow/common.tcl
  source flow/top_settings.tcl
  read_db $::env(INPUT)
  write_verilog -remove_cells $fill_cells $::env(OUTPUT)
  exit 0
}

set platform build/platform
set mode $::env(MODE)
set corner $::env(CORNER)
sta::set_thread_count 4

# Liberty of the corner; the SRAMs have a typical view only
suppress_msg 1212
foreach lib [lsort [glob $platform/lib/asap7sc7p5t_*VT_${corner}_*.lib]] {
  read_liberty $lib
}
foreach lib [lsort [glob $platform/lib/fakeram*.lib]] {
  read_liberty $lib
}

# Netlists. Tap cells have no Liberty and link as empty boxes; any other
# missing cell stops the session.
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(ENGINE_NETLIST)
sta::redirect_string_begin
set status [catch {link_design tgen_top} error]
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {$status} {
  error "hold slack: $error"
}
foreach {line master} [regexp -all -inline {module (\S+) not found} $messages] {
  if {![string match FILLER* $master] && ![string match TAPCELL* $master]} {
    error "hold slack: $master has no Liberty or module"
  }
}
set engines {u_engine_0 u_engine_1 u_engine_2 u_engine_3}
foreach engine $engines {
  set cell [get_cells -quiet $engine]
  if {[llength $cell] != 1 || ![get_property $cell is_hierarchical]} {
    error "hold slack: $engine is not linked from the engine's netlist"
  }
}

# The top's SPEF first, then the engine's under each instance, so that a net
# across an engine's boundary joins both sides
read_spef $::env(TOP_SPEF)
foreach engine $engines {
  read_spef -path $engine $::env(ENGINE_SPEF)
}

# The mode's SDC with the port budgets counted from the top's own registers,
# as sign-off counts them (Own checks, flat timing)
set file [open constraints/tgen_top.$mode.sdc]
set text [read $file]
close $file
set helper {source /opt/signoff/sdc.tcl}
if {[regsub -all -line "^[string map {. \\.} $helper]\$" $text "$helper\nsource flow/flat_reference.tcl" text] != 1} {
  error "hold slack: constraints/tgen_top.$mode.sdc does not source the sign-off SDC helper once"
}
set sdc [file rootname $::env(OUTPUT)].sdc
set file [open $sdc w]
puts -nonewline $file $text
close $file
set ::clock_tree_built 1
sta::redirect_string_begin
set status [catch {read_sdc $sdc} error]
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {$status || [regexp -line {^Warning.*(not found|no valid objects)} $messages]} {
  error "hold slack: $sdc does not match the flat netlist"
}

# Flat, the engines' SRAMs take the same derate as the top's
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# OpenSTA passes no clock edge through a clock gate whose SE is held at 1,
# which would leave the gated registers untimed in shift. The gate's clock
# arc is the same with SE at 0.
if {$mode eq "shift"} {
  suppress_msg 1521
  set_case_analysis 0 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "name == SE"]
}

# Hold cells of the top: repair_timing's and the lockup repair's buffers.
# Pin properties need the timing graph, which the worst slack builds.
report_worst_slack -min -digits 2
set file [open $::env(OUTPUT) w]
puts $file [join {cell delay slack} "\t"]
set count 0
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  if {![regexp {^(hold[0-9]+|scan_lockup_[0-9]+_[0-9]+_hold_[0-9]+_[0-9]+)$} $name]} {
    continue
  }
  set input [get_pins $name/A]
  set output [get_pins $name/Y]
  set delay 0.0
  foreach edge {rise fall} {
    set in [get_property $input arrival_min_$edge]
    set out [get_property $output arrival_min_$edge]
    if {[string is double -strict $in] && [string is double -strict $out] && abs($in) < 1e6 && abs($out) < 1e6} {
      set delay [expr {max($delay, $out - $in)}]
    }
  }
  set slack [get_property $output slack_min]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    set slack inf
  } else {
    set slack [format %.2f $slack]
  }
  puts $file [join [list $name [format %.2f $delay] $slack] "\t"]
  incr count
}
close $file
if {!$count} {
  error "hold slack: no hold cell in the top's netlist"
}
puts "hold slack: $count hold cells at $corner in $mode, flat"
