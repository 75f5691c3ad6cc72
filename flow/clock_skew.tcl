# Clock latency and skew of tgen_top with its four engines read flat, one corner a session
set platform build/platform
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set corner $::env(CORNER)
set report $::env(REPORT)
set engines {u_engine_0 u_engine_1 u_engine_2 u_engine_3}
sta::set_thread_count 4

proc stop {message} {
  puts "FAIL $message"
  puts "clock_skew $::mode $::corner: stopped"
  exit 1
}

# Libraries of the corner; the SRAMs have a typical view only
suppress_msg 1212
foreach lib [lsort [glob -nocomplain $platform/lib/asap7sc7p5t_*VT_${corner}_*.lib]] {
  read_liberty $lib
}
foreach lib [lsort [glob -nocomplain $platform/lib/fakeram*.lib]] {
  read_liberty $lib
}
if {[llength [get_libs -quiet *]] == 0} {
  stop "no Liberty for corner $corner in $platform/lib"
}

# Netlists, linked with each engine as a hierarchical instance
foreach netlist [list $::env(TOP_NETLIST) $::env(ENGINE_NETLIST)] {
  if {[catch {read_verilog $netlist} error]} {
    stop "netlist $netlist reads: $error"
  }
}
if {[catch {link_design tgen_top} error]} {
  stop "link: $error"
}
foreach engine $engines {
  set cell [get_cells -quiet $engine]
  if {[llength $cell] != 1 || [get_property $cell ref_name] ne "tgen_engine" || ![get_property $cell is_hierarchical]} {
    stop "$engine is not linked to the engine's netlist $::env(ENGINE_NETLIST)"
  }
}

# Parasitics: the top's SPEF, then the engine's under each instance. The
# order matters, since a D_NET read at the top makes its net's network anew
# and would drop the engine's side of a boundary net read before it.
set top_spef [string map [list "{corner}" $corner] $::env(TOP_SPEF)]
set engine_spef [string map [list "{corner}" $corner] $::env(ENGINE_SPEF)]
foreach {spef path} [list $top_spef {} {*}[join [lmap engine $engines {list $engine_spef $engine}]]] {
  if {![file readable $spef]} {
    stop "no SPEF file '$spef'"
  }
  set options [expr {$path eq "" ? {} : [list -path $path]}]
  sta::redirect_string_begin
  set status [catch {read_spef {*}$options $spef} error]
  set messages [sta::redirect_string_end]
  if {$status || [regexp -line {^(Warning|Error).*$} $messages line]} {
    stop "SPEF $spef [expr {$path eq "" ? "at the top" : "under $path"}]: [expr {$status ? $error : $line}]"
  }
}

# Constraints of the mode, with the trees propagated
set ::clock_tree_built 1
if {[catch {read_sdc constraints/tgen_top.$mode.sdc} error]} {
  stop "constraints/tgen_top.$mode.sdc: $error"
}
set_propagated_clock [all_clocks]

# Leaf load pins of a net, across the levels
proc leaf_loads {net} {
  set loads {}
  set iterator [[$net highest_connected_net] connected_pin_iterator]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    if {![$pin is_hierarchical] && [$pin is_load]} {
      lappend loads $pin
    }
  }
  $iterator finish
  return $loads
}

# A driver in a clock tree without parasitics would make its sinks look
# early. Dummy loads drive no net, so they have nothing to annotate.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set bare_clock_drivers {}
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
  stop "report_parasitic_annotation gave no count"
}
foreach name [split $annotation \n] {
  set pin [sta::find_pin [string trim $name]]
  if {$pin eq "NULL" || ![sta::is_clock $pin] || [$pin net] eq "NULL"} {
    continue
  }
  if {[llength [leaf_loads [$pin net]]]} {
    lappend bare_clock_drivers [string trim $name]
  }
}
if {[llength $bare_clock_drivers]} {
  stop "[llength $bare_clock_drivers] clock tree drivers have no parasitics: [lrange $bare_clock_drivers 0 4]"
}

# Latency of a clock pin: the rising edge, midway between early and late
proc latency {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  return [list [expr {($early + $late) / 2.0}] $early $late]
}

