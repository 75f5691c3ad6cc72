Gate-level simulation
=====================

Two simulations run on the final netlists, next to the sign-off command's own
gate-level run of the bench. The scan flush shifts a pattern through every
chain and checks that it comes out in order and with the expected length and
polarity. The reset check shows in four-state simulation that no control
output is unknown after a reset of the specified minimum length. Each is a
make target that passes or fails, and each has a second target that passes
only when the check fails on a broken copy of the netlist.

=============================  ==========================================================
Target                         What it does
=============================  ==========================================================
``engine-scan-flush``          flush of the engine netlist
``engine-reset-check``         reset of the engine netlist
``top-scan-flush``             flush of the top netlist with four engine netlists
``top-reset-check``            reset of the top netlist with four engine netlists
``*-scan-flush-fails``         the flush on a copy with two scan links swapped
``*-reset-check-fails``        the reset check on a copy with one reset load tied off
``gatesim``                    all eight
=============================  ==========================================================

The netlists are given by ``GATESIM_ENGINE`` (default
``build/tgen_engine/final.v``) and ``GATESIM_TOP`` (default
``build/tgen_top/final.v``). Everything is written to ``build/gatesim/``,
one folder per run, with the build log and the simulation log.

Cell models
-----------

The kit's behavioural Verilog covers only its RVT (``_R``) cells.
``tb/gate/cells.sh`` writes ``build/gatesim/cells.v`` at run time from those
files, once under the ``_L`` suffix and once under ``_SL``, since the
functions are the same. Tap and filler cells come from the kit's empty
modules. The kit's models have no delay, so a flop on a late branch of the
clock tree would see the new output of a flop on an early branch in the same
edge. The script therefore puts a 20 ps delay on the output of every flop
model and changes nothing else. The kit's ICG and latch models work as they
are in both Icarus and Verilator, so we have written no cell model of our own.

The SRAMs use our models in ``model/macro/``, which invert ``rd_out`` on
every edge without a read. Their outputs are unknown until the first read.

Scan flush
----------

In shift mode ``scan_en`` is high (and ``test_mode`` at the top), and both
clock ports carry the same 100 MHz clock, as the interface specification
(section Scan) requires. The divide-by-two of normal operation is not used
here, because flops on ``axi_clk`` would then shift at half the rate of the
rest of the chain. All other inputs are held at 0, and the resets are
released.

Each chain is fed with its own PRBS15 stream. Any 15 bits in a row name a
single place in the stream, so the last 15 bits seen at ``scan_out[i]`` tell
the cycle in which they were sent. That gives the chain's length in shift
cycles and whether it inverts. The bench takes a length once it has predicted
64 bits in a row. From then on every bit must match, and the run goes on
until the longest chain has been refilled with new pattern bits. Nothing in
the bench knows the chain order, so the top's chains are found the same way
once the top is stitched.

The expected lengths follow from the stitching. The engine's stitch script
sorts its ``N`` scan flops into eight columns of ``floor((i+1)N/8) -
floor(iN/8)`` flops, and links each flop's ``QN`` to the next one's ``SI``
with a buffer at each port. Each ``SDFH`` inverts, so a chain of odd length
inverts. For the engine with 5,067 scan flops, chains 2, 5 and 7 have 634
flops and the others 633. At the top the chains also pass the top's own
``SDFH`` cells and its lockup latches. A lockup latch (``DLLx1``) does not
invert, and with both clock ports on one clock it adds no cycle, so the
length counts flops only. The reset synchronizers stay plain flops and are
not counted.

================================  =============================================
Check                             Rule
================================  =============================================
Order                             every bit after the lock matches
Refill                            at least length + 64 bits compared per chain
Polarity                          inverted exactly when the length is odd
Engine length                     each chain as the stitch split gives it
Top length                        at least the engines' share of chain ``i``
Total                             all chains together hold every ``SDFH``
================================  =============================================

The flush runs in Verilator, because Icarus shifted the engine at about ten
cycles a second. Verilator is two-state, so the flush says nothing about
unknown values. The C++ is compiled at ``-O0``, which cut that step of the
engine's build from 405 s to under 90 s. The engine's flush then takes about
three minutes to build and 24 s to run.

