# tgen_engine floorplan: outline, SRAMs, keep-outs, pins and taps
source flow/common.tcl
source flow/engine_settings.tcl

read_physical_views
read_timing_views SS

# The withdrawn SRAM must not reach the floorplan
set netlist $::env(INPUT)
set file [open $netlist]
set text [read $file]
close $file
if {[regexp {\mfakeram_256x128\M} $text]} {
  error "floorplan: $netlist instantiates fakeram_256x128, which is withdrawn from the memory release"
}

read_verilog $netlist
link_design $design
read_constraints $flow_sdc

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Grids: placement site, and M5 tracks for the pins on the north and south edges
set site [[$db findMaster TAPCELL_ASAP7_75t_L] getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set pin_offset 0.012
set pin_pitch 0.048

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# SRAMs by master: four replay-store slices in bit order, one template store
set replay {}
set template {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x64 { lappend replay $inst }
    fakeram7_64x256 { lappend template $inst }
  }
}
set replay [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $replay]
if {[llength $replay] != 4 || [llength $template] != 1} {
  error "floorplan: expected 4 fakeram_256x64 and 1 fakeram7_64x256, found [llength $replay] and [llength $template]"
}
set template [lindex $template 0]
set replay_master [[lindex $replay 0] getMaster]
set replay_width [expr {double([$replay_master getWidth]) / $dbu}]
set replay_height [expr {double([$replay_master getHeight]) / $dbu}]
set template_width [expr {double([[$template getMaster] getWidth]) / $dbu}]
set template_height [expr {double([[$template getMaster] getHeight]) / $dbu}]

# Area at the start: cells, with each flop at the size of the scan flop that
# replaces it after the floorplan, and SRAMs
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regsub {^DFFHQN} [$master getName] SDFH scan_name]} {
    set master [$db findMaster $scan_name]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Width: the replay store across the south, as two mirrored pairs whose pin
# edges face a shared channel, and whose backs meet in the middle
set x0 $core_margin
set y0 $core_margin
set replay_x [list $x0]
lappend replay_x [snap_up [expr {$x0 + $replay_width + $pin_channel}] $site_width]
lappend replay_x [snap_up [expr {[lindex $replay_x 1] + $replay_width + $back_gap}] $site_width]
lappend replay_x [snap_up [expr {[lindex $replay_x 2] + $replay_width + $pin_channel}] $site_width]
set x1 [snap_up [expr {[lindex $replay_x 3] + $replay_width}] $site_width]

# Height from the starting utilization
set core_width [expr {$x1 - $x0}]
set core_height [snap_up [expr {($cell_area + $macro_area) / $utilization / $core_width}] $row_height]
set y1 [expr {$y0 + $core_height}]
if {$core_height <= $core_width} {
  error "floorplan: outline $core_width x $core_height um is not taller than wide"
}
puts [format "floorplan: cells %.1f um2 with scan flops, SRAMs %.1f um2, core %.3f x %.3f um" \
  $cell_area $macro_area $core_width $core_height]

initialize_floorplan \
  -die_area [list 0 0 [expr {$x1 + $core_margin}] [expr {$y1 + $core_margin}]] \
  -core_area [list $x0 $y0 $x1 $y1] \
  -site [$site getName]
source $platform/openroad/tracks.tcl

# Replay store in the south half, above a band for the output stage. The
# outer slices face east, the inner ones west, so each pair shares a channel.
set replay_y [snap_up [expr {$y0 + $south_band}] $macro_grid]
foreach inst $replay x $replay_x orientation {MY R0 MY R0} {
  place_macro -macro_name [$inst getName] -location [list $x $replay_y] -orientation $orientation
}

# Template store in the north-west corner, its pins facing east toward I0
set template_y [snap_down [expr {$y1 - $template_height}] $macro_grid]
place_macro -macro_name [$template getName] -location [list $x0 $template_y] -orientation MY

# Keep-out over the M4 band in front of the template store's pin edge, which
# its 256 read and 256 write pins fill
set keepout_x [expr {$x0 + $template_width}]
set keepout_end [snap_up [expr {$keepout_x + $macro_halo + $template_keepout}] $site_width]
create_blockage -region [list $keepout_x $template_y $keepout_end [expr {$template_y + $template_height}]]

# The rows beside the template store start after the keep-out, so that the
# end caps do not land in it
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= round($template_y * $dbu) || [$box yMin] >= round(($template_y + $template_height) * $dbu)} {
    continue
  }
  set start [expr {round($keepout_end * $dbu)}]
  set sites [expr {([$box xMax] - $start) / [$site getWidth]}]
  set name [$row getName]
  set orientation [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $start [$box yMin] $orientation HORIZONTAL $sites [$site getWidth]
}

