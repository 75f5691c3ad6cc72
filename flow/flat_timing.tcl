# Flat timing of tgen_top with its four engines, one mode and one corner a session
set platform build/platform
set mode $::env(MODE)
set corner $::env(CORNER)
set report $::env(REPORT)
set engines {u_engine_0 u_engine_1 u_engine_2 u_engine_3}
# Four threads, as every tool of the flow runs
sta::set_thread_count 4
set passed 0
set failed 0

proc verdict {ok message} {
  if {$ok} {
    incr ::passed
    puts "PASS $message"
  } else {
    incr ::failed
    puts "FAIL $message"
  }
}

# A parasitics path may name the corner as {corner}, for per-corner SPEF
proc at_corner {path} {
  return [string map [list "{corner}" $::corner] $path]
}

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

# The first few items of a list, after a space, for a verdict line
proc first {items} {
  return [expr {[llength $items] ? " [lrange $items 0 2]" : ""}]
}

# Liberty of the corner. The SRAMs have a typical view only.
suppress_msg 1212
foreach lib [lsort [glob $platform/lib/asap7sc7p5t_*VT_${corner}_*.lib]] {
  read_liberty $lib
}
foreach lib [lsort [glob $platform/lib/fakeram*.lib]] {
  read_liberty $lib
}

# Netlists. Fill and tap cells have no Liberty and link as empty boxes. Any
# other missing cell or module, and a netlist that is missing or does not
# parse, stops the check.
foreach netlist [list $::env(TOP_NETLIST) $::env(ENGINE_NETLIST)] {
  if {[catch {read_verilog $netlist} error]} {
    verdict 0 "netlist $netlist reads: $error"
    puts "flat_timing $mode $corner: stopped, a netlist is missing or does not parse"
    exit 1
  }
}
sta::redirect_string_begin
set status [catch {link_design tgen_top} error]
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {$status} {
  error $error
}
set missing {}
foreach {line master} [regexp -all -inline {module (\S+) not found} $messages] {
  if {![string match FILLER* $master] && ![string match TAPCELL* $master]} {
    lappend missing $master
  }
}
set missing [lsort -unique $missing]
set linked {}
foreach engine $engines {
  set cell [get_cells -quiet $engine]
  if {[llength $cell] == 1 && [get_property $cell ref_name] eq "tgen_engine" \
    && [get_property $cell is_hierarchical]} {
    lappend linked $engine
  }
}
verdict [expr {[llength $missing] == 0 && [llength $linked] == 4}] \
  "netlists link: [llength $linked] of 4 engines from their netlist, [llength $missing] cells missing [lrange $missing 0 4]"
if {$failed > 0} {
  puts "flat_timing $mode $corner: stopped, the design does not link"
  exit 1
}

# Parasitics: the top's SPEF first, then the engine's SPEF once for each
# instance under its path. A net that crosses an engine's boundary is one
# net to the timer, named at the top, with one parasitic network: a D_NET
# read under an engine's path adds the engine's side (from the port on) to
# the network that the top's D_NET made, while a D_NET read at the top
# makes its net's network anew. Read the other way round, each of the
# 1,739 drivers of such nets saw its own side only: the top's long routes
# to the engine pins, the engines' outputs to the top, and each engine's
# clock entry timed without their wire delay.
set top_spef [at_corner $::env(TOP_SPEF)]
set engine_spef [at_corner $::env(ENGINE_SPEF)]
set reads [list $top_spef {}]
foreach engine $engines {
  lappend reads $engine_spef $engine
}
set warnings {}
set read_errors {}
set dnets {}
foreach {spef path} $reads {
  if {$spef eq "" || ![file readable $spef]} {
    lappend read_errors "[expr {$path eq "" ? "top" : $path}]: no file '$spef'"
    continue
  }
  if {![dict exists $dnets $spef]} {
    set file [open $spef]
    dict set dnets $spef [regexp -all -line {^\*D_NET } [read $file]]
    close $file
  }
  set options [expr {$path eq "" ? {} : [list -path $path]}]
  sta::redirect_string_begin
  set status [catch {read_spef {*}$options $spef} error]
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if {$status} {
    lappend read_errors "[expr {$path eq "" ? "top" : $path}]: $error"
  }
  foreach line [regexp -all -inline -line {^(?:Warning|Error).*$} $messages] {
    lappend warnings $line
  }
}
set counts [lmap {spef count} $dnets {format "%d D_NETs in %s" $count [file tail $spef]}]
verdict [expr {[llength $read_errors] == 0 && [llength $warnings] == 0}] \
  "SPEF read without error or warning: top $top_spef, engines $engine_spef, [join $counts {, }];\
[llength $read_errors] errors[first $read_errors], [llength $warnings] warnings[first $warnings]"
if {[llength $read_errors] > 0} {
  puts "flat_timing $mode $corner: stopped, a SPEF file is missing or does not parse"
  exit 1
}

