# A copy of the stitched top with one lockup latch taken out of its chain,
# its input joined straight to its loads. The top's scan check must fail on
# the change of clock that is left unguarded.
source flow/common.tcl

read_db $::env(INPUT)
set block [ord::get_db_block]
set latch ""
foreach inst [$block getInsts] {
  if {[string match DLL* [[$inst getMaster] getName]]} {
    set latch $inst
    break
  }
}
if {$latch eq ""} {
  error "no lockup latch to remove"
}
set input [[$latch findITerm D] getNet]
set output [[$latch findITerm Q] getNet]
foreach iterm [$output getITerms] {
  if {[$iterm getInst] ne $latch} {
    $iterm disconnect
    $iterm connect $input
  }
}
foreach bterm [$output getBTerms] {
  $bterm disconnect
  $bterm connect $input
}
puts "removed [$latch getName]"
odb::dbInst_destroy $latch
write_db $::env(OUTPUT)
