# Hold buffers of a final database by the endpoints that their chains feed

# Sourced at the end of a final stage, the session is already timed with
# extracted parasitics. Alone, it reads INPUT, the views of one corner (FF,
# or CORNER) and the parasitics beside INPUT (SPEF, or INPUT's name with
# .CORNER.spef or .spef).
set corner FF
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}
set standalone [expr {[[ord::get_db] getChip] eq "NULL"}]
if {$standalone} {
  read_db $::env(INPUT)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set level [$block getName]
if {[info exists ::env(REPORT)]} {
  set hold_report $::env(REPORT)
} elseif {[info exists ::env(OUTPUT)]} {
  set hold_report [file rootname $::env(OUTPUT)]_hold_buffers.rpt
} else {
  error "hold buffers: set REPORT"
}
file delete $hold_report

# Buffers by name: repair_timing calls its own holdN, and the top's lockup
# repair names its buffers after the latch
set holds {}
set holds_by_name {}
set repeaters {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[regexp {^hold[0-9]+$|_hold_[0-9]+_[0-9]+$} $name]} {
    if {![string match BUF* $master] || [$inst findITerm A] eq "NULL" || [$inst findITerm Y] eq "NULL"} {
      error "hold buffers: $name is a $master, not a buffer"
    }
    dict set holds $inst 1
    dict set holds_by_name $name 1
  } elseif {[string match BUF* $master] && [$inst findITerm A] ne "NULL"} {
    dict set repeaters $inst 1
  }
}
if {![dict size $holds]} {
  error "hold buffers: none found in $level (no instance named holdN or LATCH_hold_R_S)"
}

# A chain starts at a hold buffer whose input comes from neither a hold
# buffer nor a plain buffer behind one. Repair puts hold buffers on both
# sides of existing buffers (the engine's scan_in buffers), so a chain runs
# on through plain buffers.
proc chain_root {inst} {
  global holds repeaters
  set here $inst
  while 1 {
    set net [[$here findITerm A] getNet]
    if {$net eq "NULL"} {
      error "hold buffers: [$here getName] has no input net"
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 1
    }
    set here [$driver getInst]
    if {[dict exists $holds $here]} {
      return 0
    }
    if {![dict exists $repeaters $here]} {
      return 1
    }
  }
}

# Hold buffers of a chain and the pins or ports where it ends
proc follow {root} {
  global holds repeaters
  set open [list $root]
  set seen [dict create $root 1]
  set buffers {}
  set ends {}
  while {[llength $open]} {
    set open [lassign $open inst]
    if {[dict exists $holds $inst]} {
      lappend buffers $inst
    }
    set net [[$inst findITerm Y] getNet]
    set loads 0
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        incr loads
        set load [$iterm getInst]
        if {[dict exists $holds $load] || [dict exists $repeaters $load]} {
          if {[dict exists $seen $load]} {
            error "hold buffers: the chain from [$root getName] loops at [$load getName]"
          }
          dict set seen $load 1
          lappend open $load
        } else {
          lappend ends $iterm
        }
      }
      foreach bterm [$net getBTerms] {
        incr loads
        lappend ends $bterm
      }
    }
    if {!$loads} {
      error "hold buffers: the chain from [$root getName] ends nowhere, at [$inst getName]/Y"
    }
  }
  return [list $buffers $ends]
}

# Path class of a chain's end
proc end_class {end} {
  if {[string match *dbBTerm* $end]} {
    return port
  }
  set inst [$end getInst]
  set master [[$inst getMaster] getName]
  set pin [[$end getMTerm] getName]
  if {[[$inst getMaster] isBlock]} {
    if {$master eq "tgen_engine"} {
      return engine
    }
    if {[string match fakeram* $master]} {
      return sram
    }
    return other
  }
  if {$pin eq "SI" && [string match SDF* $master]} {
    return scan
  }
  if {$pin eq "D" && [string match DLL* $master] && [string match scan_lockup* [$inst getName]]} {
    return scan
  }
  if {$pin eq "D" && [regexp {^(SDF|DFF)} $master]} {
    return data
  }
  return other
}

