# tgen_top detailed routing along the global routes
source flow/common.tcl
source flow/top_settings.tcl

# Detailed routing is most of the run: it takes eight threads, the other
# stages four
set_thread_count 8

read_db $::env(INPUT)
set_routing_layers -signal $routing_layers -clock $clock_routing_layers

set violations [file rootname $::env(OUTPUT)]_drc.rpt
detailed_route \
  -output_drc $violations \
  -drc_report_iter_step 10 \
  -verbose 1

set count 0
if {[file exists $violations]} {
  set file [open $violations]
  set count [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
puts "route: $count violations"

# A database with violations is kept under another name for a look at them
if {$count} {
  write_db [file rootname $::env(OUTPUT)]_violations.odb
  error "route: $count violations remain, see $violations"
}
write_db $::env(OUTPUT)
