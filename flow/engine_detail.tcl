# tgen_engine detailed placement, and the figures of the placed block
source flow/common.tcl
source flow/engine_settings.tcl

read_timing_views SS
read_db $::env(INPUT)
read_constraints $flow_sdc
read_parasitics_model
set_routing_layers -signal $routing_layers -clock $clock_routing_layers

detailed_placement
optimize_mirroring
check_placement -verbose

# Timing at the slow corner, ideal clocks
estimate_parasitics -placement
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_tns
report_wns
report_design_area

# Cells by kind and threshold voltage
set block [ord::get_db_block]
set cells 0
set slvt 0
set flops 0
set gates 0
set area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  if {[string match SDF* [$master getName]]} {
    incr flops
  }
  if {[string match ICG* [$master getName]]} {
    incr gates
  }
}
puts [format "placed: %d cells (%d scan flops, %d clock gates), %.1f um2, SLVT %d (%.1f%%)" \
  $cells $flops $gates $area $slvt [expr {100.0 * $slvt / $cells}]]

# Supply pins of the cells added here
global_connect

write_db $::env(OUTPUT)
write_def [file rootname $::env(OUTPUT)].def
write_verilog [file rootname $::env(OUTPUT)].v
