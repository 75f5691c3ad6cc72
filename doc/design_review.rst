Design review
=============

The plan was read against the statement of work by engineers who had no part
in it. They worked concrete cases through it and reported only faults that
they could show, each with its failing case. Every finding below is fixed in
the plan and names the test or run that covers it, or says that the cover is
still missing.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - With ``tx_ready`` = 1, 1, 0, 1 a registered ready loads the next flit
       over the refused one and then sends the accepted flit twice.
     - serious
     - The output register's hold and the skid entry use ``tx_ready`` from
       the pin, and the registered copy drives only the stage gates and the
       replay advance.
     - ``+test=stalls``, ``+test=replay``, ``+test=random``,
       ``make model-broken`` (pipeline ``VARIANT=1``)
   * - 2
     - With ACKs withheld, the window counted at O lets the five flits in I1
       to I5 overwrite unacknowledged entries.
     - serious
     - The window is counted at I0, up on issue and down on freed entries,
       and I0 stops at 256.
     - ``+test=window``, ``make model-broken`` (link ``VARIANT=1``)
   * - 3
     - A credit return or a script word that arrives while I0 is gated is
       lost, and the VC drains for good.
     - serious
     - Credits, token bucket, prefetch FIFO, VC slots, window count, return
       registers, replay control and configuration registers run on the free
       clock, and only the I1 to I5 datapath is gated.
     - ``+test=stalls`` (long TX stall with credits every cycle),
       ``+test=window`` (credits every cycle through a 256-entry replay)
   * - 4
     - Two VCs alternate templates 3 and 9, a one-cycle ready dip lets the
       template store read row 3 while a template-9 flit waits in I1.
     - serious
     - Each macro is clocked through the gate of the stage that consumes its
       read data.
     - ``+test=stalls`` (templates 3 and 9 on two VCs with ready drops), on
       the project's macro models
   * - 5
     - The first replay read and the write of the last new flit meet on the
       single port at edge 2, and at the end of a replay the first held flit
       meets the last replayed one.
     - serious
     - The store is written on the edge at which a flit enters O and first
       read at edge 2, and the first held flit enters O one cycle after the
       last replayed flit.
     - ``+test=replay`` (NAK at every alignment, latency measured),
       ``+test=protocol`` (NAK at every alignment against a running
       replay), ``make model`` (pipeline)
   * - 6
     - ``tx_ready`` falls while the read word has nowhere to go, and entry 5
       of a replay is lost.
     - serious
     - A read word overwritten while the output register refused it causes
       a rewind to the oldest entry not yet in the output register, and the
       replay state clears as the last replayed word enters it.
     - ``+test=replay`` (ready toggling and random through a replay, NAKs
       in its last cycles), ``+test=protocol`` (ready high, high, low through
       a replay, and ready low as the last replayed flits are presented),
       ``make model``, ``make model-broken`` (pipeline ``VARIANT=2`` and
       ``VARIANT=3``)
   * - 7
     - A core reset while the PHY holds ready low sees no edge in the gated
       stages, and old flits resume afterwards.
     - serious
     - The synchronous reset forces every stage clock gate open.
     - ``+test=core_reset`` (ready held low on link 0 through each reset)
   * - 8
     - After a core reset alone the engine restarts at sequence number 0
       with no credit while the partner expects another number.
     - serious
     - The engine stays idle until software loads its credits and starting
       sequence number and enables it, and returns during reset are
       discarded.
     - ``+test=core_reset``
   * - 9
     - A stale ACK every cycle logs an event every cycle, and a log read
       never gets its cycle.
     - serious
     - A pending log read takes the next log cycle while the drain pauses,
       and an ACK equal to the last acknowledged number is a duplicate.
     - ``+test=events`` (stale ACKs every cycle on all links during log
       reads), with fixed log-read latency checked at the end of every run
   * - 10
     - After an AXI reset alone, the first read returns the response of a
       log read that was pending on the core side.
     - serious
     - The synchronized AXI reset also clears the core-side request and
       response registers.
     - ``+test=axi_reset``
   * - 11
     - A one-cycle core response falls between AXI edges and the read hangs,
       or a request seen twice tears a 64-bit counter read.
     - serious
     - Requests and responses cross as levels held until the other side
       acknowledges them.
     - ``+test=registers`` (random accesses over every window with response
       back-pressure)
   * - 12
     - The reset synchronizer output falls between edges, and flops enter
       reset on different edges while an AXI write lands in word 0.
     - serious
     - Both synchronizers assert and release on their own clock, each domain
       reads the other's synchronized reset as a timed signal, and a reset
       lasts at least 8 core cycles.
     - ``+test=core_reset``, ``+test=axi_reset`` (each reset at four phases
       with an AXI write pending)
   * - 13
     - With one feed point per bump the top reads about 2.7%, above a 2%
       share.
     - serious
     - The limit is shared as 0.5% in the engine and 2.5% in the top, and
       the top is fed at five points under each 16 um pad.
     - not yet covered
   * - 14
     - A VC slot takes its next command a cycle late, and bursts of 4 flits
       on one VC reach 80% of line rate.
     - serious
     - Each VC slot holds its active burst and the next command.
     - ``+test=line_rate`` (bursts of 1, 4 and 4096 flits on one VC),
       ``+test=workload``
   * - 15
     - The template store is read every cycle of a burst, and a commit or a
       read-back waits until the burst ends.
     - medium
     - A commit or a template read takes the store for one cycle and inserts
       one idle cycle at I0.
     - ``+test=line_rate`` (five template accesses in a line-rate burst),
       ``+test=random``
   * - 16
     - The kit's views OR a write into the old word, so the second lap of the
       replay store fails, and the 64x256 has no model.
     - medium
     - The project keeps its own model of each macro.
     - ``+test=window`` (second lap of the replay store),
       ``+test=registers`` (template rewritten with fewer ones)
   * - 17
     - Two out-of-window returns and a credit overflow in one cycle share one
       event port, and two events are lost uncounted.
     - medium
     - An event queue in the engine with its own drop count, and one pulse
       for each statistic.
     - ``+test=events`` (three events in one cycle, and the engine's queue
       overflowed)
   * - 18
     - Single-error correction and double-error detection cannot be reached
       from the ports.
     - medium
     - An error-injection register flips chosen check bits of the next
       write, and a double error stops that link's fetch.
     - ``+test=script``
   * - 19
     - A NAK flushed a flit presented with ``tx_ready`` low.
     - low
     - A presented flit stays until taken, and the replay follows it.
     - ``+test=replay`` (NAK while the port holds a flit), ``make model``
   * - 20
     - A byte write to the script store needs a read-modify-write that the
       store cycle does not have.
     - low
     - Script-store writes are whole words, and a partial strobe gets
       SLVERR.
     - ``+test=registers``
   * - 21
     - If an engine executes stop, up to eight prefetched words run at the
       next start.
     - low
     - Jump, loop and stop belong to the sequencer, and the engines see only
       burst and wait words.
     - ``+test=script``
   * - 22
     - A rate stored as a 16-bit fraction blocks once every 65,536 cycles,
       255.996 Gb/s at full rate.
     - medium
     - The rate field can express exactly one token per cycle.
     - ``+test=line_rate`` (depth 1 at full rate)
   * - 23
     - A NAK of the next number was dropped, a full window made two entry
       numbers equal, and a return with an issue at 255 credits lost one.
     - low
     - Such a NAK acknowledges everything, window checks run modulo 4096
       against a 9-bit count, a return and an issue are summed before
       saturation, and a per-link abort clears a stuck VC.
     - ``+test=window``, ``+test=script`` (abort),
       ``make model-broken`` (link ``VARIANT=2``)
   * - 24
     - ``axi_clk`` pulses every second shift cycle through the divider, a
       registered ``scan_en`` delays shift, and the synchronizers read
       released after shift.
     - low
     - Both clock ports pulse together in shift with the divider bypassed,
       the engine's scan ports are not registered, and both resets follow
       the fall of ``test_mode``.
     - not yet covered
   * - 25
     - About 3,000 hold buffers at the macro inputs were missing from the
       estimates.
     - minor
     - The estimates carry them, and the macro clock arrival is chosen at
       clock tree synthesis.
     - not yet covered
   * - 26
     - The engine's TX ports were closed with 5 fF while the buses of links
       1 and 3 run over the lower engines.
     - minor
     - Port budgets count from the mean clock arrival, each TX bit leaves
       through one strong driver, and the TX ports are loaded as the longest
       top route.
     - not yet covered
   * - 27
     - With the default 10 um halo, the four replay slices need 127 um of
       width and the script store 186.6 um of height.
     - medium
     - 2 um halos, pin edges facing channels of at least 10 um, a lower leg
       of at least 171 um, and a keep-out in front of the template store.
     - ``make floorplan-check`` (engine, in CI), ``make
       top-floorplan-check`` (top)
   * - 28
     - A short ``axi_clk`` tree leaves about 200 ps of skew to the core
       flops, and about 80 crossing bits need hold padding.
     - low
     - The ``axi_clk`` tree is built to the same arrival as the top's
       ``core_clk`` flops.
     - not yet covered
   * - 29
     - Hold padding, taps and the top of the editor range add 8,000 to
       25,000 instances to the planned 108,000.
     - minor
     - Counts are taken at the first synthesis and after the first clock
       tree, and the planned size is corrected from them.
     - synthesis and placement counts in the plan, the count after clock
       tree synthesis not yet covered