# Every net with a driver and a load, counted once where it crosses a
# boundary (under its name at the top), must have extracted wire. Each level
# is counted on its own.
proc net_pins {net} {
  set drivers 0
  set loads 0
  set iterator [$net connected_pin_iterator]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    if {[$pin is_hierarchical]} {
      continue
    }
    incr drivers [$pin is_driver]
    incr loads [$pin is_load]
  }
  $iterator finish
  return [list $drivers $loads]
}
set scene [sta::cmd_scene]
set driven [dict create top 0 engines 0]
set annotated [dict create top 0 engines 0]
set bare_nets {}
foreach net [get_nets -hierarchical *] {
  if {[$net highest_connected_net] ne $net} {
    continue
  }
  lassign [net_pins $net] drivers loads
  if {$drivers == 0 || $loads == 0} {
    continue
  }
  set name [get_full_name $net]
  set level [expr {[lsearch -exact $engines [lindex [split $name /] 0]] >= 0 ? "engines" : "top"}]
  dict incr driven $level
  if {[$net wire_capacitance $scene max] > 0} {
    dict incr annotated $level
  } else {
    lappend bare_nets $name
  }
}
verdict [expr {[llength $bare_nets] == 0 && [dict get $driven top] > 0 && [dict get $driven engines] > 0}] \
  "extracted wire on every driven net: top [dict get $annotated top] of [dict get $driven top],\
engines [dict get $annotated engines] of [dict get $driven engines], [llength $bare_nets] without[first $bare_nets]"

# The timer's own account, driver by driver. A driver pin without a net (the
# clock tree's dummy loads) or on a net without a load (unread inputs) has
# nothing to annotate; any other driver without parasitics, or whose
# parasitics miss a load, fails.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set bare -1
set partial -1
regexp {Found (\d+) unannotated drivers} $annotation -> bare
regexp {Found (\d+) partially unannotated drivers} $annotation -> partial
set unannotated [lindex [regexp -inline {unannotated drivers\.\n(.*?)Found \d+ partially} $annotation] 1]
set no_net 0
set no_load 0
set loaded {}
foreach name [split [string trim $unannotated] \n] {
  set name [string trim $name]
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    lappend loaded $name
    continue
  }
  set net [$pin net]
  if {$net eq "NULL" && [$pin is_top_level_port]} {
    set net [[$pin term] net]
  }
  if {$net eq "NULL"} {
    incr no_net
  } elseif {[lindex [net_pins [$net highest_connected_net]] 1] == 0} {
    incr no_load
  } else {
    lappend loaded $name
  }
}
verdict [expr {$bare >= 0 && $partial == 0 && $bare == $no_net + $no_load && [llength $loaded] == 0}] \
  "parasitics on every driver with a load: $bare drivers without ($no_net without a net, $no_load on a net\
without a load, [llength $loaded] with loads[first $loaded]), $partial partly without"

# Constraints of the mode, with the clocks propagated through the built trees
set ::clock_tree_built 1
# The mode's SDC, read from a copy that sources flow/flat_reference.tcl
# after the sign-off command's SDC helper, so that the port budgets count
# from the top's own registers as in sign-off (see that file)
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/tgen_top.$mode.sdc"}]
set file [open $sdc]
set text [read $file]
close $file
set helper {source /opt/signoff/sdc.tcl}
set count [regsub -all -line "^[string map {. \\.} $helper]\$" $text "$helper\nsource flow/flat_reference.tcl" text]
if {$count != 1} {
  verdict 0 "$sdc sources the sign-off SDC helper once (found $count)"
  puts "flat_timing $mode $corner: stopped, the port budgets' reference cannot be set"
  exit 1
}
set flat_sdc [file rootname $report].sdc
set file [open $flat_sdc w]
puts -nonewline $file $text
close $file
sta::redirect_string_begin
set status [catch {read_sdc $flat_sdc} error]
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {$status} {
  error $error
}
set unmatched [regexp -all -line {^Warning.*(not found|no valid objects)} $messages]
verdict [expr {$unmatched == 0}] \
  "$sdc matches the flat netlist ($unmatched names match nothing)"

