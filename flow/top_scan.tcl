# tgen_top scan flops, sourced at the end of the floorplan: every DFFHQN
# but the reset synchronizers becomes the SDFH of the same drive, with SE on
# scan_en. SI stays open for the chains, which are stitched by location after
# global placement.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Flops that a net feeds, through buffers and inverters
proc flops_behind {net} {
  set flops {}
  set open [list $net]
  while {[llength $open]} {
    set open [lassign $open net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[string match DFF* $name] && [[$iterm getMTerm] getName] eq "D"} {
        lappend flops $inst
      } elseif {[regexp {^(BUF|INV)} $name]} {
        lappend open [[$inst findITerm Y] getNet]
      }
    }
  }
  return $flops
}

# Reset synchronizers: the first stage takes the reset port, and each later
# stage the stage before it, within the synchronizer's instance. All stay
# plain flops, off the chains.
set synchronizers {}
foreach port {core_rst_n axi_rst_n} {
  set first [flops_behind [[$block findBTerm $port] getNet]]
  if {[llength $first] != 1} {
    error "scan: $port reaches [llength $first] flops, expected the first stage of its synchronizer"
  }
  set prefix [regsub {\.[^.]*$} [[lindex $first 0] getName] {}]
  set stages $first
  while 1 {
    set next {}
    foreach inst [flops_behind [[[lindex $stages end] findITerm QN] getNet]] {
      if {[string first "$prefix." [$inst getName]] == 0} {
        lappend next $inst
      }
    }
    if {[llength $next] != 1} {
      break
    }
    lappend stages [lindex $next 0]
  }
  if {[llength $stages] < 2} {
    error "scan: the synchronizer on $port has [llength $stages] stage"
  }
  foreach inst $stages {
    dict set synchronizers [$inst getName] $port
  }
}

set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $synchronizers [$inst getName]] || ![regsub {^DFFHQN} [$master getName] SDFH scan_name]} {
    continue
  }

  # A new instance under the flop's name, on the flop's nets
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster $scan_name] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

# Only the synchronizers stay plain, and every clock gate tests on scan_en
set remaining 0
set gates 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match DFF* $name] && ![dict exists $synchronizers [$inst getName]]} {
    incr remaining
  }
  if {[string match ICG* $name]} {
    incr gates
    if {[[$inst findITerm SE] getNet] ne $scan_enable} {
      error "scan: clock gate [$inst getName] takes its test enable from elsewhere than scan_en"
    }
  }
}
if {$remaining} {
  error "scan: $remaining flops without a scan twin remain"
}
puts "scan: $swapped flops replaced by SDFH, [dict size $synchronizers] synchronizer flops kept, $gates clock gates on scan_en"
