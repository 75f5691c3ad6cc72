# A copy of a final database with one hold buffer made unknown to the
# hold-cell report (FAULT): master swaps it to an inverter with the same
# pins, name renames it to hold_fix_0, a name that no step of the flow gives
read_db $::env(INPUT)
set block [ord::get_db_block]
set buffer ""
foreach inst [$block getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    set buffer $inst
    break
  }
}
if {$buffer eq ""} {
  error "no hold buffer in [$block getName]"
}

set name [$buffer getName]
switch $::env(FAULT) {
  master {
    $buffer swapMaster [[ord::get_db] findMaster INVx2_ASAP7_75t_L]
    if {[[$buffer getMaster] getName] ne "INVx2_ASAP7_75t_L"} {
      error "$name kept its master"
    }
  }
  name {
    $buffer rename hold_fix_0
    if {[$buffer getName] ne "hold_fix_0"} {
      error "$name kept its name"
    }
  }
  default {
    error "unknown fault $::env(FAULT)"
  }
}
puts "$::env(FAULT): $name is now [$buffer getName], a [[$buffer getMaster] getName]"
write_db $::env(OUTPUT)