# The port budgets' reference registers: the top's own, none in an engine
set references {}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lappend references [lindex [split $key ,] 1]
}
set inside [lsearch -all -inline -regexp $references {^u_engine_[0-9]+/}]
verdict [expr {[llength $references] > 0 && [llength $inside] == 0 && [info exists ::flat_reference_dropped]
  && $::flat_reference_dropped > 0}] \
  "port budgets count from the top's own registers: [join $references {, }]\
([expr {[info exists ::flat_reference_dropped] ? $::flat_reference_dropped : "no"}] engine and SRAM clock pins left out of the mean)"

# The top's SDC derates only its own SRAMs. Flat, the engines' SRAMs have
# the same typical-only view and take the same 10% derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# Slack: setup and hold at every corner, as sign-off times each level
set checks {max setup min hold}
set file [open $report w]
puts $file "Flat timing, mode $mode, corner $corner"
close $file
foreach {side check} $checks {
  report_checks -path_delay $side -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $report
  set worst [sta::worst_slack_cmd $side]
  set total [sta::total_negative_slack_cmd $side]
  sta::redirect_string_begin
  report_checks -path_delay $side -format summary -group_path_count 1
  set summary [sta::redirect_string_end]
  set route "no path"
  set least {}
  foreach {line from to slack} [regexp -all -inline -line {^(\S+) \([^)]*\)\s+(\S+) \([^)]*\)\s+(\S+)$} $summary] {
    if {$least eq {} || $slack < $least} {
      set least $slack
      set route "$from to $to"
    }
  }
  verdict [expr {$worst >= 0}] "$mode $corner $check: WNS [ps $worst] ps, TNS [ps $total] ps, worst $route"
}

# Paths between the two clocks, for the offset between their pins that the
# block tolerates: an axi_clk edge later than its core_clk edge by d ps adds
# d to the setup slack into axi_clk and to the hold slack into core_clk, and
# takes d from the other two
if {$mode eq "func"} {
  foreach {from to} {core_clk axi_clk axi_clk core_clk} {
    foreach {side check} $checks {
      set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $side \
        -group_path_count 1 -sort_by_slack]
      if {![llength $paths]} {
        verdict 0 "$mode $corner crossing $from to $to $check: no path"
        continue
      }
      # The path's fields are read before report_checks, whose search
      # frees the path (the session crashed on axi_clk to core_clk)
      set path [lindex $paths 0]
      set slack [get_property $path slack]
      set start [get_full_name [get_property $path startpoint]]
      set end [get_full_name [get_property $path endpoint]]
      report_checks -from [get_clocks $from] -to [get_clocks $to] -path_delay $side \
        -format full_clock_expanded -fields {slew cap} -digits 1 >> $report
      verdict [expr {$slack >= 0}] [format "%s %s crossing %s to %s %s: WNS %.1f ps, %s to %s" \
        $mode $corner $from $to $check $slack $start $end]
    }
  }
}

# The TX ports of links 1 and 3 have the longest routes at the top
if {$corner eq "SS" && $mode eq "func"} {
  foreach link {1 3} {
    set worst_port ""
    foreach port [get_ports -filter "direction == output" tx${link}_*] {
      set slack [get_property $port slack_max]
      if {$worst_port eq "" || $slack < $worst_slack} {
        set worst_port $port
        set worst_slack $slack
      }
    }
    if {$worst_port eq ""} {
      verdict 0 "$mode $corner setup to the tx${link} ports: no such ports"
      continue
    }
    report_checks -path_delay max -to $worst_port -format full_clock_expanded -fields {slew cap} -digits 1 >> $report
    verdict [expr {$worst_slack >= 0}] [format "%s %s setup to the tx%d ports: WNS %.1f ps at %s" \
      $mode $corner $link $worst_slack [get_full_name $worst_port]]
  }
}

puts "flat_timing $mode $corner: $passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
