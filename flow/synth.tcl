# Synthesis of one level: yosys -c flow/synth.tcl, with TOP, SOURCES and
# NETLIST in the environment (BLACKBOXES optional)
yosys -import

set top $::env(TOP)
set sources $::env(SOURCES)
set netlist $::env(NETLIST)
set blackboxes [expr {[info exists ::env(BLACKBOXES)] ? $::env(BLACKBOXES) : ""}]
set platform build/platform
set reports [file rootname $netlist]

# Cell libraries at the slow corner, LVT only: SLVT comes later, by slack
set cell_libs [lsort [glob $platform/lib/asap7sc7p5t_*_LVT_SS_*.lib]]
set flop_lib [lindex [glob $platform/lib/asap7sc7p5t_SEQ_LVT_SS_*.lib] 0]
set macro_libs [lsort [glob $platform/lib/fakeram*.lib]]
foreach lib [concat $cell_libs $macro_libs] {
  read_liberty -lib -setattr liberty_cell $lib
}

# DFFHQx4 has no scan twin, and SDFH replaces DFFHQN after the floorplan.
# Fractional drives are barred as in the platform, to ease congestion.
set dont_use {
  *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQ* DFFASRHQNx1_* DHLx* DLLx*
}
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}

# Withdrawn memory: any mention outside comments stops the run, before the
# elaborator reports it only as an unknown module
foreach source $sources {
  set file [open $source]
  set text [read $file]
  close $file
  regsub -all {/\*.*?\*/} $text "" text
  regsub -all -line {//.*$} $text "" text
  if {[regexp {\mfakeram_256x128\M} $text]} {
    error "synth: $source instantiates fakeram_256x128, which is withdrawn from the memory release"
  }
}

# Elaboration
set slang_args [list -D SYNTHESIS --top $top --ignore-assertions]
foreach module $blackboxes {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$sources
hierarchy -check -top $top

# Coarse synthesis, flat, state encodings as written
synth -top $top -flatten -nofsm -run :fine
opt -purge
tee -o $reports.memories.txt select -list t:\$mem_v2
# Carry chains as Kogge-Stone prefix trees: the default ripple carry put 30
# levels into the 32-bit field-editor counters
synth -top $top -nofsm -noabc -run fine:check \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# Flop names: one net per bit, then each flop named after its output
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt -purge

# Mapping for delay. ABC's library timing commands (stime, &nf, upsize)
# abort on the ASAP7 Liberty here, so map -D maps for delay and the placer's
# repair does the sizing and buffering. ABC sees no wire, load or derate: at a
# target of the full 1000 ps it recovered area by rebuilding the 32-bit
# field-editor adders 38 gates deep, so the target is half the period.
set abc_delay 500
set constraints [file rootname $netlist].abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_L"
puts $file "set_load 3.898"
close $file
set abc_script "+strash;&get,-n;&fraig,-x;&put;scorr;dc2;strash;&get,-n;&dch,-f;&put;map,-D,$abc_delay;topo"
set liberty_args {}
foreach lib $cell_libs {
  lappend liberty_args -liberty $lib
}
abc -D $abc_delay -script $abc_script -constr $constraints {*}$liberty_args {*}$dont_use_args
opt_clean -purge

# Constants and feed-throughs
setundef -zero
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge
check -assert -mapped

# Hardened blocks keep their default parameters, and OpenSTA reads no
# parameter on a cell, so the netlist names none
foreach module $blackboxes {
  set cells [tee -q -s result.string dump t:$module]
  foreach {- name} [regexp -all -inline -line {^\s+parameter \\(\S+)} $cells] {
    setparam -unset $name t:$module
  }
}

# Netlist and counts
write_verilog -noexpr -noattr -nohex -nodec $netlist
set stat_args {}
foreach lib [concat $cell_libs $macro_libs] {
  lappend stat_args -liberty $lib
}
tee -q -o $reports.stat.txt stat {*}$stat_args
tee -q -o $reports.stat.json stat -json {*}$stat_args

set file [open $reports.stat.json]
set stat [read $file]
close $file
regexp {"num_cells":\s*(\d+)} $stat -> cells
regexp {"area":\s*([0-9.eE+-]+)} $stat -> area
set flops 0
set macros 0
foreach {- type count} [regexp -all -inline {"(\w+)":\s*(\d+)} [lindex [split $stat "\}"] 0]] {
  if {[string match DFF* $type]} { incr flops $count }
  if {[string match fakeram* $type]} { incr macros $count }
}
puts [format "synth: %s %d cells (%d flops, %d macros), area %.1f um2 with macros" \
  $top $cells $flops $macros $area]
