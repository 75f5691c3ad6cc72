# Cells added for hold in a final database, by the class of path that their
# chains serve, and the chains that no end needs

set step $::env(STEP)
set folder $::env(FOLDER)
file mkdir $folder
set chain_file $folder/chains.tsv
set classes {port sram scan data other}
set titles {port "port path" sram "SRAM input" scan "scan input" data "flop data (D)" other "other"}

# Chain table
proc read_chains {path} {
  set table [dict create level "" origins {} chains {} ends {}]
  set file [open $path]
  while {[gets $file line] >= 0} {
    set fields [split $line "\t"]
    switch [lindex $fields 0] {
      level {
        dict set table level [lindex $fields 1]
      }
      origin {
        lassign $fields - key count hold source
        dict set table origins $key [dict create count $count hold $hold source $source]
      }
      chain {
        lassign $fields - index root class judge area cells
        dict set table chains $index [dict create root $root class $class judge $judge area $area cells $cells]
      }
      end {
        lassign $fields - index name kind class branch
        dict lappend table ends [list $index $name $kind $class $branch]
      }
      default {
        error "hold cells: unreadable line in $path: $line"
      }
    }
  }
  close $file
  if {[dict get $table level] eq "" || ![dict size [dict get $table chains]]} {
    error "hold cells: $path holds no chains"
  }
  return $table
}

