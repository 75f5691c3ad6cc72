# Mode SDCs of the release with the reference pins of their port budgets
# written out, so that they read without the sign-off installation

set step $::env(STEP)
set corners {SS TT FF}

proc stop {message} {
  puts "FAIL $message"
  exit 1
}

proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

# One level, mode and corner of the release, read as sign-off reads it: that
# corner alone, the SDC with clock_tree_built set, the trees propagated
if {$step eq "session"} {
  set release $::env(RELEASE)
  set platform $::env(PLATFORM)
  set level $::env(LEVEL)
  set corner $::env(CORNER)
  set sdc $::env(SDC)
  sta::set_thread_count 4

  # Views of the corner. In OpenROAD the LEF makes the SRAMs and the engines
  # blocks, which at_mean_arrival leaves out of the mean; sta has no LEF and
  # counts their clock pins as registers.
  set openroad [expr {[info commands ::ord::get_db] ne ""}]
  if {$openroad} {
    suppress_message STA 1212
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach lef [lsort [glob $platform/lef/asap7sc7p5t_28_*.lef $platform/lef/fakeram*.lef]] {
      read_lef $lef
    }
    if {$level eq "tgen_top"} {
      read_lef $release/tgen_engine.lef
    }
  } else {
    suppress_msg 1212
  }
  set liberty $platform/lib
  if {[info exists ::env(LIBERTY)]} {
    set liberty $::env(LIBERTY)
  }
  foreach lib [lsort [glob $liberty/asap7sc7p5t_*VT_${corner}_*.lib $liberty/fakeram*.lib]] {
    read_liberty $lib
  }
  if {$level eq "tgen_top"} {
    read_liberty $release/tgen_engine_$corner.lib
  }
  read_verilog $release/$level.v
  link_design $level

  # Parasitics
  set spef $release/${level}_$corner.spef
  if {$openroad} {
    utl::teeStringBegin
  } else {
    sta::redirect_string_begin
  }
  set status [catch {read_spef $spef} error]
  set messages [expr {$openroad ? [utl::teeStringEnd] : [sta::redirect_string_end]}]
  if {$status || [regexp -line {^(\[)?(Warning|Error|WARNING|ERROR).*$} $messages line]} {
    stop "$spef: [expr {$status ? $error : $line}]"
  }

  # Constraints
  set ::clock_tree_built 1
  read_sdc $sdc
  set propagated {}
  foreach clock [all_clocks] {
    if {[$clock is_propagated]} {
      lappend propagated [get_full_name $clock]
    }
  }
  set_propagated_clock [all_clocks]
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1

  # at_mean_arrival timed the design while the SDC was read, and the timer
  # keeps each net's reduced parasitics from then on. Read the SPEF again,
  # as sign-off does, so that nothing set after the call is left out.
  if {[info commands at_mean_arrival] ne ""} {
    read_spef $spef
  }

  # Reference pins, one line for each clock that the SDC asks at_mean_arrival for
  if {[info exists ::env(PINS)]} {
    set requested [lsort -unique [lmap {match clock} [regexp -all -inline {\[at_mean_arrival\s+(\S+)\]} [read_text $sdc]] { set clock }]]
    if {![llength $requested] || [info commands at_mean_arrival] eq ""} {
      stop "$sdc takes no port budget from at_mean_arrival"
    }
    set lines {}
    foreach clock $requested {
      if {$clock ni $propagated} {
        stop "$clock has no propagated tree in $level $::env(MODE) $corner"
      }
      set keys [lsearch -all -inline -glob [array names ::clock_arrival::chosen] "$clock,*"]
      if {[llength $keys] != 1} {
        stop "at_mean_arrival gave $clock [llength $keys] reference pins in $level $::env(MODE) $corner, not one"
      }

      # Every register that the clock reaches must count in the mean. The
      # kit's clock gates, with their conditional arcs under scan_en = 1,
      # pass no rising edge to the registers behind them in OpenSTA, which
      # the mean then leaves out; sign-off's Liberty counts them.
      set counted [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock]
      set missing {}
      foreach register [sta::all_registers -clock_pins] {
        if {[[[$register instance] cell] name] in [::clock_arrival::macros]} continue
        if {[::clock_arrival::active_edge [lindex [$register vertices] 0]] eq ""} continue
        if {$clock ni [lmap reached [get_property $register clocks] { get_full_name $reached }]} continue
        if {![dict exists $counted $register]} {
          lappend missing [get_full_name $register]
        }
      }
      if {[llength $missing]} {
        stop "$clock reaches [llength $missing] registers in $level $::env(MODE) $corner that see no active clock edge and count nowhere in the mean, [lindex $missing 0] the first"
      }

      set key [lindex $keys 0]
      set name [string range $key [string length $clock,] end]
      set pin $::clock_arrival::chosen($key)
      if {[llength [get_pins -quiet $name]] != 1} {
        stop "$name, the reference pin of $clock, is not one pin by its name"
      }
      if {[sta::is_ideal_clock $pin] || ![llength [get_fanin -to [get_pins $name] -flat -only_cells]]} {
        stop "$name, the reference pin of $clock, has no propagated tree ahead of it"
      }
      lappend lines "$clock\t$name"
    }
    set file [open $::env(PINS) w]
    puts $file [join $lines \n]
    close $file
    puts "write_handoff_sdc $level $::env(MODE) $corner: [join $lines {, }]"
  }

  # Worst setup and hold slack through each port, in ps
  if {[info exists ::env(SLACKS)]} {
    set_cmd_units -time ps
    set ports {}
    foreach port [get_ports *] {
      if {[get_property $port direction] in {input output inout}} {
        dict set ports [get_full_name $port] $port
      }
    }
    set lines {}
    foreach name [lsort [dict keys $ports]] {
      set port [dict get $ports $name]
      lappend lines "$name\t[get_property $port slack_max]\t[get_property $port slack_min]"
    }
    if {![llength $lines]} {
      stop "$level has no ports"
    }
    set file [open $::env(SLACKS) w]
    puts $file [join $lines \n]
    close $file
    puts "write_handoff_sdc $level $::env(MODE) $corner: slacks of [llength $lines] ports from $sdc"
  }
  exit 0
}

# The hand-off SDC: the mode SDC with the installation's procedure replaced
# by the pins that it chose at each corner
if {$step eq "write"} {
  set sdc $::env(SDC)
  set name [file tail $sdc]
  set pins {}
  foreach corner $corners {
    set path [string map [list "{corner}" $corner] $::env(PINS)]
    foreach line [split [string trim [read_text $path]] \n] {
      if {![regexp {^(\S+)\t(\S+)$} $line -> clock pin]} {
        stop "$path: cannot read '$line'"
      }
      dict set pins $clock $corner $pin
    }
  }

  set lines [list "# Generated by flow/write_handoff_sdc.tcl from $sdc and the release; do not edit."]
  set number 0
  foreach line [split [string trimright [read_text $sdc] \n] \n] {
    incr number
    if {[regexp {^\s*source\s+\S*/sdc\.tcl\s*$} $line]} {
      lappend lines \
        "# Each budget counts from the register clock pin nearest the clock's mean" \
        "# arrival at this corner, as sign-off picks it on the release with the" \
        "# corner alone. Name the session's corner in the variable corner first." \
        "if {!\[info exists ::corner\] && \[info exists ::SIGNOFF_CORNER\]} {" \
        "  set ::corner \$::SIGNOFF_CORNER" \
        "}" \
        "if {!\[info exists ::corner\] || \$::corner ni {$corners}} {" \
        "  error \"$name: set corner to [join [lrange $corners 0 end-1] {, }] or [lindex $corners end] before reading it\"" \
        "}"
      continue
    }
    if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\S+)\]\s*$} $line -> variable clock]} {
      if {![dict exists $pins $clock] || [dict size [dict get $pins $clock]] != [llength $corners]} {
        stop "$sdc line $number: no reference pin of $clock at every corner"
      }
      lappend lines "set $variable \[list -clock $clock -reference_pin \[get_pins \[dict get {"
      foreach corner $corners {
        lappend lines "  $corner {[dict get $pins $clock $corner]}"
      }
      lappend lines "} \$::corner\]\]\]"
      continue
    }
    if {[regexp {at_mean_arrival|mean_clock_arrival|^\s*(source|include|read_\w+)\s} $line]} {
      stop "$sdc line $number: cannot write out '$line'"
    }
    lappend lines $line
  }

  # Nothing of the installation, and no file, may be left
  set text [join $lines \n]\n
  foreach {pattern what} {
    {at_mean_arrival|mean_clock_arrival|clock_arrival::} "a procedure of the sign-off installation"
    {(^|\n)\s*(source|include|read_\w+)\s} "a file to read"
    {(^|[\s\{\["'])(/|~/)[^\s\}\]]+} "an absolute path"
  } {
    if {[regexp -- $pattern $text match]} {
      stop "$name as written still holds $what: '[string trim $match]'"
    }
  }

  set output $::env(OUTPUT)
  set file [open $output.new w]
  puts -nonewline $file $text
  close $file
  file rename -force $output.new $output
  puts "write_handoff_sdc: $output, reference pins of [join [dict keys $pins] {, }] at [join $corners {, }]"
  exit 0
}

# Port slacks of the release's SDC against those of the mode SDC
if {$step eq "compare"} {
  set label $::env(LABEL)
  set tolerance $::env(TOLERANCE)
  foreach side {ORIGINAL RELEASE} {
    set path $::env($side)
    set slacks($side) {}
    foreach line [split [string trim [read_text $path]] \n] {
      if {![regexp {^(\S+)\t(\S+)\t(\S+)$} $line -> port setup hold] || ![string is double $setup] || ![string is double $hold]} {
        stop "$label: $path: cannot read '$line'"
      }
      dict set slacks($side) $port [list $setup $hold]
    }
  }
  set ports [dict keys $slacks(ORIGINAL)]
  if {[lsort $ports] ne [lsort [dict keys $slacks(RELEASE)]]} {
    stop "$label: the two sessions have different ports"
  }

  set failures 0
  set worst {setup {0 -} hold {0 -}}
  foreach port $ports {
    foreach side {setup hold} original [dict get $slacks(ORIGINAL) $port] released [dict get $slacks(RELEASE) $port] {
      set difference [expr {$released eq $original ? 0.0 : abs($released - $original)}]
      if {$difference > [lindex [dict get $worst $side] 0]} {
        dict set worst $side [list $difference $port]
      }
      if {$difference > $tolerance} {
        if {[incr failures] <= 10} {
          puts "FAIL $label: $side slack of $port is $released ps, $original ps with the mode SDC"
        }
      }
    }
  }
  set summary [lmap side {setup hold} {
    lassign [dict get $worst $side] difference port
    expr {$difference > 0 ? [format "%s at most %.4f ps apart (%s)" $side $difference $port] : "$side equal"}
  }]
  puts "release_sdc_check $label: [llength $ports] ports, [join $summary {, }]"
  if {$failures} {
    stop "$label: $failures port slacks differ by more than $tolerance ps"
  }
  exit 0
}

stop "unknown STEP '$step'"