Reset check
-----------

The reset check runs in Icarus, for its four-state logic. ``core_clk`` runs
at 1 GHz, and at the top ``axi_clk`` is ``core_clk`` divided by two with
rising edges together. The resets are held low for exactly 8 core cycles,
which the interface specification gives as the minimum, and every other input
is held idle: no valid, ``tx{L}_ready`` low, ``bready`` and ``rready`` high,
``scan_en`` and ``test_mode`` low. From the release on, every control output
is sampled between the edges for 64 core cycles and must be 0 or 1.

The control outputs are the ones whose value after a reset the interface
specification defines.

=========  ===========================================================================
Level      Control outputs
=========  ===========================================================================
top        ``s_axi_awready``, ``s_axi_wready``, ``s_axi_bvalid``, ``s_axi_bresp``,
           ``s_axi_arready``, ``s_axi_rvalid``, ``s_axi_rresp``, ``s_axi_rdata``,
           ``tx{L}_valid`` and ``tx{L}_replay`` of each link (49 bits)
engine     ``tx_valid``, ``tx_replay``, ``cfg_rvalid``, ``evt_valid``,
           ``script_taken`` and the seven ``stat_*`` pulses (12 bits)
=========  ===========================================================================

``s_axi_rdata``, ``s_axi_rresp`` and ``s_axi_bresp`` are included because the
specification makes them 0 from an AXI reset until the first response. The
flit data, VC and sequence number are defined only while ``tx{L}_valid`` is
high, and the engine's ``cfg_rdata`` and event fields only with their valid,
so these are not judged. The log gives their number of unknown bits.

Bad inputs
----------

``tests/cases/scan_links_swapped.py`` copies a netlist and swaps the ``SI``
nets of two scan flops, the ones a quarter and three quarters down the
netlist's list of ``SDFH`` cells. ``tests/cases/reset_tied_off.py`` copies a
netlist and ties the first cell pin on a reset port to 1, which at the engine
is the buffer after ``core_rst_n`` and at the top the first stage of the core
reset synchronizer. A ``-fails`` target passes only when the check's own
FAIL line is in the log, and fails on a PASS, on a build error or on a log
without a verdict.

Results
-------

==========================  ==========================================  ========================================
Target                      Input                                       Result
==========================  ==========================================  ========================================
engine-scan-flush           engine netlist of the second back-end run   PASS, 5,067 flops, chains of 633 and
                            (``build/snap/engine_run2``)                634, 780 or 781 bits compared each, none
                                                                        wrong
engine-scan-flush-fails     the same with two links swapped             FAIL as required, chains 3 and 5 never
                                                                        locked
engine-reset-check          engine netlist of the second run            PASS, ``tx_data`` unknown (256 bits)
engine-reset-check-fails    the same with the reset buffer tied off     FAIL as required, 520 unknown samples
top-scan-flush              placed top (``build/tgen_top/place.v``)     PASS, 20,268 flops, chains of 2,532 and
                            with the engine of the second run           2,536, none inverted, 2,682 or 2,686
                                                                        bits compared each
top-reset-check             the same                                    PASS
top-reset-check-fails       the same with the core reset tied off       FAIL as required, 520 unknown samples
==========================  ==========================================  ========================================

Limits
------

- The top has not yet been stitched, so neither ``top-scan-flush`` nor
  ``top-scan-flush-fails`` has been run on a top with chains of its own. On
  the placed top the chains run from ``scan_in`` straight through the four
  engines, and ``top-scan-flush-fails`` stops in the swap script, which finds
  no scan flop in the top netlist.
- The top's flush is slow. On the placed top Verilator took 17 to 19
  minutes to build it (over 10 of them in its own single-threaded
  conversion), and the run took 8.5 minutes.
- At the top only the total length is checked against the flop count, not
  the split of the top's own flops between the chains.
- The polarity rule assumes that the stitch puts only buffers on a chain. An
  inverter placed on a chain by a later repair would fail the flush.
- Both simulations have zero delay apart from the 20 ps on the flops, so
  they show function and not timing.
- The reset check covers idle inputs during the reset only.
