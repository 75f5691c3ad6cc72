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

# The database is written with any violations left, so that the later
# stages and sign-off's drc show them; the count stays in the log and the
# report beside the database
if {$count} {
  puts "route: WARNING $count violations remain, see $violations"
}
write_db $::env(OUTPUT)