if {$step eq "chains"} {
  read_db $::env(INPUT)
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Synthesized names
  set synthesized {}
  set file [open $::env(SYNTH_NETLIST)]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s+\S+\s+\\?(\S+)\s*\($} $line -> name]} {
      dict set synthesized $name 1
    }
  }
  close $file
  if {![dict size $synthesized]} {
    error "hold cells: no instance found in $::env(SYNTH_NETLIST)"
  }

  # Origins: name pattern, added for hold, step. A tie cell that
  # repair_tie_fanout adds takes a synthesized name and a count.
  set origins {
    synthesis      {} 0 "synthesis: cells and registers"
    sram           {} 0 "synthesis: SRAM macros"
    engine         {} 0 "synthesis: tgen_engine blocks"
    tie            {} 0 "repair_tie_fanout, top placement"
    tap            {^(TAP_TAPCELL_ROW(_[0-9]+)+|PHY_EDGE_ROW(_[0-9]+)+_(Left|Right)_[0-9]+)$} 0 "tapcell, floorplan"
    keepout        {^notch_keepout_[0-9]+$} 0 "fixed fill at the notch, top floorplan"
    port_buffer    {^(input|output)[0-9]+$} 0 "buffer_ports, engine placement"
    placement      {^place[0-9]+$} 0 "repair_design -pre_placement and timing-driven global_placement"
    scan_buffer    {^scan_in_buffer_[0-9]+$} 0 "engine scan stitching"
    lockup_latch   {^scan_lockup_[0-9]+_[0-9]+$} 1 "top scan stitching"
    top_port       {^port_buffer_[0-9]+$} 0 "insert_buffer, top repair"
    electrical     {^(wire|load_slew|fanout|max_length|max_cap)[0-9]+$} 0 "repair_design, repair_clock_nets"
    setup          {^(rebuffer|clone|split)[0-9]*$} 0 "repair_timing -setup"
    tree           {^(clkbuf_.+|clkload[0-9]+|delaybuf_[0-9]+_.+)$} 0 "clock_tree_synthesis"
    tree_own       {^(sram_clock_gate_[0-9]+|clock_delay_.+_[0-9]+|u_engine_[0-9]+_clock_buffer|core_clk_east_tap)$} 0 "own clock tree cells, engine and top tree stages"
    skew_step      {^clock_skew_u_engine_[0-9]+_[0-9]+$} 0 "clock delay steps, top ECO"
    hold_repair    {^hold[0-9]+$} 1 "repair_timing -hold: tree, global route, top ECO"
    lockup_repair  {^scan_lockup_[0-9]+_[0-9]+_hold_[0-9]+_[0-9]+$} 1 "repair_lockup_hold, top tree and global route"
    fill           {^FILLER_[0-9]+_[0-9]+$} 0 "filler_placement, final and recovery stages"
  }

  # Hold masters, in any threshold, since the ECO stages swap thresholds
  set hold_master {^(BUFx[0-9]+f?|HB[0-9]xp67)_ASAP7_75t_(L|SL|R)$}
  set latch_master {^DLLx[0-9]_ASAP7_75t_(L|SL|R)$}

  # Every instance by origin
  set counts {}
  set holds {}
  set latches {}
  set repeaters {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set plain [string map {\\ {}} $name]
    set origin ""
    if {[dict exists $synthesized $plain]} {
      if {$master eq "tgen_engine"} {
        set origin engine
      } elseif {[[$inst getMaster] isBlock]} {
        set origin sram
      } else {
        set origin synthesis
      }
    } elseif {[string match TIE* $master] && [dict exists $synthesized [regsub {_[0-9]+$} $plain {}]]} {
      set origin tie
    } else {
      foreach {key pattern hold source} $origins {
        if {$pattern ne "" && [regexp $pattern $name]} {
          set origin $key
          break
        }
      }
    }
    if {$origin eq ""} {
      error "hold cells: $name ($master) has a name that no step of the flow gives"
    }
    dict incr counts $origin

    switch $origin {
      lockup_latch {
        if {![regexp $latch_master $master]} {
          error "hold cells: $name is a $master, not a known lockup latch master"
        }
        dict set latches $inst 1
      }
      hold_repair - lockup_repair {
        if {![regexp $hold_master $master] || [$inst findITerm A] eq "NULL" || [$inst findITerm Y] eq "NULL"} {
          error "hold cells: $name is a $master, not a known hold master"
        }
        dict set holds $inst 1
      }
      default {
        if {[string match BUF* $master] && [$inst findITerm A] ne "NULL" && [$inst findITerm Y] ne "NULL"} {
          dict set repeaters $inst 1
        }
      }
    }
  }
  if {![dict size $holds]} {
    error "hold cells: no hold cell in [$block getName]"
  }

  # Lockup repair buffers and their latches
  set latch_names [lmap inst [dict keys $latches] {$inst getName}]
  foreach inst [dict keys $holds] {
    if {[regexp {^(.+)_hold_[0-9]+_[0-9]+$} [$inst getName] -> latch] && $latch ni $latch_names} {
      error "hold cells: [$inst getName] names no lockup latch of this database"
    }
  }

  # Port paths, traced as the engine's recovery stage traces them
  proc sequential {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [regexp {^(SDF|DFF|DLL|DHL|ICG)} [$master getName]]}]
  }
  proc trace_cone {nets forward} {
    set cells {}
    set open $nets
    set seen {}
    while {[llength $open]} {
      set open [lassign $open net]
      if {[dict exists $seen $net]} {
        continue
      }
      dict set seen $net 1
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] == $forward} {
          continue
        }
        set inst [$iterm getInst]
        if {[dict exists $cells $inst] || [sequential $inst]} {
          continue
        }
        dict set cells $inst 1
        foreach other [$inst getITerms] {
          if {[$other getSigType] in {POWER GROUND} || [$other getNet] eq "NULL"} {
            continue
          }
          if {[$other isOutputSignal] == $forward} {
            lappend open [$other getNet]
          }
        }
      }
    }
    return $cells
  }
  set clocks {core_clk axi_clk}
  set from_pins {}
  set to_pins {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getName] in $clocks || [$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      lappend from_pins $net
    } else {
      lappend to_pins $net
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "tgen_engine"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [[$iterm getMTerm] getName] in $clocks || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        lappend from_pins $net
      } else {
        lappend to_pins $net
      }
    }
  }
  set port_cells [dict merge [trace_cone $from_pins 1] [trace_cone $to_pins 0]]

  # A chain runs on through plain buffers, since repair puts hold buffers on
  # both sides of existing ones
  proc chain_root {inst} {
    global holds repeaters
    set here $inst
    while 1 {
      set net [[$here findITerm A] getNet]
      if {$net eq "NULL"} {
        error "hold cells: [$here getName] has no input net"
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

  # Chain cells, and ends with the cells before them
  proc follow {root} {
    global holds repeaters
    set open [list $root]
    set branch [dict create $root [list [$root getName]]]
    set cells {}
    set ends {}
    while {[llength $open]} {
      set open [lassign $open inst]
      if {[dict exists $holds $inst]} {
        lappend cells $inst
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
            if {[dict exists $branch $load]} {
              error "hold cells: the chain from [$root getName] loops at [$load getName]"
            }
            set way [dict get $branch $inst]
            if {[dict exists $holds $load]} {
              lappend way [$load getName]
            }
            dict set branch $load $way
            lappend open $load
          } else {
            lappend ends [list $iterm [dict get $branch $inst]]
          }
        }
        foreach bterm [$net getBTerms] {
          incr loads
          lappend ends [list $bterm [dict get $branch $inst]]
        }
      }
      if {!$loads} {
        error "hold cells: the chain from [$root getName] ends nowhere, at [$inst getName]/Y"
      }
    }
    return [list $cells $ends]
  }

  # End name, kind and class
  proc describe {end} {
    global latches
    if {[string match *dbBTerm* $end]} {
      return [list [$end getName] port port]
    }
    set inst [$end getInst]
    set master [[$inst getMaster] getName]
    set pin [[$end getMTerm] getName]
    set name [string map {\\ {}} [$inst getName]]/$pin
    if {$master eq "tgen_engine"} {
      return [list $name engine port]
    }
    if {[string match fakeram* $master]} {
      return [list $name pin sram]
    }
    if {($pin eq "SI" && [string match SDF* $master]) || ($pin eq "D" && [dict exists $latches $inst])} {
      return [list $name pin scan]
    }
    if {$pin eq "D" && [regexp {^(SDF|DFF)} $master]} {
      return [list $name pin data]
    }
    return [list $name pin other]
  }

  proc cell_area {inst} {
    global dbu
    set master [$inst getMaster]
    return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }

  # Chains, under their first class; port paths come first, since flat
  # timing judges them
  set file [open $chain_file w]
  puts $file "level\t[$block getName]"
  foreach {key pattern hold source} $origins {
    puts $file [join [list origin $key [expr {[dict exists $counts $key] ? [dict get $counts $key] : 0}] $hold $source] "\t"]
  }
  set index 0
  set chained 0
  set totals {}
  foreach inst [dict keys $holds] {
    if {![chain_root $inst]} {
      continue
    }
    lassign [follow $inst] cells ends
    incr chained [llength $cells]
    set described [lmap end $ends {describe [lindex $end 0]}]
    set end_classes [lmap entry $described {lindex $entry 2}]
    set class ""
    foreach cell $cells {
      if {[dict exists $port_cells $cell]} {
        set class port
        break
      }
    }
    foreach candidate $classes {
      if {$class eq "" && $candidate in $end_classes} {
        set class $candidate
      }
    }
    set area 0.0
    foreach cell $cells {
      set area [expr {$area + [cell_area $cell]}]
    }
    set judge [expr {$class eq "port" ? "flat" : "block"}]
    puts $file [join [list chain $index [$inst getName] $class $judge [format %.4f $area] \
      [lmap cell $cells {$cell getName}]] "\t"]
    foreach entry $described end $ends {
      puts $file [join [list end $index {*}$entry [lindex $end 1]] "\t"]
    }
    dict incr totals $class [llength $cells]
    incr index
  }
  if {$chained != [dict size $holds]} {
    error "hold cells: [dict size $holds] hold buffers, but only $chained on chains from a root"
  }

  # Lockup latches are counted and not judged: the path arithmetic cannot
  # take a latch out of a path
  foreach inst [dict keys $latches] {
    puts $file [join [list chain $index [$inst getName] scan latch [format %.4f [cell_area $inst]] [$inst getName]] "\t"]
    dict incr totals scan
    incr index
  }
  close $file

  foreach {key pattern hold source} $origins {
    if {[dict exists $counts $key]} {
      puts [format "hold cells: origin %-14s %7d%s" $key [dict get $counts $key] [expr {$hold ? ", added for hold" : ""}]]
    }
  }
  puts "hold cells: [expr {[dict size $holds] + [dict size $latches]}] in $index chains ($totals), table in $chain_file"
}

