# tgen_engine scan flops: every DFFHQN becomes the SDFH of the same drive,
# with SE on scan_en. SI stays open for the chains, which are stitched by
# location after global placement.
source flow/common.tcl
source flow/engine_settings.tcl

read_timing_views SS
read_db $::env(INPUT)

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regsub {^DFFHQN} [$master getName] SDFH scan_name]} {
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

set remaining 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    incr remaining
  }
}
if {$remaining} {
  error "scan: $remaining flops without a scan twin remain"
}
puts "scan: $swapped flops replaced by SDFH, SI open for stitching"

report_design_area
write_db $::env(OUTPUT)
