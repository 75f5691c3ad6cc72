# Port paths of the four engines, read through the engine's timing views as
# the top's sign-off reads them (READING=hier) or flat with both levels'
# netlists and parasitics (READING=flat): the worst setup and hold slack
# through every engine pin, one reading, mode and corner a session
set reading $::env(READING)
set mode $::env(MODE)
set corner $::env(CORNER)
set table $::env(TABLE)
set engines {u_engine_0 u_engine_1 u_engine_2 u_engine_3}

proc stop {message} {
  puts "FAIL $message"
  puts "view_agreement $::reading $::mode $::corner: stopped"
  exit 1
}

# Flat: the flat-timing check's own session, which stops on a netlist that
# does not link, parasitics that do not read or miss a net, and names that
# match nothing
if {$reading eq "flat"} {
  set ::env(REPORT) [file rootname $table].rpt
  source flow/flat_timing.tcl
} elseif {$reading eq "hier"} {
  set platform build/platform
  sta::set_thread_count 4

  # Libraries of the corner, the engine by its view
  suppress_msg 1212
  foreach lib [lsort [glob -nocomplain $platform/lib/asap7sc7p5t_*VT_${corner}_*.lib]] {
    read_liberty $lib
  }
  foreach lib [lsort [glob -nocomplain $platform/lib/fakeram*.lib]] {
    read_liberty $lib
  }
  set view [string map [list "{corner}" $corner] $::env(ENGINE_LIB)]
  if {![file readable $view] || [catch {read_liberty $view} error]} {
    stop "engine view $view reads: [expr {[info exists error] ? $error : "no such file"}]"
  }
  if {[llength [get_lib_cells -quiet */tgen_engine]] != 1} {
    stop "$view holds no cell tgen_engine"
  }

  if {[catch {read_verilog $::env(TOP_NETLIST)} error]} {
    stop "netlist $::env(TOP_NETLIST) reads: $error"
  }
  sta::redirect_string_begin
  set status [catch {link_design tgen_top} error]
  set messages [sta::redirect_string_end]
  if {$status} {
    stop "link: $error"
  }
  set missing [lsearch -all -inline -not -regexp [regexp -all -inline {module \S+ not found} $messages] {FILLER|TAPCELL}]
  if {[llength $missing] > 0} {
    stop "link: [llength $missing] cells missing: [lrange $missing 0 2]"
  }
  foreach engine $engines {
    set cell [get_cells -quiet $engine]
    if {[llength $cell] != 1 || [get_property $cell is_hierarchical] \
      || [get_name [get_property $cell liberty_cell]] ne "tgen_engine"} {
      stop "$engine is not an instance of the view's cell tgen_engine"
    }
  }

  set spef [string map [list "{corner}" $corner] $::env(TOP_SPEF)]
  if {![file readable $spef]} {
    stop "no top SPEF $spef"
  }
  sta::redirect_string_begin
  set status [catch {read_spef $spef} error]
  set messages [sta::redirect_string_end]
  set warnings [regexp -all -line {^(Warning|Error).*$} $messages]
  if {$status || $warnings > 0} {
    stop "top SPEF $spef reads: [expr {$status ? $error : "$warnings warnings"}]"
  }

  # The mode's SDC. Sign-off reads the top from its database, where the SDC
  # helper leaves the blocks' and SRAMs' clock pins out of the port budgets'
  # mean; sta has no database, so flow/flat_reference.tcl leaves them out
  # here, and the budgets count from the same register as in sign-off.
  set ::clock_tree_built 1
  set file [open constraints/tgen_top.$mode.sdc]
  set text [read $file]
  close $file
  set helper {source /opt/signoff/sdc.tcl}
  if {[regsub -all -line "^[string map {. \\.} $helper]\$" $text "$helper\nsource flow/flat_reference.tcl" text] != 1} {
    stop "constraints/tgen_top.$mode.sdc sources the sign-off SDC helper other than once"
  }
  set sdc [file rootname $table].sdc
  set file [open $sdc w]
  puts -nonewline $file $text
  close $file
  sta::redirect_string_begin
  set status [catch {read_sdc $sdc} error]
  set messages [sta::redirect_string_end]
  set unmatched [regexp -all -line {^Warning.*(not found|no valid objects)} $messages]
  if {$status || $unmatched > 0} {
    stop "constraints/tgen_top.$mode.sdc reads: [expr {$status ? $error : "$unmatched names match nothing"}]"
  }
  set references [lsort [array names ::clock_arrival::chosen]]
  if {[llength [lsearch -all -regexp $references {,u_engine_[0-9]+/}]] > 0 || [llength $references] == 0} {
    stop "port budgets count from the top's own registers: $references"
  }
  puts "port budgets from [join $references {, }]"
} else {
  stop "READING is hier or flat, not '$reading'"
}

# Worst slack through each pin, from the timer's paths. Pin slacks in the
# flat reading can be tens of ps away from the paths that report_checks
# gives (cfg_valid of engine 3 at SS read 738.6 ps against a path of
# 679.6 ps), so each pin gets a path search of its own.
proc worst_through {pin side} {
  set worst {}
  foreach end [find_timing_paths -path_delay $side -through $pin -group_path_count 1 -endpoint_path_count 1] {
    set slack [$end slack]
    if {$worst eq {} || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
  }
  if {$worst eq {}} {
    return [list - - -]
  }
  return [list [format %.2f [expr {[lindex $worst 0] * 1e12}]] [lindex $worst 1] [lindex $worst 2]]
}

set file [open $table w]
puts $file "# $reading $mode $corner"
puts $file [join {engine pin direction setup hold setup_from setup_to hold_from hold_to} \t]
set count 0
foreach engine $engines {
  foreach pin [lsort -dictionary [get_pins $engine/*]] {
    set direction [get_property $pin direction]
    set name [string range [get_full_name $pin] [string length $engine/] end]
    # The model writer gives the supply pins as inputs with no arc
    if {$direction ni {input output} || $name in {core_clk VDD VSS}} {
      continue
    }
    lassign [worst_through $pin max] setup setup_from setup_to
    lassign [worst_through $pin min] hold hold_from hold_to
    puts $file [join [list $engine $name $direction $setup $hold $setup_from $setup_to $hold_from $hold_to] \t]
    incr count
  }
}
puts $file "# end $count pins"
close $file
puts [format "view_agreement %s %s %s: %d engine pins in %s; worst setup %.1f ps, hold %.1f ps" $reading $mode $corner \
  $count $table [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
