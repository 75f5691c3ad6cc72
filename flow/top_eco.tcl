# tgen_top changes on the routed database that need no new routing
source flow/common.tcl
source flow/top_settings.tcl

read_db $::env(INPUT)
set block [ord::get_db_block]

# A net named as an instance loses its parasitics: a SPEF reader takes its
# nodes (NET:NODE) for that instance's pins. The clock tree's delay steps
# and their nets share names in run 7.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} {
    continue
  }
  set new ${name}_net
  if {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL"} {
    error "eco: $new is taken, $name keeps its name"
  }
  $net rename $new
  incr renamed
}
puts "eco: $renamed nets renamed"

write_db $::env(OUTPUT)