proc end_name {end} {
  if {[string match *dbBTerm* $end]} {
    return [$end getName]
  }
  return [string map {\\ {}} [[$end getInst] getName]]/[[$end getMTerm] getName]
}

proc end_place {end} {
  global dbu
  if {[string match *dbBTerm* $end]} {
    set box [[lindex [$end getBPins] 0] getBBox]
  } else {
    set box [[$end getInst] getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc buffer_area {inst} {
  global dbu
  set master [$inst getMaster]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Chains, in the database's order
set chains {}
set chained 0
foreach inst [dict keys $holds] {
  if {[chain_root $inst]} {
    lassign [follow $inst] buffers ends
    lappend chains [list $inst $buffers $ends]
    incr chained [llength $buffers]
  }
}
if {$chained != [dict size $holds]} {
  error "hold buffers: [dict size $holds] found, but only $chained on chains from a root"
}

# Timing views, constraints and parasitics for a session of its own
if {$standalone} {
  source flow/common.tcl
  source flow/[string map {tgen_ {}} $level]_settings.tcl
  source flow/engine_backend.tcl
  if {$level eq "tgen_top"} {
    source flow/top_backend.tcl
    read_top_views $corner
  } else {
    read_corner_views $corner
  }
  set ::clock_tree_built 1
  read_constraints $flow_sdc
  set spef ""
  if {[info exists ::env(SPEF)]} {
    set spef $::env(SPEF)
  } else {
    foreach name [list .$corner.spef .spef] {
      if {[file exists [file rootname $::env(INPUT)]$name]} {
        set spef [file rootname $::env(INPUT)]$name
        break
      }
    }
  }
  if {$spef eq "" || ![file exists $spef]} {
    error "hold buffers: no parasitics beside $::env(INPUT); set SPEF"
  }
  read_spef -corner $corner $spef
}
if {[sta::find_scene $corner] eq "NULL"} {
  error "hold buffers: the session has no corner $corner"
}

# Clock arrival at the instance that launches a path, the earliest of all
# corners, which in a final stage's session is the fast corner's
proc launch_clock {start} {
  set inst [[sta::sta_to_db_pin [get_pins $start]] getInst]
  foreach name {CLK clk core_clk} {
    set clock [$inst findITerm $name]
    if {$clock ne "NULL"} {
      return [get_property [get_pins [end_name $clock]] arrival_min_rise]
    }
  }
  error "hold buffers: no clock pin on [$inst getName], which starts a hold path"
}

# Worst hold path to an end, or through it where the end is a logic input:
# slack, the delay of the chain's buffers and of other hold buffers on the
# path, its start and endpoint with the endpoint's class, the clock
# arrivals at launch and capture, and the data path delay from the launch
# clock without any hold buffer, in ps. The buffers' wires and the load
# that they take off their driver stay in.
proc worst_hold {end buffers} {
  global holds_by_name corner
  set name [end_name $end]
  if {[string match *dbBTerm* $end]} {
    set target [list -to [get_ports $name]]
  } elseif {[end_class $end] eq "other"} {
    set target [list -through [get_pins $name]]
  } else {
    set target [list -to [get_pins $name]]
  }
  set worst ""
  foreach path_end [find_timing_paths {*}$target -path_delay min -scenes $corner -group_path_count 1 -endpoint_path_count 1] {
    if {$worst eq "" || [$path_end slack] < [$worst slack]} {
      set worst $path_end
    }
  }
  if {$worst eq ""} {
    return {}
  }

  set points [get_property $worst points]
  set own 0.0
  set other 0.0
  set entry ""
  foreach point $points {
    if {![regexp {^(.+)/(A|Y)$} [get_full_name [$point pin]] -> buffer side] || ![dict exists $holds_by_name $buffer]} {
      continue
    }
    if {$side eq "A"} {
      set entry [$point arrival]
    } elseif {$entry ne ""} {
      set delay [expr {([$point arrival] - $entry) * 1e12}]
      if {[dict exists $buffers $buffer]} {
        set own [expr {$own + $delay}]
      } else {
        set other [expr {$other + $delay}]
      }
    }
  }

  # Everything from the path first: the timer frees it on the next query.
  # A port's launch is its reference's arrival plus its delay.
  set first [lindex $points 0]
  set start [get_full_name [$first pin]]
  set launch [expr {[$first arrival] * 1e12}]
  set endpoint [get_full_name [$worst pin]]
  if {[llength [get_ports -quiet $endpoint]]} {
    set class port
  } else {
    set class [end_class [sta::sta_to_db_pin [$worst pin]]]
  }
  set slack [expr {[$worst slack] * 1e12}]
  set capture [expr {[$worst target_clk_delay] * 1e12}]
  set arrival [expr {[$worst data_arrival_time] * 1e12}]
  set required [expr {[$worst data_required_time] * 1e12}]
  set skew [expr {[$worst clk_skew] * 1e12}]
  set margin [expr {[$worst margin] * 1e12}]

  # The capture clock less the pessimism that the timer removes on the
  # tree's common part. OpenSTA gives no figure for it, and its clock skew
  # is launch - capture - uncertainty - pessimism while the required time
  # is capture + uncertainty - pessimism + hold time.
  if {![llength [get_ports -quiet $start]]} {
    set launch [launch_clock $start]
    set capture [expr {$capture - ($launch - $skew - $required + $margin) / 2}]
  }
  return [dict create slack $slack chain $own other $other start $start endpoint $endpoint class $class \
    launch $launch capture $capture data [expr {$arrival - $launch - $own - $other}]]
}

# Both modes by case analysis on the merged flow constraints. In shift the
# clock gates' SE pins are held at 0 against the port's 1: OpenSTA passes no
# clock edge through a gate whose SE is 1, and the gate's clock arc is the
# same either way. Note that SI and D of the SDFH flops each have a hold
# check with no condition on SE, so both modes check both pins.
set test_ports {}
foreach port {scan_en test_mode} {
  if {[$block findBTerm $port] ne "NULL"} {
    lappend test_ports $port
  }
}
set gate_enables [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*"] -filter "name == SE"]
set timing {}
foreach mode {func shift} {
  set value [expr {$mode eq "shift"}]
  set_case_analysis $value [get_ports $test_ports]
  if {$value && [llength $gate_enables]} {
    suppress_message STA 1521
    set_case_analysis 0 $gate_enables
  }
  foreach chain $chains {
    set buffers {}
    foreach buffer [lindex $chain 1] {
      dict set buffers [$buffer getName] 1
    }
    foreach end [lindex $chain 2] {
      dict set timing $mode $end [worst_hold $end $buffers]
    }
  }
  if {$value && [llength $gate_enables]} {
    unset_case_analysis $gate_enables
    unsuppress_message STA 1521
  }
  unset_case_analysis [get_ports $test_ports]
}

# Figures by class. A chain counts under the first class in this order that
# one of its ends has, since some chains that end at a scan input feed logic
# as well.
set order {sram engine port scan data other}
set titles {
  sram "SRAM input" engine "engine input" port "output port" scan "scan input (SI)"
  data "flop data (D)" other "other"
}
set rows {}
foreach class $order {
  dict set rows $class {buffers 0 chains 0 ends 0 area 0.0 func 0 shift 0 neither 0 spare 0}
}
set total_area 0.0
set mixed 0
set beyond {}
set shared {}
set lines {}
foreach chain $chains {
  lassign $chain root buffers ends
  set area 0.0
  foreach buffer $buffers {
    set area [expr {$area + [buffer_area $buffer]}]
  }
  set total_area [expr {$total_area + $area}]
  set classes [lmap end $ends {end_class $end}]
  if {[llength [lsort -unique $classes]] > 1} {
    incr mixed
  }
  foreach class $order {
    if {$class in $classes} {
      break
    }
  }

  set needed {}
  foreach end $ends end_class $classes {
    set columns [list [$root getName] [llength $buffers] $end_class [end_name $end] {*}[end_place $end]]
    foreach mode {func shift} {
      set path [dict get $timing $mode $end]
      if {![dict size $path]} {
        lappend columns - - -
        continue
      }
      set without [expr {[dict get $path slack] - [dict get $path chain]}]
      if {$without < 0} {
        dict set needed $mode 1
      }
      lappend columns [dict get $path slack] [dict get $path chain] $without
    }
    set path [dict get $timing func $end]
    if {![dict size $path]} {
      set path [dict get $timing shift $end]
    }
    if {$end_class eq "other"} {
      dict incr beyond [expr {[dict size $path] ? [dict get $path class] : "none"}]
    }
    if {[dict size $path]} {
      lappend columns [dict get $path other] [dict get $path start] [dict get $path endpoint] [dict get $path launch] \
        [dict get $path capture] [expr {[dict get $path capture] - [dict get $path launch]}] [dict get $path data]
      if {[dict get $path other] > 0} {
        dict set shared $root 1
      }
    } else {
      lappend columns - - - - - - -
    }
    lappend lines $columns
  }

  set row [dict get $rows $class]
  dict incr row buffers [llength $buffers]
  dict incr row chains
  dict incr row ends [llength $ends]
  dict set row area [expr {[dict get $row area] + $area}]
  set func [dict exists $needed func]
  set shift [dict exists $needed shift]
  dict incr row func $func
  dict incr row shift $shift
  if {!$func && !$shift} {
    dict incr row neither
    dict incr row spare [llength $buffers]
  }
  dict set rows $class $row
}

# Report: the table, then every end of every chain
set file [open $hold_report w]
puts $file "Hold buffers of $level at $corner: [dict size $holds] in [llength $chains] chains, [format %.2f $total_area] um2\n"
set format "%-16s %8s %7s %6s %9s %6s %6s %8s %8s"
puts $file [format $format class buffers chains ends um2 func shift neither spare]
foreach class $order {
  set row [dict get $rows $class]
  puts $file [format $format [dict get $titles $class] [dict get $row buffers] [dict get $row chains] \
    [dict get $row ends] [format %.2f [dict get $row area]] [dict get $row func] [dict get $row shift] \
    [dict get $row neither] [dict get $row spare]]
  puts [format "hold buffers: %s, %d in %d chains to %d ends, %.2f um2, chains needed in func %d, in shift %d, in neither %d (%d buffers)" \
    [dict get $titles $class] [dict get $row buffers] [dict get $row chains] [dict get $row ends] \
    [dict get $row area] [dict get $row func] [dict get $row shift] [dict get $row neither] [dict get $row spare]]
}
puts $file "\nfunc, shift: chains that one of their ends needs in that mode, its hold slack less the"
puts $file "chain's delay being below 0. neither: chains that no end needs in either mode, and spare:"
puts $file "their buffers. $mixed chains end in more than one class, and [dict size $shared] share a worst path with"
puts $file "other hold buffers, which stay in that chain's figures."
set counts {}
foreach class [concat $order none] {
  if {[dict exists $beyond $class]} {
    lappend counts "[dict get $beyond $class] [string map {none {no path}} $class]"
  }
}
puts $file "Ends at other pins, by the worst path's endpoint: [join $counts {, }]."
puts [format "hold buffers: %d in %d chains, %.2f um2, report in %s" [dict size $holds] [llength $chains] $total_area $hold_report]

puts $file "\nEnds, times in ps at $corner: hold slack, the chain's delay and the slack without it in each"
puts $file "mode, then on the worst path (func, or shift if func has none) the delay of other hold buffers,"
puts $file "start and endpoint, launch and capture clock arrival, skew, and the data delay from the launch"
puts $file "clock without any hold buffer. A logic input's path is the worst through it.\n"
puts $file [join {root buffers class end x y func_slack func_chain func_without shift_slack shift_chain \
  shift_without other_holds start endpoint launch capture skew data} "\t"]
foreach columns $lines {
  puts $file [join [lmap value $columns {expr {[string is double -strict $value] && ![string is integer -strict $value] ? [format %.1f $value] : $value}}] "\t"]
}
close $file
