# tgen_engine procedures shared by the stages after the clock tree

# Hold repair may use the delay cells, which the platform bars for
# congestion: one gives 26 to 33 ps at FF where a BUFx2 gives 12
set hold_delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Timing views of several corners in one session
proc read_corner_views {corners} {
  global platform
  suppress_message STA 1212
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [lsort [glob $platform/lib/asap7sc7p5t_*VT_${corner}_*.lib]] {
      read_liberty -corner $corner $lib
    }
    foreach lib [lsort [glob $platform/lib/fakeram*.lib]] {
      read_liberty -corner $corner $lib
    }
  }
}

# Extracted parasitics, read once for each corner. Read only once, they left
# the fast corner's hold a few ps off.
proc read_extracted_parasitics {corners spef} {
  global platform
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/openroad/rcx_patterns.rules
  write_spef $spef
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}

# Worst paths and slack: setup at the first corner, hold at each
proc report_corners {corners report title} {
  set file [open $report a]
  puts $file "\n$title"
  close $file
  set slow [lindex $corners 0]
  report_checks -path_delay max -scenes $slow -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 >> $report
  foreach corner $corners {
    report_checks -path_delay min -scenes $corner -format full_clock_expanded -fields {slew cap fanout} \
      -digits 1 >> $report
  }
  set lines {}
  set scene [sta::find_scene $slow]
  lappend lines [format "%s setup %s: worst %.1f ps, tns %.1f ps" $title $slow \
    [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
    [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}]]
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    lappend lines [format "%s hold %s: worst %.1f ps, tns %.1f ps" $title $corner \
      [expr {[sta::worst_slack_scene $scene min] * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
  }
  set file [open $report a]
  foreach line $lines {
    puts $file $line
    puts $line
  }
  close $file
}

# Cells without macros, taps and fill, their area, and the utilization of
# the core by everything placed
proc report_cells {stage} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set buffers 0
  set slvt 0
  set area 0.0
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[string match FILLER* $name]} {
      continue
    }
    set used [expr {$used + $size}]
    if {[$master isBlock] || [string match TAPCELL* $name]} {
      continue
    }
    incr cells
    set area [expr {$area + $size}]
    if {[string match *_SL $name]} {
      incr slvt
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  puts [format "%s: %d cells, %.1f um2, SLVT %d (%.1f%%), utilization %.1f%%" \
    $stage $cells $area $slvt [expr {100.0 * $slvt / $cells}] [expr {100 * $used / $core_area}]]
}

# Clock arrival at the registers and at the SRAMs' clock pins, at each corner
proc report_clock_arrival {corners report} {
  foreach corner $corners {
    report_clock_latency -scenes $corner -digits 1 >> $report
    report_clock_skew -setup -scenes $corner -digits 1 >> $report
    report_clock_skew -hold -scenes $corner -digits 1 >> $report
  }
  set file [open $report a]
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*"] -filter "name == clk"] {
    puts $file [format "%s: clock arrival %.1f to %.1f ps" [get_full_name $pin] \
      [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
  }
  close $file
}
