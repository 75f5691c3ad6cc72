# Platform views and session set-up shared by the OpenROAD stages

set platform build/platform
set_thread_count 4

proc read_physical_views {} {
  global platform
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach lef [lsort [glob $platform/lef/asap7sc7p5t_28_*.lef $platform/lef/fakeram*.lef]] {
    read_lef $lef
  }
}

# Timing views of one corner (SS, TT or FF). The SRAMs have a typical view
# only, which serves at every corner under the SDC's 10% derate.
proc read_timing_views {corner} {
  global platform

  # Timing groups from output pins of FAx1 and similar cells, which the
  # timer ignores
  suppress_message STA 1212

  foreach lib [lsort [glob $platform/lib/asap7sc7p5t_*VT_${corner}_*.lib]] {
    read_liberty $lib
  }
  foreach lib [lsort [glob $platform/lib/fakeram*.lib]] {
    read_liberty $lib
  }
}

# Layer parasitics of the platform, after the database is loaded
proc read_parasitics_model {} {
  global platform
  source $platform/openroad/layer_rc.tcl
}

# Constraints. OpenSTA only warns about a name that matches nothing, and
# such a constraint stops the flow here.
proc read_constraints {sdc} {
  utl::teeStringBegin
  read_sdc $sdc
  set messages [utl::teeStringEnd]
  foreach line [split $messages "\n"] {
    if {[regexp {^\[WARNING STA-\d+\] .*(not found|no valid objects)} $line]} {
      error "constraints: $sdc: $line"
    }
  }
}

proc add_layer_length {name layer length} {
  upvar $name lengths
  if {[dict exists $lengths $layer]} {
    set length [expr {[dict get $lengths $layer] + $length}]
  }
  dict set lengths $layer $length
}

# Clock nets' wire by layer, in um: from the global-route guides, or from the
# detailed routes once a net has wires
proc report_clock_layers {report label} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set lengths {}
  set nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    incr nets
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      foreach guide [$net getGuides] {
        set box [$guide getBox]
        set length [expr {max([$box dx], [$box dy]) / double($dbu)}]
        add_layer_length lengths [[$guide getLayer] getName] $length
      }
      continue
    }
    set iterator [odb::dbWirePathItr]
    $iterator begin $wire
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {![$shape isVia]} {
          add_layer_length lengths [[$shape getTechLayer] getName] \
            [expr {max([$shape getDX], [$shape getDY]) / double($dbu)}]
        }
      }
    }
  }
  set file [open $report a]
  puts -nonewline $file "$label: clock wire of $nets nets by layer, um:"
  foreach layer [lsort [dict keys $lengths]] {
    puts -nonewline $file [format " %s %.1f" $layer [dict get $lengths $layer]]
  }
  puts $file ""
  close $file
}

# Clock tree cells, dummy loads included, locked in place; returns them
proc lock_clock_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set buffer [string match {[BI][UN][FV]*} [[$inst getMaster] getName]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && ([$iterm isOutputSignal] || $buffer)} {
        $inst setPlacementStatus LOCKED
        lappend cells $inst
        break
      }
    }
  }
  puts "[llength $cells] clock tree cells held in place"
  return $cells
}
