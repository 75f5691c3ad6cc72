# tgen_engine hold slack through each hold buffer and the buffer's delay,
# at one corner (CORNER) and one sign-off mode (MODE), in a session of its
# own as sign-off reads them
source flow/common.tcl
source flow/engine_settings.tcl
source flow/engine_backend.tcl

set corner $::env(CORNER)
set mode $::env(MODE)
read_corner_views $corner
read_db $::env(INPUT)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_constraints constraints/tgen_engine.$mode.sdc

# OpenSTA passes no clock edge through a clock gate whose SE is held at 1,
# which would leave the gated registers untimed in shift. The gate's clock
# arc is the same with SE at 0.
if {$mode eq "shift"} {
  suppress_message STA 1521
  set_case_analysis 0 [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "name == SE"]
}
set block [ord::get_db_block]

# Cells on a path from or to a port, whose hold the top judges with its own
# clock: the recovery leaves their buffers alone. The cones are traced
# through combinational cells up to registers, latches, clock gates and SRAMs.
proc sequential {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(SDF|DFF|DLL|DHL|ICG)} [$master getName]]}]
}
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
set inputs {}
set outputs {}
foreach bterm [$block getBTerms] {
  if {[$bterm getNet] eq "NULL" || [$bterm getName] eq "core_clk" || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getIoType] eq "INPUT"} {
    lappend inputs [$bterm getNet]
  } else {
    lappend outputs [$bterm getNet]
  }
}
set port_cells [dict merge [trace_cone $inputs 1] [trace_cone $outputs 0]]
puts "hold slack: [dict size $port_cells] cells on port paths"

# Hold buffers, named holdN by repair_timing. Pin properties need the
# timing graph, which the worst slack builds.
report_worst_slack -min -digits 2
set file [open $::env(OUTPUT) w]
puts $file [join {buffer delay slack port} "\t"]
set count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^hold[0-9]+$} $name]} {
    continue
  }
  set input [get_pins $name/A]
  set output [get_pins $name/Y]
  set delay 0.0
  foreach edge {rise fall} {
    set in [get_property $input arrival_min_$edge]
    set out [get_property $output arrival_min_$edge]
    if {$in ne "" && $out ne "" && abs($in) < 1e6 && abs($out) < 1e6} {
      set delay [expr {max($delay, $out - $in)}]
    }
  }
  set slack [get_property $output slack_min]
  if {![string is double -strict $slack] || [string match -nocase *inf* $slack] || abs($slack) > 1e6} {
    set slack inf
  }
  puts $file [join [list $name [format %.2f $delay] [expr {$slack eq "inf" ? $slack : [format %.2f $slack]}] \
    [dict exists $port_cells $inst]] "\t"]
  incr count
}
close $file
puts "hold slack: $count hold buffers at $corner in $mode"
