# CI hold on the engine after global placement, for one mode's SDC: no
# constraint that matches nothing, no unconstrained endpoint, legal macros,
# every supply pin connected
source flow/common.tcl
source flow/engine_settings.tcl

read_timing_views SS
read_db $::env(INPUT)
set sdc $::env(SDC)

set block [ord::get_db_block]
set passed 0
set failed 0

proc verdict {ok what} {
  global passed failed
  if {$ok} {
    puts "PASS $what"
    incr passed
  } else {
    puts "FAIL $what"
    incr failed
  }
}

# Constraints: read_constraints stops on a name that matches nothing
verdict [expr {![catch {read_constraints $sdc} message]}] "$sdc: every name matches ($message)"

# Two kinds of endpoint are let through as unconstrained. Scan inputs stay
# open until the chains are stitched after global placement. And OpenSTA
# passes no clock edge through a clock gate whose SE is held at 1, so in shift
# mode the registers behind the gates look unclocked; sign-off times them.
proc behind_clock_gate {pin} {
  set register [get_cells -of_objects [get_pins $pin]]
  set clock_pin [get_pins -quiet -of_objects $register -filter "name == CLK"]
  if {![llength $clock_pin]} {
    set clock_pin [get_pins -quiet -of_objects $register -filter "name == clk"]
  }
  set clock_net [get_nets -of_objects $clock_pin]
  set driver [get_pins -quiet -of_objects $clock_net -filter "direction == output"]
  return [expr {[llength $driver] && [string match ICG* [get_property [get_cells -of_objects $driver] ref_name]]}]
}

utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set setup [utl::teeStringEnd]
set findings {}
set awaiting 0
set gated 0
foreach line [split $setup "\n"] {
  if {[regexp {^\s+(\S+/SI)$} $line -> pin] && [[sta::find_pin $pin] net] eq "NULL"} {
    incr awaiting
  } elseif {[regexp {^\s+(\S+/\S+)$} $line -> pin] && [string match *shift* $sdc] && [behind_clock_gate $pin]} {
    incr gated
  } elseif {[string trim $line] ne "" && ![regexp {^Warning: There are \d+ unconstrained endpoints} $line]} {
    lappend findings [string trim $line]
  }
}
verdict [expr {![llength $findings]}] \
  "$sdc: check_setup finds no unconstrained endpoint, clock or loop fault ([lrange $findings 0 4]; $awaiting open scan inputs await stitching, $gated endpoints behind held clock gates)"

# Macros: placed and fixed, inside the core, on the grid, apart
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  verdict [expr {[$inst getPlacementStatus] in {FIRM LOCKED}}] "$name is fixed"
  verdict [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] \
    && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}] "$name lies inside the core"
  verdict [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}] "$name is on the manufacturing grid"
  set apart 1
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
      && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      set apart 0
    }
  }
  verdict $apart "$name overlaps no other macro"
}

# Supplies: every supply pin on a net of its kind, and each grid whole. Cells
# meet the rails only once legalized, so the grid is checked against the
# fixed instances here.
set open {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict [expr {![llength $open]}] "every supply pin is connected ([llength $open] open: [lrange $open 0 4])"

foreach net {VDD VSS} {
  utl::teeStringBegin
  set broken [catch {check_power_grid -net $net -floorplanning} message]
  set report [utl::teeStringEnd]
  verdict [expr {!$broken && ![regexp {WARNING PSM|ERROR PSM} $report]}] "$net grid is whole and reaches the SRAMs and taps"
}

puts "check_flow: $passed passed, $failed failed"
if {$failed} {
  exit 1
}
