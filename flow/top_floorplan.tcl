# tgen_top floorplan: L outline, engines, top SRAMs, pins and taps
source flow/common.tcl
source flow/top_settings.tcl

read_physical_views
read_lef $engine_lef
read_timing_views SS
read_liberty $engine_lib

# The withdrawn SRAM must not reach the floorplan
set netlist $::env(INPUT)
set file [open $netlist]
set text [read $file]
close $file
if {[regexp -line {^\s*fakeram_256x128\s+(\S+)} $text -> name]} {
  error "floorplan: $netlist instantiates fakeram_256x128 ($name), which is withdrawn from the memory release"
}
unset text

read_verilog $netlist
link_design $design
read_constraints $flow_sdc

set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    error "floorplan: [$inst getName] is a fakeram_256x128, which is withdrawn from the memory release"
  }
}

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

# Sizes of the site, the engine and the SRAMs
set site [[$db findMaster TAPCELL_ASAP7_75t_L] getSite]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set engine_master [$db findMaster tgen_engine]
set engine_width [microns [$engine_master getWidth]]
set engine_height [microns [$engine_master getHeight]]
set script_master [$db findMaster fakeram7_2048x39]
set script_width [microns [$script_master getWidth]]
set script_height [microns [$script_master getHeight]]
set log_height [microns [[$db findMaster fakeram_256x64] getHeight]]
if {$script_height + 2 * $halo > $lower_leg} {
  error "floorplan: the script store ($script_height um) and its halos do not fit a lower leg of $lower_leg um"
}

# Outline
# The two engine columns and their channels fill three quarters of the
# width. The height is the larger of the engine stack and twice the lower
# leg, and the engines sit in the middle of it. Both sizes are rounded so
# that the notch corner falls on the site grid.
set columns_width [expr {$edge_west + 2 * $engine_width + 2 * $channel}]
set die_width [snap_up [expr {$columns_width * 4.0 / 3.0}] [expr {4 * $site_width}]]
set stack_height [expr {$edge_south + 2 * $engine_height + $channel + $edge_north}]
set leg_height [expr {2 * ($lower_leg + 2 * $core_margin)}]
set die_height [snap_up [expr {max($stack_height, $leg_height)}] [expr {2 * $row_height}]]
set notch_x [expr {0.75 * $die_width}]
set notch_y [expr {0.5 * $die_height}]
set engine_bottom [expr {$edge_south + ($die_height - $stack_height) / 2}]
puts [format "floorplan: die %.3f x %.3f um, notch from (%.3f, %.3f), engine %.3f x %.3f um" \
  $die_width $die_height $notch_x $notch_y $engine_width $engine_height]

# The core is the L itself, so no row enters the notch
set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$die_width - $core_margin}]
set core_top [expr {$die_height - $core_margin}]
set core_notch_x [expr {$notch_x - $core_margin}]
set core_notch_y [expr {$notch_y - $core_margin}]
initialize_floorplan -site [$site getName] \
  -die_area [list 0 0 $die_width 0 $die_width $die_height 0 $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_bottom $core_right $core_notch_y \
    $core_notch_x $core_notch_y $core_notch_x $core_top $core_left $core_top]
source $platform/openroad/tracks.tcl
set_routing_layers -signal $routing_layers -clock $clock_routing_layers

# Notch: hard placement blockage, and an obstruction on every routing and cut layer
set notch [list $notch_x $notch_y $die_width $die_height]
create_blockage -region $notch
foreach layer [$tech getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    create_obstruction -region $notch -layer [$layer getName]
  }
}

# Engines by name: links 0 and 1 in the west column, 2 and 3 in the middle
# one, the even link at the south
set engines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tgen_engine" && [regexp {^u_engine_([0-3])$} [$inst getName] -> link]} {
    dict set engines $link $inst
  }
}
if {[dict size $engines] != 4} {
  error "floorplan: expected engines u_engine_0 to u_engine_3, found [dict size $engines]"
}
dict for {link inst} $engines {
  set x [expr {$edge_west + ($link / 2) * ($engine_width + $channel)}]
  set y [expr {$engine_bottom + ($link % 2) * ($engine_height + $channel)}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
}

# Top SRAMs by master
# The script store stands upright at the east edge of the lower leg, its
# pins facing west. The event-log slices stack at the west side of the
# region, mirrored so that their pins face east. The logic lies between.
set script_stores {}
set log_slices {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram7_2048x39 { lappend script_stores $inst }
    fakeram_256x64 { lappend log_slices $inst }
  }
}
if {[llength $script_stores] != 1 || [llength $log_slices] != 2} {
  error "floorplan: expected one fakeram7_2048x39 and two fakeram_256x64, found [llength $script_stores] and [llength $log_slices]"
}
set x [expr {$core_right - $halo - $script_width}]
place_macro -macro_name [[lindex $script_stores 0] getName] \
  -location [list $x [expr {$core_bottom + $halo}]] -orientation R0
set y [expr {$core_bottom + $halo}]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $log_slices] {
  place_macro -macro_name [$inst getName] -location [list [expr {$notch_x + $halo}] $y] -orientation MY
  set y [expr {$y + $log_height + 2 * $halo}]
}