# Pins, in order along each edge, centred on a track and reaching 0.192 um
# into the die
proc place_pins_along {pins edge from to} {
  global pin_offset pin_pitch vertical_pin_layer horizontal_pin_layer x1 y1 core_margin
  set depth 0.192
  set inside [expr {$depth / 2}]
  set step [expr {($to - $from) / [llength $pins]}]
  set position [expr {$from + $step / 2}]
  foreach pin $pins {
    set track [expr {$pin_offset + round(($position - $pin_offset) / $pin_pitch) * $pin_pitch}]
    switch $edge {
      south {
        place_pin -pin_name $pin -layer $vertical_pin_layer -pin_size [list 0.024 $depth] \
          -location [list $track $inside]
      }
      north {
        place_pin -pin_name $pin -layer $vertical_pin_layer -pin_size [list 0.024 $depth] \
          -location [list $track [expr {$y1 + $core_margin - $inside}]]
      }
      east {
        place_pin -pin_name $pin -layer $horizontal_pin_layer -pin_size [list $depth 0.024] \
          -location [list [expr {$x1 + $core_margin - $inside}] $track]
      }
    }
    set position [expr {$position + $step}]
  }
}

# Ports by name pattern, buses in bit order
proc ports {args} {
  set names {}
  foreach pattern $args {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return [lsort -dictionary -unique $names]
}

# TX on the west 60% of the south edge, bit 0 in the west as in the replay
# slices, with the sideband and tx_ready in the middle. The rest of the edge
# is left to the bus of the engine above, which comes down over this one and
# reaches the top's south edge beside this engine's own bus.
set tx_data [ports tx_data*]
set south [concat [lrange $tx_data 0 127] [ports tx_valid tx_ready tx_replay tx_vc* tx_seq*] \
  [lrange $tx_data 128 end]]
place_pins_along $south south $x0 [expr {$x0 + 0.6 * ($x1 - $x0)}]

# Returns on the east edge: ACK and NAK low, just above the replay store and
# its control, credits high beside I0
set replay_top [expr {$replay_y + $replay_height + $macro_halo}]
set returns_low [concat [ports rx_ack*] [ports rx_nak*]]
place_pins_along $returns_low east $replay_top [expr {$replay_top + 0.48 * [llength $returns_low]}]
set returns_high [ports rx_credit*]
place_pins_along $returns_high east [expr {$y1 - 0.48 * [llength $returns_high]}] $y1

# Top feeds, clock, reset and scan on the north edge east of the template
# store and its keep-out. Over the store only a strip of about 1 um is left
# for the nets to turn east, and pins above it overflowed there.
set north {}
foreach group {cfg_* script_* core_rst_n core_clk scan_* stat_* evt_*} {
  set north [concat $north [ports $group]]
}
place_pins_along $north north $keepout_end $x1

# Every port has its place
foreach bterm [$block getBTerms] {
  set bpins [$bterm getBPins]
  if {![llength $bpins] || [[lindex $bpins 0] getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    error "floorplan: port [$bterm getName] has no place on an edge"
  }
}

# Taps, which also cut the rows under the SRAMs and their halos
tapcell \
  -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

report_design_area
write_db $::env(OUTPUT)
write_def [file rootname $::env(OUTPUT)].def
