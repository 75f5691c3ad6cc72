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

# Constraints. A name that matches nothing is a warning to OpenSTA, and an
# error here.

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
