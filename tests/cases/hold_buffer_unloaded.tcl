# A copy of a final database in which the first hold buffer at the end of
# its chain has lost its loads. The hold buffer report must fail on a chain
# that ends nowhere.
read_db $::env(INPUT)
set block [ord::get_db_block]
set buffer ""
foreach inst [$block getInsts] {
  if {![regexp {^hold[0-9]+$} [$inst getName]]} {
    continue
  }
  set last 1
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[regexp {^hold[0-9]+$} [[$iterm getInst] getName]] && [$iterm getInst] ne $inst} {
      set last 0
    }
  }
  if {$last} {
    set buffer $inst
    break
  }
}
if {$buffer eq ""} {
  error "no hold buffer to unload"
}
set net [[$buffer findITerm Y] getNet]
foreach iterm [$net getITerms] {
  if {![$iterm isOutputSignal]} {
    puts "unloaded [$buffer getName]: [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    $iterm disconnect
  }
}
write_db $::env(OUTPUT)
