# tgen_top procedures shared by the stages after placement, beside the
# engine's reports
source flow/engine_backend.tcl

# Platform, SRAM and engine views of several corners in one session
proc read_top_views {corners} {
  global engine_views
  read_corner_views $corners
  foreach corner $corners {
    read_liberty -corner $corner $engine_views/tgen_engine_$corner.lib
  }
}

# The engine's own clock insertion at a corner, midway between the shortest
# and the longest clock path that its view gives, in ps
proc engine_insertion {corner} {
  global engine_views
  set file [open $engine_views/tgen_engine_$corner.lib]
  set text [read $file]
  close $file
  set times {}
  foreach kind {min max} {
    set pattern "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\(scalar\\)\\s*.\\s*values\\(\"(\[0-9.\]+)\"\\)"
    if {![regexp $pattern $text -> time]} {
      error "engine view $corner has no ${kind}_clock_tree_path"
    }
    lappend times $time
  }
  return [expr {([lindex $times 0] + [lindex $times 1]) / 2}]
}

# Cells as the engine counts them, and the top's flops and latches by kind
proc report_top_cells {stage} {
  report_cells $stage
  set block [ord::get_db_block]
  set counts {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    foreach {kind pattern} {scan SDFH* plain DFF* lockup DLL*} {
      if {[string match $pattern $name]} {
        dict incr counts $kind
      }
    }
  }
  puts "$stage: $counts"
}

# Hold at the lockup latches' inputs, which repair_timing leaves: their
# time borrowing reads to it as a setup miss. Each round puts in front of
# every failing latch as many buffers as its slack asks for, at about 15 ps
# each, and the parasitics are estimated once a round.
proc repair_lockup_hold {margin buffer mode} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set added 0
  for {set round 0} {$round < 6} {incr round} {
    set failing 0
    foreach inst [$block getInsts] {
      if {![string match DLL* [[$inst getMaster] getName]]} {
        continue
      }
      set pin [get_pins [$inst getName]/D]
      set slack [get_property $pin slack_min]
      if {$slack >= $margin} {
        continue
      }
      incr failing
      lassign [$inst getLocation] x y
      set count [expr {min(40, int(ceil(($margin - $slack) / 15.0)))}]
      for {set step 0} {$step < $count} {incr step} {
        insert_buffer -buffer_cell $buffer -net [get_nets -of_objects $pin] -load_pins [list $pin] \
          -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
          -buffer_name [$inst getName]_hold_${round}_$step
        incr added
      }
    }
    if {!$failing} {
      break
    }
    estimate_parasitics $mode
  }
  puts "lockup hold: $added buffers"
}
