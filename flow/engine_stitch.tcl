# tgen_engine scan chains, stitched by location after global placement
source flow/common.tcl
source flow/engine_settings.tcl

read_db $::env(INPUT)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Scan flops by their centres
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    error "stitch: [$inst getName] already has its scan input connected"
  }
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set count [llength $flops]
if {$count < $scan_chains} {
  error "stitch: $count scan flops for $scan_chains chains"
}

# One list in the order of a snake through bands of the given height, from
# north to south or back
proc snake {flops band southward} {
  global dbu
  set height [expr {round($band * $dbu)}]
  set bands {}
  foreach flop $flops {
    dict lappend bands [expr {[lindex $flop 2] / $height}] $flop
  }
  set order [lsort -integer [dict keys $bands]]
  if {$southward} {
    set order [lreverse $order]
  }
  set path {}
  set eastward 1
  foreach key $order {
    set row [lsort -integer -index 1 [dict get $bands $key]]
    if {!$eastward} {
      set row [lreverse $row]
    }
    set path [concat $path $row]
    set eastward [expr {!$eastward}]
  }
  return $path
}

# Chains in columns of equal count from west to east. Each runs south
# through the west half of its column and back north through the east half,
# so that both ends lie near the scan ports on the north edge.
set flops [lsort -integer -index 1 $flops]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $count / $scan_chains}]
  set last [expr {($chain + 1) * $count / $scan_chains - 1}]
  set column [lrange $flops $first $last]
  set half [expr {[llength $column] / 2}]
  set down [snake [lrange $column 0 [expr {$half - 1}]] $scan_band 1]
  set up [snake [lrange $column $half end] $scan_band 0]
  lappend chains [concat $down $up]
}

# Net on an output pin, made if the pin has none
proc output_net {inst pin name} {
  global block
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# Drivers left without loads, back through buffers and tie cells
proc remove_unloaded {net} {
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads || $driver eq "" || ![regexp {^(BUF|TIE)} [[$driver getMaster] getName]]} {
      return
    }
    set input [$driver findITerm A]
    set next "NULL"
    if {$input ne "NULL"} {
      set next [$input getNet]
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

# A new cell at a port, inside the core, where legalization will find a row
proc place_at_port {inst bterm} {
  global core row_height
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set width [[$inst getMaster] getWidth]
  set x [expr {max([$core xMin], min([$core xMax] - $width, ([$box xMin] + [$box xMax]) / 2))}]
  set y [expr {max([$core yMin], min([$core yMax] - $row_height, [$box yMin]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set input_buffer [$db findMaster BUFx2_ASAP7_75t_L]
set order_file [file join [file dirname $::env(OUTPUT)] scan_chains.txt]
set order [open $order_file w]
puts $order "# chain position instance"

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set flops [lindex $chains $chain]

  # Head: scan_in through a buffer of its own
  set port [$block findBTerm "scan_in\[$chain\]"]
  set port_net [$port getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port connect $port_net
  }
  set buffer [odb::dbInst_create $block $input_buffer scan_in_buffer_$chain]
  place_at_port $buffer $port
  [$buffer findITerm A] connect $port_net
  set previous [output_net $buffer Y scan_in_buffered_$chain]

  # Body: each QN into the next SI
  set position 0
  set length 0
  set longest 0
  set last_x ""
  foreach flop $flops {
    lassign $flop inst x y
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst QN "scan_chain_${chain}_$position"]
    if {$last_x ne ""} {
      set hop [expr {abs($x - $last_x) + abs($y - $last_y)}]
      set length [expr {$length + $hop}]
      set longest [expr {max($longest, $hop)}]
    }
    set last_x $x
    set last_y $y
    puts $order "$chain $position [$inst getName]"
    incr position
  }

  # Tail: the last QN takes the place of the constant that the RTL ties to
  # scan_out, at the input of the port's output buffer
  set port [$block findBTerm "scan_out\[$chain\]"]
  set driver [[$port getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    error "stitch: scan_out\[$chain\] is not driven by a port buffer"
  }
  set input [[$driver getInst] findITerm A]
  set constant [$input getNet]
  $input disconnect
  $input connect $previous
  remove_unloaded $constant

  puts [format "stitch: chain %d, %d flops, %.1f um between flops, longest step %.1f um" \
    $chain $position [expr {double($length) / $dbu}] [expr {double($longest) / $dbu}]]
}
close $order
puts "stitch: $count flops in $scan_chains chains, order in $order_file"

write_db $::env(OUTPUT)