# Halos, and no rows under the blocks or their halos
set halo_dbu [expr {round($halo * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
  }
}
cut_rows -halo_width_x $halo -halo_width_y $halo

# Pins
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

# AXI4-Lite, clocks, resets and test beside engine 0, on M6 over the lower engines
set west_ports [port_names {s_axi_* core_clk axi_clk core_rst_n axi_rst_n scan_en test_mode scan_in* scan_out*}]
set lower_engine_top [expr {$engine_bottom + $engine_height}]
set_io_pin_constraint -pin_names $west_ports -region left:$engine_bottom-$lower_engine_top

# Returns on the east edge of the lower leg, kept a pin channel below the
# notch: in run 7 the top rx1_nak pins ran along the notch's lower edge, and
# the router's last violations sat at that corner
set_io_pin_constraint -pin_names [port_names rx*] \
  -region right:$core_bottom-[expr {$core_notch_y - $pin_channel}]

# TX, one span of the south edge for each link. The lower engine's link sits
# under that engine's TX pins, and the upper engine's bus comes down beside
# it, in a span wide enough for its pins at two tracks each with a quarter to
# spare.
set track_pitch [microns [[$tech findLayer $vertical_pin_layer] getPitch]]
foreach column {0 1} {
  set lower_link [expr {2 * $column}]
  set upper_link [expr {$lower_link + 1}]
  set column_left [expr {$edge_west + $column * ($engine_width + $channel)}]
  set column_right [expr {$column_left + $engine_width + $channel}]
  set tx_right $column_left
  foreach iterm [[dict get $engines $lower_link] getITerms] {
    if {[string match tx_* [[$iterm getMTerm] getName]]} {
      set tx_right [expr {max($tx_right, [microns [[$iterm getBBox] xMax]])}]
    }
  }
  set upper_ports [port_names tx${upper_link}_*]
  set upper_span [expr {1.25 * 2 * $track_pitch * [llength $upper_ports]}]
  set split [expr {min($tx_right + $halo, $column_right - $upper_span)}]
  set_io_pin_constraint -pin_names [port_names tx${lower_link}_*] -region bottom:$column_left-$split
  set_io_pin_constraint -pin_names $upper_ports -region bottom:$split-$column_right
}

place_pins -hor_layers $horizontal_pin_layer -ver_layers $vertical_pin_layer \
  -corner_avoidance $pin_channel -min_distance 2 -min_distance_in_tracks

# Taps
tapcell \
  -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L

# Notch corner keep-out: fixed filler cells on every free site within
# $notch_keepout um of the core's inner corner, after the taps so that taps
# and end caps keep their sites. Run 10's detailed routing stayed at 29
# violations for five passes, 28 of them within 1.5 um of that corner, where
# the rows west of the notch and under it were filled up to the corner (62%
# after the repairs) and both strips' nets turned around the notch. Placement
# blockages there (run 11) failed the repair stage's legalization check on
# the taps and end caps inside them (DPL-0004); fixed cells hold through
# every legalization, and the final stage's filler placement leaves them.
proc keepout_row {block row box site_dbu origin lo hi masters count_name} {
  upvar $count_name count
  set orient [$row getOrient]
  # Fills the free sites of one row between lo and hi (database units)
  # Sites taken by taps and end caps already placed in this row
  set taken {}
  foreach inst [$block getInsts] {
    set ibox [$inst getBBox]
    if {[$ibox yMin] == [$box yMin] && [$ibox xMax] > $lo && [$ibox xMin] < $hi} {
      lappend taken [list [$ibox xMin] [$ibox xMax]]
    }
  }
  set first [expr {$origin + int(ceil(double($lo - $origin) / $site_dbu)) * $site_dbu}]
  set x $first
  while {$x + $site_dbu <= $hi} {
    set fitted 0
    foreach master $masters {
      set width [$master getWidth]
      if {$x + $width > $hi} {
        continue
      }
      set clear 1
      foreach span $taken {
        if {[lindex $span 0] < $x + $width && [lindex $span 1] > $x} {
          set clear 0
          break
        }
      }
      if {$clear} {
        set inst [odb::dbInst_create $block $master "notch_keepout_[incr count]"]
        $inst setOrient $orient
        $inst setLocation $x [$box yMin]
        $inst setPlacementStatus FIRM
        set x [expr {$x + $width}]
        set fitted 1
        break
      }
    }
    if {!$fitted} {
      set x [expr {$x + $site_dbu}]
    }
  }
}
set keepout_masters [list [$db findMaster FILLER_ASAP7_75t_L] [$db findMaster FILLERxp5_ASAP7_75t_L]]
set dbu [$block getDbUnitsPerMicron]
set corner_x [expr {round($core_notch_x * $dbu)}]
set corner_y [expr {round($core_notch_y * $dbu)}]
set reach [expr {round($notch_keepout * $dbu)}]
set keepout 0
foreach row [$block getRows] {
  set rbox [$row getBBox]
  if {[$rbox yMin] >= $corner_y - $reach && [$rbox yMax] <= $corner_y} {
    set x0 [expr {$corner_x - $reach}]
    set x1 [expr {$corner_x + $reach}]
  } elseif {[$rbox yMin] >= $corner_y && [$rbox yMax] <= $corner_y + $reach} {
    set x0 [expr {$corner_x - $reach}]
    set x1 $corner_x
  } else {
    continue
  }
  set lo [expr {max($x0, [$rbox xMin])}]
  set hi [expr {min($x1, [$rbox xMax])}]
  if {$hi > $lo} {
    keepout_row $block $row $rbox [[$row getSite] getWidth] [lindex [$row getOrigin] 0] $lo $hi $keepout_masters keepout
  }
}
puts [format "floorplan: %d fixed filler cells keep the rows within %.2f um of the notch corner (%.3f, %.3f) empty" \
  $keepout $notch_keepout $core_notch_x $core_notch_y]

# Scan flop swap
if {$scan_insert ne ""} {
  source $scan_insert
}

report_design_area
write_db $::env(OUTPUT)
write_def [file rootname $::env(OUTPUT)].def
