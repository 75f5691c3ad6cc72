# tgen_top fill, the final database, and timing at SS and FF on extracted
# parasitics
source flow/common.tcl
source flow/top_settings.tcl
source flow/top_backend.tcl

set corners {SS FF}
read_top_views $corners
read_db $::env(INPUT)

filler_placement $fill_cells
global_connect
check_placement -verbose

# The database and DEF go out before extraction, which drops the router's
# patches
set final [file rootname $::env(OUTPUT)]
write_db $::env(OUTPUT)
write_def $final.def
write_verilog -remove_cells $fill_cells $final.v

set ::clock_tree_built 1
read_constraints $flow_sdc
write_sdc -no_timestamp $final.sdc

# One extraction, with a SPEF file for each corner. ASAP7 has one set of
# rules, so the files agree.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/openroad/rcx_patterns.rules
foreach corner $corners {
  write_spef $final.$corner.spef
  read_spef -corner $corner $final.$corner.spef
}
# Port budgets again, from the register nearest the mean on the extracted
# parasitics, as at the global-route stage
read_constraints $flow_sdc

set report $final.rpt
file delete $report
report_clock_arrival $corners $report
report_clock_layers $report "detailed routes"
report_corners $corners $report "flow"
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# Functional mode, with scan_en and test_mode held low
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_corners $corners $report "functional"
unset_case_analysis [get_ports {scan_en test_mode}]
report_top_cells final

# Hold buffers, and those among them whose fanout reaches an SRAM or an
# engine input through hold buffers only
set block [ord::get_db_block]
set holds {}
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    dict set holds $inst 1
  }
}
proc reaches {inst pattern} {
  global holds
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    set load [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[string match $pattern [[$load getMaster] getName]] || ([dict exists $holds $load] && [reaches $load $pattern])} {
      return 1
    }
  }
  return 0
}
set at_srams 0
set at_engines 0
foreach inst [dict keys $holds] {
  incr at_srams [reaches $inst fakeram*]
  incr at_engines [reaches $inst tgen_engine]
}
puts "final: [dict size $holds] hold buffers, $at_srams of them before SRAM inputs, $at_engines before engine inputs"
