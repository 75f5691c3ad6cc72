# Holds the top's stitched scan chains (INPUT, .odb) to their rules
source flow/common.tcl
source flow/top_settings.tcl

read_db $::env(INPUT)
set block [ord::get_db_block]
set passed 0
set failed 0

proc check {ok message} {
  if {$ok} {
    incr ::passed
    puts "PASS $message"
  } else {
    incr ::failed
    puts "FAIL $message"
  }
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

# Port behind a net, back through buffers, inverters and clock gates
proc source_port {net} {
  for {set depth 0} {$depth < 100} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input ""
    foreach name {A CLK} {
      set iterm [$inst findITerm $name]
      if {$iterm ne "NULL" && [regexp {^(BUF|INV|ICG)} [master_of $inst]]} {
        set input $iterm
        break
      }
    }
    if {$input eq ""} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Chain loads of a net, forward through buffers and inverters: scan inputs,
# lockup latches, the engines' scan inputs and the scan outputs
proc chain_loads {net} {
  set loads {}
  set open [list $net]
  while {[llength $open]} {
    set open [lassign $open net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend loads [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [master_of $inst]
      if {($pin eq "SI" && [string match SDFH* $master]) || ($pin eq "D" && [string match DLL* $master])
          || ($master eq "tgen_engine" && [string match scan_in* $pin])} {
        lappend loads [list pin $iterm]
      } elseif {[regexp {^(BUF|INV)} $master]} {
        lappend open [[$inst findITerm Y] getNet]
      }
    }
  }
  return $loads
}

# Walk each chain from its scan input to its scan output
set on_chain {}
set lockups 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set clock port
  set engines {}
  set flops 0
  set faults {}
  set ended 0
  while {!$ended} {
    set loads [chain_loads $net]
    if {[llength $loads] != 1} {
      lappend faults "[$net getName] has [llength $loads] chain loads"
      break
    }
    lassign [lindex $loads 0] kind load
    if {$kind eq "port"} {
      if {[$load getName] ne "scan_out\[$chain\]"} {
        lappend faults "ends on [$load getName]"
      }
      set next_clock core_clk
      set ended 1
    } else {
      set inst [$load getInst]
      set master [master_of $inst]
      if {$master eq "tgen_engine"} {
        set pin [[$load getMTerm] getName]
        if {$pin ne "scan_in\[$chain\]"} {
          lappend faults "enters [$inst getName] on $pin"
        }
        lappend engines [$inst getName]
        set next_clock core_clk
        set net [[$inst findITerm "scan_out\[$chain\]"] getNet]
      } elseif {[string match DLL* $master]} {
        set latch_clock [source_port [[$inst findITerm CLK] getNet]]
        if {$latch_clock ne $clock} {
          lappend faults "lockup latch [$inst getName] on $latch_clock after a stage on $clock"
        }
        incr lockups
        set net [[$inst findITerm Q] getNet]
        set clock lockup
        continue
      } else {
        if {[dict exists $on_chain [$inst getName]]} {
          lappend faults "[$inst getName] comes twice"
          break
        }
        dict set on_chain [$inst getName] $chain
        if {[source_port [[$inst findITerm SE] getNet]] ne "scan_en"} {
          lappend faults "[$inst getName] has its SE off scan_en"
        }
        set next_clock [source_port [[$inst findITerm CLK] getNet]]
        set net [[$inst findITerm QN] getNet]
        incr flops
      }
    }

    # A change of clock needs a lockup latch on the clock before it. The
    # scan_in port is no clock domain, so the first stage may be on either.
    if {$clock ne "lockup" && $clock ne "port" && $clock ne $next_clock} {
      lappend faults "clock changes from $clock to $next_clock with no lockup latch, after $flops flops"
    }
    set clock $next_clock
    if {$net eq "NULL"} {
      lappend faults "open after $flops flops"
      break
    }
  }
  check [expr {[llength $faults] == 0 && $engines eq {u_engine_0 u_engine_1 u_engine_2 u_engine_3}}] \
    "chain $chain: $flops top flops, through [join $engines {, }] ([llength $faults] faults: [lrange $faults 0 2])"
}

# Every scan flop on a chain, the synchronizers on none, and every clock
# gate tested on scan_en
set missing {}
set gates {}
set synchronizers {}
foreach inst [$block getInsts] {
  set master [master_of $inst]
  if {[string match SDFH* $master] && ![dict exists $on_chain [$inst getName]]} {
    lappend missing [$inst getName]
  }
  if {[string match ICG* $master] && [source_port [[$inst findITerm SE] getNet]] ne "scan_en"} {
    lappend gates [$inst getName]
  }
  if {[string match DFF* $master]} {
    lappend synchronizers [$inst getName]
  }
}
check [expr {[llength $missing] == 0}] "[dict size $on_chain] scan flops on the chains, [llength $missing] off them ([lrange $missing 0 4])"
check [expr {[llength $gates] == 0}] "clock gates with SE off scan_en: [llength $gates]"
set first_stages 0
foreach port {core_rst_n axi_rst_n} {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[string match DFF* [master_of [$iterm getInst]]]} {
      incr first_stages
    }
  }
}
check [expr {[llength $synchronizers] == 6 && $first_stages == 2}] \
  "reset synchronizers plain and off the chains: [join $synchronizers {, }]"

puts "check_top_scan: $lockups lockup latches, $passed passed, $failed failed"
if {$failed} {
  exit 1
}