if {$step eq "timing"} {
  set view $::env(VIEW)
  set hold_level [dict get [read_chains $chain_file] level]
  set output $folder/${view}_$::env(MODE)_$::env(CORNER).tsv
  file delete $output

  # Block or flat session; flat timing's own checks must pass
  if {$view eq "block"} {
    set mode $::env(MODE)
    set corner $::env(CORNER)
    source flow/common.tcl
    source flow/[string map {tgen_ {}} $hold_level]_settings.tcl
    source flow/engine_backend.tcl
    if {$hold_level eq "tgen_top"} {
      source flow/top_backend.tcl
      read_top_views $corner
    } else {
      read_corner_views $corner
    }
    read_db $::env(INPUT)
    read_spef [string map [list "{corner}" $corner] $::env(SPEF)]
    set ::clock_tree_built 1
    read_constraints constraints/$hold_level.$mode.sdc
    set instances {{}}
  } else {
    set ::env(REPORT) $folder/flat_$::env(MODE)_$::env(CORNER).rpt
    source flow/flat_timing.tcl
    set instances {{}}
    if {$hold_level eq "tgen_engine"} {
      set instances {u_engine_0/ u_engine_1/ u_engine_2/ u_engine_3/}
    }
  }
  set table [read_chains $chain_file]

  # OpenSTA passes no clock edge through a clock gate whose SE is held at 1,
  # which would leave the gated registers untimed in shift; the gate's clock
  # arc is the same with SE at 0
  if {$mode eq "shift"} {
    if {$view eq "block"} {
      suppress_message STA 1521
    } else {
      suppress_msg 1521
    }
    set_case_analysis 0 [get_pins -of_objects [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"] -filter "name == SE"]
  }
  report_worst_slack -min -digits 2

  # Pin values in ps
  proc pin_value {pin property} {
    set value [get_property $pin $property]
    if {![string is double -strict $value] || abs($value) > 1e6} {
      return ""
    }
    return $value
  }

  proc lookup {name} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      error "hold cells: no pin $name in this session"
    }
    return $pin
  }

  # Leaf pins of an end, beyond an engine's boundary when flat
  proc end_pins {name kind instance} {
    set pin [lookup $instance$name]
    if {![$pin is_hierarchical]} {
      return [list $pin]
    }
    set scope [lindex [split [get_full_name $pin] /] 0]/
    set inside [expr {$kind eq "engine"}]
    set loads {}
    set iterator [[$pin net] connected_pin_iterator]
    while {[$iterator has_next]} {
      set other [$iterator next]
      if {![$other is_hierarchical] && [$other is_load] && [string match $scope* [get_full_name $other]] == $inside} {
        lappend loads $other
      }
    }
    $iterator finish
    if {![llength $loads]} {
      error "hold cells: no load beyond $instance$name"
    }
    return $loads
  }

  # Cell delays, the same on every path through the cell
  set delays {}
  proc cell_delay {cell edge} {
    global delays
    if {![dict exists $delays $cell $edge]} {
      set in [pin_value [lookup $cell/A] arrival_min_$edge]
      set out [pin_value [lookup $cell/Y] arrival_min_$edge]
      dict set delays $cell $edge [expr {$in eq "" || $out eq "" ? "" : $out - $in}]
    }
    return [dict get $delays $cell $edge]
  }

  # Slack without the chain, at the worse edge. The chain's wires and the
  # load it takes off its driver stay in.
  set file [open $output w]
  puts $file "# $hold_level $view $mode $corner"
  set lines 0
  foreach end [dict get $table ends] {
    lassign $end index name kind class branch
    if {[dict get $table chains $index judge] ne $view} {
      continue
    }
    foreach instance $instances {
      set pins [end_pins $name $kind $instance]
      set worst {}
      foreach edge {rise fall} {
        set slack ""
        foreach pin $pins {
          set value [pin_value $pin slack_min_$edge]
          if {$value ne "" && ($slack eq "" || $value < $slack)} {
            set slack $value
          }
        }
        if {$slack eq ""} {
          continue
        }
        set delay 0.0
        foreach cell $branch {
          set step_delay [cell_delay $instance$cell $edge]
          if {$step_delay eq ""} {
            error "hold cells: $instance$name has a $edge slack at $corner in $mode, but $instance$cell no arrival"
          }
          set delay [expr {$delay + $step_delay}]
        }
        if {![llength $worst] || $slack - $delay < [lindex $worst 2]} {
          set worst [list $slack $delay [expr {$slack - $delay}]]
        }
      }
      if {![llength $worst]} {
        set worst {- - -}
      } else {
        set worst [lmap value $worst {format %.2f $value}]
      }
      puts $file [join [list $index $name [expr {$instance eq "" ? "-" : [string trimright $instance /]}] {*}$worst] "\t"]
      incr lines
    }
  }
  puts $file "# $lines ends"
  close $file
  puts "hold cells: $lines ends of $hold_level timed $view in $mode at $corner, in $output"
}

