# tgen_engine timing model and parasitics at one corner (CORNER: SS, TT or
# FF), in a session of its own: with several corners loaded, the fast model
# would get the slow clock-to-output.
#
# The model writer leaves out what makes the top read the engine's port
# paths as flat timing does: it ignores the session's derates, takes every
# pin with an ideal edge, and writes the setup and hold arcs as single
# values. So the session writes the writer's model (OUTPUT with .model.lib
# for .lib) for the arcs' structure, pin capacitances and clock tree, and a
# table of arcs (OUTPUT with .arcs.tsv) against the slew at the pins, which
# flow/merge_timing_views.py merges into the view.
source flow/common.tcl
source flow/engine_settings.tcl

set corner $::env(CORNER)
read_timing_views $corner
read_db $::env(INPUT)
read_constraints constraints/tgen_engine.views.sdc
set_propagated_clock [all_clocks]

# ASAP7 has one set of extraction rules, so the three corners' SPEF agree
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/openroad/rcx_patterns.rules
write_spef $::env(SPEF)
read_spef $::env(SPEF)

set output $::env(OUTPUT)
set model [file rootname $output].model.lib
write_timing_model -library_name tgen_engine_$corner -cell_name tgen_engine $model

# The top reads core_clk as a lumped capacitance at the pin, and its clock
# buffer's delay into it; flat, the engine's 1.9 kOhm clock entry wire
# shields most of that capacitance, and the engine's registers see the clock
# earlier, the more so the slower the edge at the pin. Every arc is moved by
# that offset (ps, early and late clock), measured on top run 12 through
# views without it, at the clock slews of engines 0 and 2 and of engines 1
# and 3 (ps at the pin, rising): {slew early late slew early late}.
set clock_entry [dict get {
  SS {23.8 -3.85 -3.55 47.8 -6.05 -5.30}
  TT {17.3 -2.60 -2.35 32.5 -4.85 -4.50}
  FF {14.0 -1.80 -1.60 24.6 -3.65 -3.45}
} $corner]
proc clock_entry {slew side} {
  lassign $::clock_entry low_slew low(early) low(late) high_slew high(early) high(late)
  return [expr {$low($side) + ($high($side) - $low($side)) * ($slew - $low_slew) / ($high_slew - $low_slew)}]
}

# Table axes: clock slew at core_clk and data slew at the inputs, in ps
set clock_slews {10 30 60 120}
set data_slews {5 20 40 80 160 320}

set clock_port [get_ports core_clk]
set outputs [all_outputs]
set period [get_property [get_clocks core_clk] period]

# Inputs that reach no cell have no arc
set inputs {}
foreach port [all_inputs] {
  set net [[[sta::find_pin [get_name $port]] term] net]
  if {$port ne $clock_port && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net]] > 0} {
    lappend inputs $port
  }
}

set arcs [open [file rootname $output].arcs.tsv w]
puts $arcs "# tgen_engine $corner"
puts $arcs "clock_slews\t[join $clock_slews \t]"
puts $arcs "data_slews\t[join $data_slews \t]"

# Clock to output: the writer's arcs hold the clock's arrival for an ideal
# edge, so each row adds what the clock slew moves it, and the clock entry's
# offset. No derate: the top derates these arcs as cell delays, so the
# offset goes in before the top's late 1.05. Outputs tied inside the engine
# have no arrival and no arc.
proc output_arrivals {} {
  set arrivals {}
  foreach port $::outputs {
    set pin [sta::find_pin [get_name $port]]
    foreach edge {rise fall} {
      dict set arrivals "[get_name $port]\t$edge" [get_property $pin arrival_max_$edge]
    }
  }
  return $arrivals
}
set ideal [output_arrivals]
foreach clock_slew $clock_slews {
  set_input_transition $clock_slew $clock_port
  dict for {key arrival} [output_arrivals] {
    set base [dict get $ideal $key]
    if {![string match *INF* "$arrival $base"]} {
      puts $arcs [format "delay\t%s\t%s\t%.4f" $key $clock_slew [expr {$arrival - $base + [clock_entry $clock_slew late] / 1.05}]]
    }
  }
}

# Setup and hold at the inputs, under the top's on-chip variation: the top
# derates no check, so these arcs carry the engine's share, late data and
# early clock for setup and the reverse for hold. Each input starts at the
# clock edge, so the slack is the arc's complement.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
set_input_delay 0 -clock core_clk $inputs

foreach clock_slew $clock_slews {
  set_input_transition $clock_slew $clock_port
  set early [clock_entry $clock_slew early]
  set late [clock_entry $clock_slew late]
  set rows {}
  foreach data_slew $data_slews {
    set_input_transition $data_slew $inputs
    foreach port $inputs {
      set pin [sta::find_pin [get_name $port]]
      foreach edge {rise fall} {
        set setup [get_property $pin slack_max_$edge]
        set hold [get_property $pin slack_min_$edge]
        if {$setup ne "INF"} {
          dict lappend rows "setup\t[get_name $port]\t$edge" [format %.4f [expr {$period - $setup - $early}]]
        }
        if {$hold ne "INF"} {
          dict lappend rows "hold\t[get_name $port]\t$edge" [format %.4f [expr {$late - $hold}]]
        }
      }
    }
  }
  dict for {key values} $rows {
    puts $arcs "$key\t$clock_slew\t[join $values \t]"
  }
}
puts $arcs "# end"
close $arcs