# Sinks by clock, kind and group: flops of the top and of each engine, the
# lockup latches, and the SRAM clock pins. Clock gates are part of the tree.
proc group_of {name} {
  set group [lindex [split $name /] 0]
  return [expr {$group in $::engines ? $group : "top"}]
}

set sinks {}
set pins {}
set unclocked {}
foreach pin [all_registers -clock_pins] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match ICG* $master] || [string match fakeram* $master]} {
    continue
  }
  set kind [expr {[string match DLL* $master] || [string match DHL* $master] ? "latches" : "flops"}]
  lappend pins [list $pin $kind]
}
foreach sram [get_cells -hierarchical -quiet -filter "ref_name =~ fakeram*"] {
  lappend pins [list [get_pins [get_full_name $sram]/clk] srams]
}
foreach entry $pins {
  lassign $entry pin kind
  set name [get_full_name $pin]
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    lappend unclocked $name
    continue
  }
  dict lappend sinks [list [get_name $clocks] $kind [group_of $name]] [list $name {*}[latency $pin]]
}
if {[llength $unclocked]} {
  stop "[llength $unclocked] clock pins of registers or SRAMs see no single clock: [lrange $unclocked 0 4]"
}

# Count, least, mean, most and skew of a set of sinks, with the earliest and
# latest pin
proc figures {rows} {
  set rows [lsort -real -index 1 $rows]
  set values [lmap row $rows {lindex $row 1}]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set least [lindex $values 0]
  set most [lindex $values end]
  return [list [llength $rows] $least $mean $most [expr {$most - $least}] [lindex $rows 0 0] [lindex $rows end 0]]
}

proc row {clock kind group rows} {
  lassign [figures $rows] number least mean most skew early late
  return [format "%-9s %-8s %-11s %6d %8.1f %8.1f %8.1f %7.1f  %s / %s" \
    $clock $kind $group $number $least $mean $most $skew $early $late]
}

set file [open $report w]
puts $file "Clock latency and skew, mode $mode, corner $corner, read flat"
puts $file "Top $::env(TOP_NETLIST) with $top_spef, engines $::env(ENGINE_NETLIST) with $engine_spef"
puts $file "Latency of a pin: its rising clock edge, midway between early and late arrival, in ps from the clock port"
puts $file ""
puts $file [format "%-9s %-8s %-11s %6s %8s %8s %8s %7s  %s" clock sinks group count least mean most skew "earliest / latest"]
set count 0
set clocks [lsort -unique [lmap key [dict keys $sinks] {lindex $key 0}]]
foreach clock $clocks {
  foreach kind {flops latches srams} {
    set all {}
    set lines {}
    foreach group [concat top $engines] {
      if {![dict exists $sinks [list $clock $kind $group]]} {
        continue
      }
      set rows [dict get $sinks [list $clock $kind $group]]
      lappend lines [row $clock $kind $group $rows]
      set all [concat $all $rows]
    }
    if {[llength $lines] > 1} {
      lappend lines [row $clock $kind "both levels" $all]
    }
    foreach line $lines {
      puts $file $line
      puts "clock_skew $line"
    }
    if {$kind eq "flops"} {
      incr count [llength $all]
    }
  }
}

# Arrival at each engine's clock input (its first cells inside) and the
# engine's own insertion after it
puts $file ""
puts $file [format "%-11s %10s %12s %14s" engine input "flops, mean" "inside, mean"]
foreach engine $engines {
  set inputs {}
  foreach pin [leaf_loads [get_nets $engine/core_clk]] {
    if {[string match $engine/* [get_full_name $pin]]} {
      lappend inputs [list [get_full_name $pin] {*}[latency $pin]]
    }
  }
  if {![llength $inputs] || ![dict exists $sinks [list core_clk flops $engine]]} {
    stop "$engine: no clock input or no flop on core_clk"
  }
  lassign [figures $inputs] - input
  lassign [figures [dict get $sinks [list core_clk flops $engine]]] - - mean
  set line [format "%-11s %10.1f %12.1f %14.1f" $engine $input $mean [expr {$mean - $input}]]
  puts $file $line
  puts "clock_skew $line"
}
close $file

if {$count == 0} {
  stop "no flop has a clock"
}
puts "clock_skew $mode $corner: $count flops on [join $clocks { and }], report in $report"