Second reading
--------------

A second reading of the plan against the requirements gave five more cases,
again without a run. Each was turned into a directed test of the bench and
run on the RTL of the time. Three held and are listed below. The other two
did not hold for this design. The replay state already stays set until the
last replayed flit is in the output register, so a stall at the end of a
replay loses nothing (``replay_tail``). The sequencer already lets the words
in flight drain before it sends an abort, and sets its count to 8 only on the
abort's response, which comes after the last ``script_taken``
(``abort_credits``).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 30
     - A PHY that raises ``tx_ready`` only once it sees ``tx_valid`` never
       gets a flit, since the stage gates wait for the registered
       ``tx_ready``. The link hangs from idle, or after the last presented
       flit is taken with ``tx_ready`` then low.
     - serious
     - The stages and the replay reads stop only in the cycle after the port
       refused a flit (``tx_valid`` high, ``tx_ready`` low). Such a PHY then
       also gets a flit every cycle, not every second one.
     - ``tx_ready_wait``
   * - 31
     - During a PHY stall or a replay the template store gets no clock, so a
       template access waits until the stall ends, and the single AXI
       access blocks with it.
     - serious
     - The store is clocked for a register access in the cycle after the
       command. A flit held in I1 keeps its template word in a hold
       register, which I2 takes in place of the store's output, so it keeps
       the template it was issued with.
     - ``template_stall``
   * - 32
     - The plan checks ACK and NAK numbers against the window count, which
       rises at I0, so numbers still in I1 to I5 would pass. The RTL already
       checked against the numbers assigned at O, but the flit in the skid
       entry has its number before it is presented, so an ACK of it, or a
       NAK of the number after it, passed.
     - medium
     - The window ends at the newest number presented on the port, and the
       count only limits issue.
     - ``window_unsent``

