# Flat timing: the port budgets of the top count from the same reference
# register as in the top's sign-off. Sourced by flow/flat_timing.tcl right
# after the sign-off command's SDC helper, which the mode's SDC sources.
#
# The helper's at_mean_arrival takes the register nearest the mean clock
# arrival of the block's registers, leaving out the instances of macros. At
# the top the engines and the SRAMs are macros, so sign-off's top timing
# counts the top's own registers only (top run 12, func SS: reference
# u_event_log.gen_engine_queue[2].u_queue.entry[104]_reg, 498.7 ps). Flat,
# the engines are hierarchy and their 4 x 6,000 or so registers join the
# mean: the reference became a register inside engine 1 at 533.6 ps, behind
# engine 1's clock delay step, so that every port budget started 35 ps
# later than the one that sign-off and the integration notes give. Here the
# mean is taken over the same registers as at the top: none under an
# engine's instance and no SRAM.
namespace eval ::clock_arrival {
  if {[info commands latencies_all] eq ""} {
    rename latencies latencies_all
  }
  proc latencies {{skip {}}} {
    set found [latencies_all $skip]
    set kept {}
    set dropped 0
    dict for {clock pins} $found {
      dict for {pin corners} $pins {
        set name [sta::get_full_name $pin]
        set cell [[[$pin instance] cell] name]
        if {[regexp {^u_engine_[0-9]+/} $name] || [string match fakeram* $cell]} {
          incr dropped
          continue
        }
        dict set kept $clock $pin $corners
      }
    }
    set ::flat_reference_dropped $dropped
    return $kept
  }
}
