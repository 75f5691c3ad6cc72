# Flat timing of tgen_top with its four engines, one mode and one corner a session
set platform build/platform
set mode $::env(MODE)
set corner $::env(CORNER)
set report $::env(REPORT)
set engines {u_engine_0 u_engine_1 u_engine_2 u_engine_3}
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

# Liberty of the corner. The SRAMs have a typical view only.
suppress_msg 1212
foreach lib [lsort [glob $platform/lib/asap7sc7p5t_*VT_${corner}_*.lib]] {
  read_liberty $lib
}
foreach lib [lsort [glob $platform/lib/fakeram*.lib]] {
  read_liberty $lib
}

# Netlists. Fill and tap cells have no Liberty and link as empty boxes. Any
# other missing cell or module stops the check.
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(ENGINE_NETLIST)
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

# Parasitics: each engine from its own SPEF, the top from its own
set engine_spef [at_corner $::env(ENGINE_SPEF)]
foreach engine $engines {
  read_spef -path $engine $engine_spef
}
set top_spef [at_corner $::env(TOP_SPEF)]
if {$top_spef ne ""} {
  read_spef $top_spef
}
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
set bare 0
set partial 0
regexp {Found (\d+) unannotated drivers} $annotation -> bare
regexp {Found (\d+) partially unannotated drivers} $annotation -> partial
verdict [expr {$top_spef ne "" && [regexp {Found \d+ unannotated} $annotation] && $bare == 0 && $partial == 0}] \
  "parasitics on every net: top [expr {$top_spef eq "" ? "none given" : $top_spef}], engines $engine_spef, $bare drivers without and $partial partly without"

# Constraints of the mode, with the clocks propagated through the built trees
set ::clock_tree_built 1
sta::redirect_string_begin
set status [catch {read_sdc constraints/tgen_top.$mode.sdc} error]
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {$status} {
  error $error
}
set unmatched [regexp -all -line {^Warning.*(not found|no valid objects)} $messages]
verdict [expr {$unmatched == 0}] \
  "constraints/tgen_top.$mode.sdc matches the flat netlist ($unmatched names match nothing)"

# The top's SDC derates only its own SRAMs. Flat, the engines' SRAMs have
# the same typical-only view and take the same 10% derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# Slack: setup at SS, hold at every corner
set checks {min hold}
if {$corner eq "SS"} {
  set checks {max setup min hold}
}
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
