# tgen_top port buffers for the AXI4-Lite pins that meet logic directly,
# on the routed ECO database. The repair stage leaves the AXI pins without
# its own buffers and relies on hold and synthesis buffers, which run 20 did
# not give s_axi_awvalid (into an AND3) and s_axi_wready (straight from its
# flop); sign-off's electrical check wants a buffer at every such pin. The
# new buffers and the cells that legalization moves get new wires, and the
# rest of the routing stays.
source flow/common.tcl
source flow/top_settings.tcl
source flow/top_backend.tcl

read_top_views {SS FF}
read_db $::env(INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set record [file rootname $::env(OUTPUT)].rpt
file delete $record
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
set_dont_use $dont_use

proc log {line} {
  set file [open $::record a]
  puts $file $line
  close $file
  puts "ports: $line"
}

proc is_buffer {iterm} {
  return [regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]
}

# AXI pins that meet logic: an input with a load, or an output with a
# driver, that is no buffer or inverter
set pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match s_axi_* $name] || [set net [$bterm getNet]] eq "NULL"} {
    continue
  }
  set bare 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      if {[$bterm getIoType] eq "INPUT" && ![is_buffer $iterm]} {
        set bare 1
      }
    }
  }
  if {[$bterm getIoType] eq "OUTPUT" && $driver ne "" && ![is_buffer $driver]} {
    set bare 1
  }
  if {$bare} {
    lappend pins $bterm
  }
}
log "[llength $pins] AXI pins without a buffer: [lmap bterm $pins {$bterm getName}]"

proc cell_state {inst} {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
}

set_global_routing_layer_adjustment M2-M5 $global_route_adjustment
set_global_routing_layer_adjustment M6-M7 0
global_route -start_incremental {*}$global_route_timing
set count 0
foreach bterm $pins {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets [[$bterm getNet] getName]] -location [list $x $y] \
    -buffer_name axi_port_buffer_$count
  incr count
}
detailed_placement

# Wires of every net on a new, moved or changed cell go
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_state $inst]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -allow_congestion {*}$global_route_timing
log "[dict size $touched] nets routed again: [lsort [dict keys $touched]]"

# The notch's halo while the router runs, as in the ECO stage
set notch {}
set die [$block getDieArea]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M6" && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
    lappend notch [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[llength $notch] != 1} {
  error "ports: expected one M6 obstruction over the notch, found [llength $notch]"
}
lassign [lindex $notch 0] nx0 ny0 nx1 ny1
set halo [expr {round(0.1 * $dbu)}]
set halos {}
foreach layer {M4 M5 M6 M7} {
  lappend halos [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    [expr {$nx0 - $halo}] [expr {$ny0 - $halo}] $nx1 $ny1]
}

set_thread_count 8
set violations [file rootname $::env(OUTPUT)]_drc.rpt
detailed_route -output_drc $violations -drc_report_iter_step 10 -verbose 1
set_thread_count 4
foreach obstruction $halos {
  odb::dbObstruction_destroy $obstruction
}
set count 0
if {[file exists $violations]} {
  set file [open $violations]
  set count [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
log "$count detailed route violations"
if {$count} {
  write_db [file rootname $::env(OUTPUT)]_violations.odb
  error "ports: $count violations remain, see $violations"
}
global_connect
write_db $::env(OUTPUT)