if {$step eq "report"} {
  set margin [expr {[info exists ::env(MARGIN)] ? $::env(MARGIN) : ""}]
  if {![string is double -strict $margin]} {
    error "hold cells: MARGIN, the margin in ps that a chain's ends must keep, is '$margin'"
  }
  set margin [format %g $margin]
  set table [read_chains $chain_file]
  set hold_level [dict get $table level]
  set chains [dict get $table chains]
  set instances [expr {$hold_level eq "tgen_engine" ? 4 : 1}]

  # Expected ends per session
  set expected {block 0 flat 0}
  foreach end [dict get $table ends] {
    set judge [dict get $chains [lindex $end 0] judge]
    dict incr expected $judge [expr {$judge eq "flat" ? $instances : 1}]
  }

  # Worst slack without each chain
  set worst {}
  set sessions {}
  foreach view {block flat} {
    foreach mode {func shift} {
      foreach corner {SS TT FF} {
        set path $folder/${view}_${mode}_$corner.tsv
        lappend sessions "$view $mode $corner"
        if {![file readable $path]} {
          error "hold cells: no table of the $view session in $mode at $corner ($path)"
        }
        set file [open $path]
        set lines [split [string trimright [read $file] \n] \n]
        close $file
        if {[lindex $lines 0] ne "# $hold_level $view $mode $corner"} {
          error "hold cells: $path is not the $view table of $hold_level in $mode at $corner"
        }
        if {[lindex $lines end] ne "# [dict get $expected $view] ends"} {
          error "hold cells: $path ends with '[lindex $lines end]', expected [dict get $expected $view] ends"
        }
        foreach line [lrange $lines 1 end-1] {
          lassign [split $line "\t"] index name instance slack delay without
          if {![dict exists $chains $index] || [dict get $chains $index judge] ne $view
              || !([string is double -strict $without] || $without eq "-")} {
            error "hold cells: unreadable line in $path: $line"
          }
          if {$without eq "-"} {
            continue
          }
          if {![dict exists $worst $index] || $without < [lindex [dict get $worst $index] 0]} {
            dict set worst $index [list $without $slack $delay $mode $corner $name $instance]
          }
        }
        if {[llength $lines] - 2 != [dict get $expected $view]} {
          error "hold cells: $path has [expr {[llength $lines] - 2}] lines for [dict get $expected $view] ends"
        }
      }
    }
  }

  # Figures by class
  set margins [lsort -real -unique [lmap level [list 0 5 10 15 20 $margin] {format %g $level}]]
  set rows {}
  foreach class $classes {
    dict set rows $class [dict create cells 0 chains 0 area 0.0 latches 0 untimed 0]
  }
  set total_cells 0
  set total_area 0.0
  dict for {index chain} $chains {
    set class [dict get $chain class]
    set count [llength [dict get $chain cells]]
    set area [dict get $chain area]
    set row [dict get $rows $class]
    dict incr row cells $count
    dict incr row chains
    dict set row area [expr {[dict get $row area] + $area}]
    if {[dict get $chain judge] eq "latch"} {
      dict incr row latches $count
    } else {
      set timed [dict exists $worst $index]
      if {!$timed} {
        dict incr row untimed $count
      }
      foreach level $margins {
        if {!$timed || [lindex [dict get $worst $index] 0] >= $level} {
          dict incr row needless,$level $count
          dict set row area,$level [expr {([dict exists $row area,$level] ? [dict get $row area,$level] : 0.0) + $area}]
        }
      }
    }
    dict set rows $class $row
    incr total_cells $count
    set total_area [expr {$total_area + $area}]
  }
  proc figure {row key} {
    return [expr {[dict exists $row $key] ? [dict get $row $key] : 0}]
  }

  set report $folder/hold_cells.rpt
  set file [open $report w]
  puts $file [format "Hold cells of %s: %d in %d chains, %.2f um2; margin %s ps" \
    $hold_level $total_cells [dict size $chains] $total_area $margin]

  puts $file "\nInstances by origin\n"
  puts $file [format "%-14s %8s  %-5s %s" origin count hold step]
  dict for {key origin} [dict get $table origins] {
    puts $file [format "%-14s %8d  %-5s %s" $key [dict get $origin count] \
      [expr {[dict get $origin hold] ? "yes" : "no"}] [dict get $origin source]]
  }

  puts $file "\nHold cells by class, and those in chains that no end needs at the margin\n"
  set format "%-14s %7s %7s %9s %9s %9s %9s %9s"
  puts $file [format $format class cells chains um2 needless um2 latches untimed]
  foreach class $classes {
    set row [dict get $rows $class]
    puts $file [format $format [dict get $titles $class] [dict get $row cells] [dict get $row chains] \
      [format %.2f [dict get $row area]] [figure $row needless,$margin] [format %.2f [figure $row area,$margin]] \
      [dict get $row latches] [dict get $row untimed]]
    puts [format "hold cells: %s, %d in %d chains, %.2f um2; at %s ps %d needless (%.2f um2)" \
      [dict get $titles $class] [dict get $row cells] [dict get $row chains] [dict get $row area] $margin \
      [figure $row needless,$margin] [figure $row area,$margin]]
  }

  puts $file "\nCells in chains that no end needs, by margin in ps\n"
  puts $file [format "%-14s[string repeat { %7s} [llength $margins]]" class {*}$margins]
  foreach class $classes {
    set row [dict get $rows $class]
    puts $file [format "%-14s[string repeat { %7s} [llength $margins]]" [dict get $titles $class] \
      {*}[lmap level $margins {figure $row needless,$level}]]
  }
  set sums [lmap level $margins {
    tcl::mathop::+ {*}[lmap class $classes {figure [dict get $rows $class] needless,$level}]
  }]
  puts $file [format "%-14s[string repeat { %7s} [llength $margins]]" total {*}$sums]
  puts "hold cells: $total_cells in [dict size $chains] chains, [format %.2f $total_area] um2;\
needless at [join $margins {, }] ps: [join $sums {, }]; report in $report"

  puts $file "\nA chain is needed where, in some session, the worst hold slack through one"
  puts $file "of its ends less the delay of the chain's own cells on the way is below the"
  puts $file "margin, in one of [llength $sessions] sessions: SS, TT and FF in func and shift, on the"
  puts $file "level's own constraints (block) and flat. Port paths are timed flat only,"
  puts $file "the others block only. Latches: lockup latches,"
  puts $file "counted and not judged. Untimed: cells of chains without a hold path in any"
  puts $file "session, which no end needs by this rule; they are among the needless."

  puts $file "\nChains, times in ps: the worst slack without the chain, and where\n"
  puts $file [join {chain root class cells um2 without slack chain_delay mode corner end instance} "\t"]
  dict for {index chain} $chains {
    set columns [list $index [dict get $chain root] [dict get $chain class] [llength [dict get $chain cells]] \
      [format %.4f [dict get $chain area]]]
    if {[dict get $chain judge] eq "latch"} {
      lappend columns latch - - - - - -
    } elseif {![dict exists $worst $index]} {
      lappend columns untimed - - - - - -
    } else {
      lappend columns {*}[dict get $worst $index]
    }
    puts $file [join $columns "\t"]
  }
  close $file
}