Release 1.1 findings
--------------------

Two faults were found in the hand-off of release 1.0, against its own flat
timing and against what a chip integrator receives.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 33
     - The top's sign-off read the port paths through the engines 13 to
       18 ps better than flat timing (top run 12: +23.9 ps against +6.4 ps
       from ``u_engine_3/tx_seq[8]`` to ``tx3_seq[8]``). The engine's
       timing views were written without on-chip derate, and the top's
       derate does not move the views' setup and hold constraint arcs.
     - serious
     - Views whose every port path reads within 3 ps of flat timing at SS,
       TT and FF, for setup and hold, without the top derating any arc
       twice.
     - ``make view-agreement`` (open until it passes on release 1.1's
       views)
   * - 34
     - The delivered mode SDCs source a procedure of the sign-off command's
       installation (``at_mean_arrival``), which an integrator does not
       have, so they do not read with the kit, netlist and views alone.
     - medium
     - The release writes each budget's reference pin literally, chosen on
       the released database as the procedure chooses it.
     - ``make release-sdc-check`` (open until it runs on release 1.1)

Faults of the RTL of release 1.0
--------------------------------

Four faults of release 1.0's RTL break a rule of the interface
specification or the statement of work for input that the specification
allows. Each has a test that failed on that RTL and passes on the mended
one.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 35
     - A start written to a running link, or any two moves of a link's
       epoch within the five-stage script read pipeline, let words in
       flight match the link's one-bit epoch again, so script words ran
       twice.
     - serious
     - The epoch is a 3-bit count, so no word in flight can see its count
       come round.
     - ``script_restart``; the epoch-reset mutant's proof
       (``make formal-epoch-reset``)
   * - 36
     - A ``SEQ`` write during a replay moved the end of the replay's range,
       and the replay sent entries that were never sent.
     - serious
     - A ``SEQ`` write ends a replay in progress.
     - ``replay_seq_write``, ``replay_tail``; ``make formal-replay-take``
   * - 37
     - The AXI slave raised its readies one AXI cycle ahead from the core
       reset synchronizer's output, so an access was taken on the AXI edge
       at which the core domain entered reset, and answered SLVERR.
     - medium
     - The readies are flops on ``axi_clk``. The core domain takes its reset
       from the fourth stage of its synchronizer and the slave reads the
       second, so a ready is raised only if the core domain is out of reset
       at the AXI edge that takes it.
     - ``reset_ready``, ``axi_edges``
   * - 38
     - Protocol errors waited in an 8-bit backlog drained at one a cycle, so
       a flood of three a cycle lost errors from counter 6.
     - medium
     - The engine gives the count of the cycle, 0 to 3, and counter 6 adds
       it.
     - ``error_flood``, ``counter_carry``
