Verification
============

The testbench ``tgen_tb`` (``tb/tgen_tb.sv``) drives ``tgen_top``, instanced
as ``dut``, through its ports alone: an AXI4-Lite master
(``tb/tgen_tb_axi.sv``), a link partner on each of the four links, and the
reset and clock pins. A reference model, the package ``tgen_reference_pkg``
(``model/tgen_reference_pkg.sv``), was written from the Brunig-TGEN interface
specification alone and predicts every TX flit and every register read. The bench never looks inside the design, uses no DPI and writes no
files. The one exception is the ``counter_preload`` test, which is built
only with ``+define+TGEN_TB_PRELOAD`` and is not part of the sign-off's
bench (see Mutants). Verilator builds it with ``--binary --timing``.

Clocks and sampling
-------------------

``core_clk`` has the period given by ``+period_ns`` (1 ns in every run), and
``axi_clk`` rises on every second core edge, as the divider outside the block
would make it. Within each core cycle the bench changes inputs at 0.1 and
0.3 of the period and samples every port at 0.75, so nothing it does meets a
clock edge, whether the design is RTL or a zero-delay netlist. Each sample
describes the coming edge: a flit moves at that edge if ``tx{L}_valid`` and
``tx{L}_ready`` are both high in the sample, and a return word is taken at it
if its valid is high.

The AXI outputs may change only at AXI edges. In every run the bench
compares the AXI outputs sampled after each core edge that lies between two
AXI edges with those sampled after the AXI edge before it. The first change
is reported with its edge and the outputs that moved, and the total for the
run is reported at its end.

The core reset passes a four-stage synchronizer. The core logic enters and
leaves reset on the fifth core edge after ``core_rst_n`` changes, and the
engines, behind their pin register, on the sixth. The bench therefore
requires ``tx{L}_valid`` low from the sixth core edge after the fall, does
not judge the TX ports at the edges before that or at the two edges after
the engines leave reset, and sends no returns until the engines are out of
reset. The AXI reset takes effect on the third ``axi_clk`` edge.

Reference model
---------------

The model follows the ports in issue order rather than cycle by cycle,
because the specification gives no pipeline depth. Its parts are:

==============  ============================================================
Class           Work
==============  ============================================================
``ChipModel``   register map, global registers, script store with its
                injected check-bit flips, expected events, timestamp zero
``LinkModel``   one engine: registers, template store, bursts by VC,
                PRBS31 and editors, credits, window, replay expectation,
                statistics
``StreamIter``  the sequencer of one link, run ahead of the hardware: start,
                end, loops, jumps, stops and SEC-DED on each word read
``Prbs31``      the bit stream ``p(n) = p(n-31) xor p(n-28)``, 256 bits per
                new flit
==============  ============================================================

For each new flit taken at a TX port the model checks that its sequence
number follows the last, that it lies within 256 of ``LAST_ACK``, that its VC
had a credit (the counter is bounded above by the written value plus the
returns seen before the flit was presented), and that its VC holds a burst in
the script. It then builds the flit from that burst's template, editors and
byte mask, advancing the editor counters and the PRBS stream in issue order,
and compares all 256 bits including the CRC. The round-robin rule is checked
after the fact: when a VC sends two flits of one burst, no flit issued between
them may have skipped that VC while it also had a credit. This check is made
only where the port saw no ``tx_ready`` low, replay or enable change in the
64 cycles before the flit, so that the credits counted are those the engine
had when it issued the flit.

A number counts as assigned once its flit has been presented at the port.
An ACK or NAK past the newest presented flit is predicted as outside the
window (counted, a protocol error and logged), even while later flits wait
in the pipeline, and a NAK of the number after it is the next unassigned one.

A NAK inside the window opens a replay expectation. Only a flit loaded on
the NAK's own edge may appear before the replay, and the next flit presented
must be the replayed flit with the NAK'd number. The replay must then run in
order, carry the data and VC first sent, and reach at least the newest flit
presented before it, and new flits resume with the next number. A replayed
flit that was never presented as new (one of the up to two flits dropped from
the output stage when the replay started) is predicted like a new one and
counted as replayed. A NAK during a replay restarts the expectation.

Where timing decides the outcome, the model bounds it instead of guessing:

- A template committed during traffic may reach flits issued up to 32 flits
  after the write response, and once a flit shows the new contents no later
  one may show the old.
- Credit counters, statistics, ``SEQ``, ``ENG_STATUS`` and editor counters
  are compared exactly once the engine is idle and its script has finished,
  and are masked before that.
- Events are checked by conservation (``EVENT_COUNT`` plus every drop counter
  equals the events raised), and each log entry read must match a raised
  event of its source, in order, with a timestamp inside the cause's window.
- ``TIMESTAMP_LO`` reads narrow the edge at which the timestamp was zero, and
  an empty interval, or a zero that is not within six cycles of the core
  reset's release, fails.

Link partner
------------

Each link partner drives ``tx{L}_ready`` with a pattern (high, low, random,
toggling, a dip every N cycles, random drops of one to three cycles, or
high only once a flit has been presented for a set number of cycles),
returns one credit for each new flit after a set delay, and ACKs the newest
new flit at a set interval. Scenarios queue further ACK, NAK and credit words
for a given edge, let storms of stale ACKs or credit returns run every cycle,
and arm triggers that send a NAK, or drop ``tx_ready`` for a cycle, when a
chosen flit is taken or presented.

Runs
----

Every run ends with ``BENCH PASS`` only when no check failed. A failed check
prints ``BENCH FAIL`` with the edge and the reason, and the run goes on. A
watchdog ends a run after 400,000 core cycles, and every AXI access, drain
and replay wait has its own time-out. Findings refer to the design review,
and CE1 to CE5 to the counterexamples in Replay protocol models.

.. list-table::
   :header-rows: 1
   :widths: 22 52 26

   * - Plusargs
     - What it does
     - Covers
   * - ``+test=registers,script,script_restart``
     - Reset values, every register of the map, holes (SLVERR, read 0),
       read-only and locked (D) writes, write strobes, a read and a write
       taken in one cycle, template and script store read-back, 160 random
       accesses with gaps and response back-pressure. Then the sequencer:
       jump, waits of 30 and 100 cycles (on every link, with and without a
       TX stall inside the wait), end address and loops, a stop word
       and a restart, ``SEQ_CTRL`` stop, an abort of a VC stuck without credit
       (idle as soon as it is answered), an abort in a stream of short bursts
       followed by the whole script, a single and a double check-bit error
       in running scripts, two editors on one word, an editor on word 7, PRBS
       over an editor and enables past ``FIELD_EDITORS``. Last, on every
       link, an abort while two-flit bursts on one VC keep the prefetch FIFO
       full, followed by a script whose wait of 300 at the head fills the FIFO
       to eight words, so the gap and all 11 flits are checked.
     - findings 11, 16, 18, 20, 21
   * - ``+test=workload``
     - All four links at line rate with 200 to 300 flit bursts over all VCs,
       credits and ACKs returned by the partners, and 3,000 measured cycles
       with no register access and no NAK. The power workload.
     - line rate
   * - ``+test=line_rate``
     - Single-VC bursts of 1 (one link alone), of 4 (all links), and 4,096
       followed by 64 on one VC. Script-store reads while all four
       sequencers fetch. Depth 1 at full rate, the exact issue
       pattern and shaper-stall count of four rate and depth settings, a
       bucket that must be full again after ``CTRL.enable`` on every link, the
       credit-stall count, and five template-store accesses in a line-rate
       burst, each of which must cost exactly one idle cycle.
     - findings 14, 15, 22
   * - ``+test=stalls,counter_carry``
     - Templates 3 and 9 on two VCs with random ready, ready toggling every
       cycle, a dip every 16 cycles and random drops, with NAKs in the
       traffic. Then a 300-cycle TX stall with a credit returned every cycle
       and script words still arriving. ``counter_carry`` then takes every
       one of the 28 counters past a multiple of 2^16 at the ports (counter
       6 once at one and once at three errors a cycle), reading low then
       high words, and reads the stall counters on both sides of the carry
       during a stall.
     - findings 1, 3, 4; counter carries
   * - ``+test=replay``
     - On every link at once, NAKs 0 to 5 cycles after ready drops of 0 to
       3 cycles, NAKs in each of a replay's last cycles and just after it,
       replays with ready toggling and random, NAKs while a refused flit is
       held, and NAKs with the pipeline empty and while it fills.
     - findings 5, 6, 19
   * - ``+test=window``
     - On all four links at once, ACKs withheld until issue stops at 256, a
       NAK of the oldest entry with a credit returned every cycle through the
       256-flit replay, and a 200-flit replay in the store's second lap with
       other VCs. Then, again on every link, duplicate, inside and outside
       ACKs and NAKs, an ACK
       and a NAK in one cycle (near and far apart), a NAK of the next number
       in a running replay and with none, a credit return with an issue at
       255, and a full window across the sequence-number wrap.
     - findings 2, 3, 16, 23
   * - ``+test=events,error_flood``
     - Stale ACKs every cycle on all four links while the log, the drop
       counters and the statistics are read (the four sources must lose equal
       shares), duplicate ACKs every cycle, and on every engine a NAK with an
       outside ACK and a credit overflow in one cycle and three events every
       cycle for 24 cycles. Then 64 corrected errors fetched while three
       engines flood the log, and two bursts of 12 corrected errors against
       a 40-cycle flood, with every log entry written since read back.
     - findings 9, 17
   * - ``+test=core_reset,reset_ready``
     - A core reset alone at four phases in full traffic, with ``tx_ready``
       held low on link 0, an AXI write to the script store pending, a read
       raised during the reset and credit returns sent during it. Then an
       access in the first AXI cycle after the release, the reset values,
       and each engine restarted in step with its partner.
     - findings 7, 8, 12
   * - ``+test=axi_reset,axi_order,axi_edges``
     - ``axi_order``: a read then a write of one address, and the converse,
       0 to 8 AXI cycles apart, on the script store, two ``TPL_DATA`` words
       and ``SEQ_LOOPS``, and 40 random pairs; each read returns the value
       of the order taken. Before it, an AXI reset alone at four phases in full traffic, once with an
       event-log read pending and once with a write pending. A timestamp read
       in the first AXI cycle after the release, then a write. In this and
       every other run, ``s_axi_rdata``, ``s_axi_rresp`` and ``s_axi_bresp``
       must be 0 from each AXI reset until the first response on their
       channel.
       ``axi_edges``: four rounds of 8 script-store writes and 8 reads (the
       ID in the first round, then the words of the round before), the
       writes and the reads in two processes so that they overlap. The
       accesses follow back to back in two rounds and 0 to 2 or 0 to 3 AXI
       cycles apart in the others, and ``BREADY`` and ``RREADY`` are held
       back for up to 0, 1, 3 and 5 AXI cycles. The test fails if any AXI
       output changed at a core edge between two AXI edges, or if it
       compared no such edge, saw no write or read ready, or never had a
       read and a write outstanding together.
     - findings 10, 12; AXI outputs on ``axi_clk``
   * - ``+test=protocol``
     - CE1: an ACK 3,839 behind ``LAST_ACK`` with the window full. CE2: the
       first replayed flit NAKed again. CE3: NAKs at ten alignments against a
       running replay, each bound measured. CE4: replays of 8 with ready
       high, high, low and with ready toggling. CE5: three flits outstanding,
       a NAK of the oldest, and ready low for one cycle at each of the first
       and last three replayed flits.
     - CE1 to CE5
   * - ``+test=random +seed=1``, ``+test=random +seed=2``
     - All links with random scripts, ready patterns, return delays, NAKs,
       template rewrites and read-backs and rate changes.
     - all of the above, mixed
   * - ``tx_ready_wait``, ``replay_tail``, ``replay_seq_write``,
       ``template_stall``, ``abort_credits``, ``window_unsent``
     - Six directed tests, run after ``protocol`` in the same bench run
       (the sign-off command allows twelve runs). Each also runs alone.
       ``tx_ready_wait``: on every link a PHY that raises ``tx_ready`` only
       while a flit is presented (after two cycles of it on link 2), from
       idle and across gaps made by a template access, the token bucket,
       credits and a wait word. Every flit must arrive within 3,000 cycles,
       and a burst may take at most 1, 2 and 4 cycles per flit (plus 16)
       on links 0, 1 and 2.
       ``replay_tail``: on every link, a NAK of the last one or two flits
       taken, with ``tx_ready`` low for one and then two cycles at each
       offset from 0 to 12 cycles after the NAK, at the line rate (links 0
       and 1) and a quarter of it (links 2 and 3).
       Then, on link 0 with the engine disabled, ``SEQ`` is written three
       numbers past the next one while a replay of one or three flits runs.
       The NAK is swept over 24 cycles against the write, and ``tx_ready``
       is low only in the cycle in which the last flit of the range is first
       presented. The replay must run in order from the NAK, repeat
       nothing, stay within the range, carry the data first sent, and end
       with the write. A core reset ends the test, since the model did not
       see these returns.
       ``replay_seq_write``: on link 0, one burst of 100 flits is sent and
       not acknowledged, the engine is disabled, and the first flit is
       NAKed. The PHY takes one cycle in four until ``SEQ`` is written 116
       past the first number, 12 to 41 cycles after the NAK (one trial
       each), and every cycle after that. Every replayed flit must be one of
       the 100, in order from the NAK and with the VC and data first sent,
       and the replay must end with the write.
       ``template_stall``: with ``tx_ready`` held low and a flit on the port,
       commits and read-backs of the template the held flit uses and of
       another. Each must be answered within 40 cycles and before the stall
       ends, and exactly the flits issued before the commit (``ENG_STATUS``
       less the flits taken and not acknowledged) may carry the old
       template. The stall lasts 1,728 cycles (48 for each of the 36
       accesses), and the accesses take about 800 cycles at their usual
       latency. Then a commit and read-back inside a replay of about 230
       flits, which must still be running when the last read is answered.
       The PHY takes a flit every other cycle in the replay.
       ``abort_credits``: the sequencer's fetch depth behind a wait of 300
       is measured on fresh links. Then a FIFO filled by a VC without credit
       is aborted, and traffic of two-flit bursts at offsets 0 to 7, and
       each time the same script must fetch to the same depth and send its
       11 flits with the gap intact.
       ``window_unsent``: with a flit held on the port, ACKs and NAKs of
       numbers still in the pipeline, then an ACK of the next number and a
       NAK of the one after. Each must be dropped, counted and logged with
       ``LAST_ACK`` unchanged, and a later NAK inside the window is served.
     - PHY handshake, end of a replay, template store in a stall, abort
       and prefetch credits, window check
   * - ``script_restart``, ``reset_ready``, ``error_flood``
     - Three directed tests, each run after the test of its area
       (``script``, ``core_reset`` and ``events``). Each also runs alone.
       ``script_restart``: on link 0, every template carries its script
       address in word 0 and all bursts (one to three flits) run on one VC,
       so the flits name the script words in the order they were executed.
       A script of 24 bursts at 900 to 923 is started for one pass, and 0 to
       47 cycles after the start is answered ``SEQ_START`` is set to 1000
       and the link is started again, where 24 bursts and a stop word wait.
       The same sweep is made with a second start of the same script, with
       an abort before the second start, and with a jump in the first
       script (918 to 921), which moves the double flips of the fetch epoch
       over a jump and over the end of the last pass. The flits must be a
       part of the first script followed by the whole second script, once
       and in order, and a start may cut no burst. AXI accesses move in
       steps of two core cycles, so odd spacings also refuse the first flit
       for one cycle.
       ``reset_ready``: a write of ``RATE`` and a read of ``ID`` are
       presented together, 5 AXI cycles before to 5 after the AXI edge that
       precedes the fall of ``core_rst_n``, at four phases of the fall. The
       readies must be low at every AXI edge from the fifth core edge after
       the fall to the fourth after the rise, the edges at which the core
       logic is in reset. An access taken before that
       may end with SLVERR, and one taken after it must end with OKAY, read
       the ID and leave ``RATE`` written.
       ``error_flood``: a credit return of 255 on VC 0 at 255 credits, an
       ACK 100 and a NAK 200 numbers past the window in every cycle, for 300
       and 100 cycles on engine 0 disabled, and for 1,200 cycles on all four
       engines enabled and idle. Counter 6 must grow by exactly three per
       cycle.
     - restart of a running link, AXI ready at a core reset, protocol
       errors counted

Figures
-------

Each run prints the figures it measured as ``FIGURE name value`` lines.
Access latencies are in core cycles, from the ``axi_clk`` edge that takes
the request (``AR``, or ``AW`` with ``W``) to the ``axi_clk`` edge after
which ``RVALID`` or ``BVALID`` is first high, so each is even, and each is
the largest seen in the run. The replay latency follows the specification:
from the cycle in which the NAK is at ``rx{L}_nak`` to the first cycle in
which the first replayed flit is presented, counted only where ``tx_ready``
stayed high and no flit was held.

=================================  ==========================================
Figure                             Meaning
=================================  ==========================================
``link_gbps``                      lowest of the four links over the
                                   workload's window, 256 per flit and cycle
``replay_latency_cycles``          worst measured replay latency, which must
                                   be 5 (the specification's bound is 7)
``single_flit_bursts_gbps``        one link alone with one-flit bursts
``template_write_cycles``          ``TPL_CMD`` commit, to its response
``template_read_cycles``           ``TPL_CMD`` read into ``TPL_READ``
``template_data_read_cycles``      a ``TPL_READ`` word
``script_read_cycles``             script-store read (must not vary)
``script_write_cycles``            script-store write
``event_log_read_cycles``          word 0 of a log entry (must not vary)
``event_log_word_read_cycles``     words 0x4 to 0xC of a log entry
``register_read_cycles`` and       global, sequencer, statistics and engine
similar                            registers
=================================  ==========================================

Results
-------

The twelve runs take about 15 s together on this machine with the mended
RTL (Verilator 5.046, one thread), the stalls run with ``counter_carry``
6.2 s of it, and the sign-off's bench check takes about four minutes with
its build. All twelve
pass under ``signoff run signoff/tgen_top.toml --only bench,coverage`` and
at the engine, with lines and branches covered 99.8% and 98.7% at the top
and 99.6% and 98.1% in the engine (runs ``top_fn2`` and ``engine_fn2``, in
Mended RTL: tests and mutants). Each of the tests ``script_restart``,
``replay_seq_write``, ``reset_ready`` and ``error_flood`` failed on the
RTL before the mend it tests and passes on it, and ``replay_tail`` failed
there too, once it held the ``SEQ`` write rule.
The tenth run, ``protocol`` and the directed tests, takes 1.5 s. On
the RTL before the fixes in the Design review's second reading, three of
the directed tests failed at both levels. A link behind a PHY that waits for ``tx_valid``
never sends its first flit, a template access waits for the end of a PHY
stall (1,555 cycles for the first commit in the test), and an ACK of the flit in the skid entry or
a NAK of the number after it is taken as inside the window. The replay end
and the abort tests pass.
An earlier bench expected a replay latency of 4 edges from the capture
edge. The specification counts the latency pin to pin, which gives 5.

An earlier mutant check, run with ``+test=core_reset`` left out, left four
survivors, and each now has a check of its own:

- A full flag of the sequencer's event queue that lets a new event overwrite
  a queued one. The drop count stays right, and the old test read only the
  newest 64 entries, long after the flood had written over the sequencer's
  ones. The events run now raises
  two bursts of 12 corrected errors at distinct addresses during a short
  flood and reads back every entry written since. The sequencer's entries
  must appear in raise order, the first four of each burst must be among
  them, and entries plus drops must make 12.
- The reset value of ``s_axi_rdata`` while ``RVALID`` is low. A monitor in
  every run requires ``s_axi_rdata``, ``s_axi_rresp`` and ``s_axi_bresp`` to
  be 0 from each AXI reset until the first response on their channel.
- The completion flag of an abort, which with the mutant answers before the
  engine has taken its last words and leaves the sequencer counting more
  prefetch room than the FIFO has. The abort is now made while two-flit
  bursts keep the FIFO full, and the next script parks a wait of 300 at the
  head. With the mutant, link 3 sent 12 flits for the 11 bursts, one of them
  on a VC with no burst left.
- One bit of the wait counter of engine 1 in its hold path. Waits of 100 and
  300 now run on every link and hold to within ``RR_MARGIN`` of their length,
  and the mutant still survives. It is equivalent at the ports for every
  input that the specification allows, which the proofs in Formal proofs
  below show. The sign-off's own proof, on the whole top, gives no result
  for it within its time.

On the RTL of release 1.0 the check caught all 30 non-equivalent mutants
over all modules and 19 of 20 in control logic (run ``top_mutants1``). The
present RTL draws other mutants. On it the check catches 29 of 30 over all
modules (2 more are equivalent by the sign-off's own proof) and 18 of 20 in
control logic, two of them by hanging a run (run ``top_fn3``, in AXI
readies on axi_clk: tests and mutants). The three survivors are:

- Mutant 4, a full flag of a statistics counter stuck at 0 (bit 2 of link
  3's counter 1), which shows only after 2^48 events. The bench's
  ``counter_preload`` test, which preloads the counters just below each
  segment boundary, catches it (``make bench-preload``). The sign-off's
  bench may not name internal signals, so that test stays outside it.
- Mutant 99, the epochs' reset taken off, proved equivalent at the ports
  (``make formal-epoch-reset``).
- Mutant 109, the wait-counter bit above, proved equivalent at the ports
  (``make formal-wait-hold``).

Mutant 102, a counter's full flag stuck at 1, survived the first draw on
the mended RTL and is now caught by ``counter_carry``.

Two lines of the replay read register, its valid bit cleared by a take
without a read advance, are never reached. A refused flit sets the loss flag
whenever the read register held a word, and the rewind that follows clears
the register, so such a take needs a word that entered the read register
while the output register was refused. That happens only when reads resume
after the end of the range was reached, and during a replay only a ``SEQ``
write could move that end, which now ends the replay instead (proof below).
The ``replay_tail`` test holds that rule. On an engine whose replay a ``SEQ``
write does not end (``tests/cases/replay_past_seq_write.sed``, ``make
replay-tail-fails``) it sees the replay run past its range and fails.

=================================  =========
Figure                             Value
=================================  =========
``link_gbps``                      256
``replay_latency_cycles``          5
``single_flit_bursts_gbps``        186.2
``template_write_cycles``          14
``template_read_cycles``           16
``template_data_read_cycles``      14
``script_read_cycles``             14
``script_write_cycles``            14
``event_log_read_cycles``          12
``event_log_word_read_cycles``     8
``statistics_read_cycles``         10
=================================  =========

Formal proofs
-------------

Five proofs in ``tests/formal`` stand beside the bench. They run with
SymbiYosys and Yosys's ``read_slang``, on the RTL as it is, with checkers
bound into it. ``make formal`` runs them and ``make formal-fails`` runs
each on its bad input. Every target requires the verdict it names in the
log, so a time-out, an error or an undecided result fails it.

======================  ======================================  ===========================  ========
Target                  Proves                                  Engine                       Time
======================  ======================================  ===========================  ========
``formal-wait-hold``    the wait-counter mutant changes no      k-induction (smtbmc, yices)  17 s
                        output of the prefetch stage, given
                        the script flow control below
``formal-feed``         no script word is pushed into a full    k-induction, and a cover     13 s,
                        prefetch FIFO, on the top with all      run                          35 s
                        four engines
``formal-replay-take``  the read register's take without a      PDR (abc pdr)                1 s
                        read advance is never reached
``formal-epoch-reset``  the epoch-reset mutant changes no       k-induction, and a cover     14 s,
                        output of the sequencer, for any        run                          9 s
                        input
``formal-read-first``   the read-first mutant changes no        k-induction, and a cover     1 s,
                        output of the AXI slave, for any        run                          1 s
                        input the specification allows
======================  ======================================  ===========================  ========

**Wait-counter mutant.** The mutant is the one that the sign-off draws: bit
6 of ``wait_elapsed`` stuck at 0 in the hold path, which is pin A of the
multiplexer of ``else if (head_wait)``. The proof finds that multiplexer by
its structure and applies the change with Yosys's ``mutate``. A miter holds
the original ``tgen_engine_issue`` and the mutated one on shared inputs,
starts both in one arbitrary state with a reset in the first cycle, and
requires equal outputs and equal registers in every cycle. It assumes that
no word is pushed while the FIFO holds eight, counted from the ports. The
induction rests on one invariant: while no wait word is at the head, the
counter is 0 or 1, so bit 6 is 0 whenever the hold path is used. With the
bit stuck at 1 instead (``tests/cases/wait_hold_stuck_one.ys``), a search
finds a difference at the ports in the third cycle.

**Script flow control.** The assumption above is proved on ``tgen_top``.
For each link, the sequencer's credit, the words of the link in its five
read stages, its ``script_valid``, the engine's pin register, the FIFO and
the ``script_taken`` pulses on their way back add up to 8. Between the
engine's abort and the abort's answer they add up to at most 8 with the
FIFO empty. The proof also shows that one register access runs at a time
across the units and the engines' cfg ports, which is what keeps the abort
answer from coming early. The AXI side, the script words, the sequencer's
end-of-pass and halt decisions, the engines' choice of when to take a word,
events, statistics and read data are left free, which covers what the
design does with them. ``test_mode`` is held at 0, and the core reset is
never a single-cycle pulse, which the specification's 8 cycles at the pin
ensure. The cover run reaches, on every link, a push that fills the FIFO
to eight (step 21), an abort that empties a full one (step 23) and an
abort's answer (step 14). With a prefetch depth of 9
(``tests/cases/prefetch_depth_nine.sed``) the credit count fails in the
third cycle.

Together the two proofs show that the wait-counter mutant changes no output
of the top, for any input the specification allows, from the first core
reset on. Without the reset width the feed property does not hold: a
bounded search on engine 1 (``make formal-short-reset``, 13 minutes) finds
a one-cycle core reset in which the engine takes a word, whose
``script_taken`` reaches the sequencer after its reset, so that it counts
nine words of room and pushes into a full FIFO at step 35. Such a push
could overwrite a wait word at the head, and the mutant would then show.
The specification rules the pulse out, so this is a dependence on the
reset width, not a fault.

**Replay take.** On ``tgen_engine``, with the stage valids and flit data of
I1 to I5 left free, PDR proves that the valid bit is never cleared by a
take without a read advance. On the same engine with a ``SEQ`` write that
no longer ends a replay (``tests/cases/replay_past_seq_write.sed``) a search
reaches it at step 10.

**Epoch-reset mutant.** The sign-off's draw at the top also leaves a
survivor in the sequencer's link state. The condition of ``if (!reset_n)``
is stuck so that it never resets ``epoch``, while every other register of
that block still does, so after a core reset each link's 3-bit epoch holds
whatever count it had. The proof finds the multiplexer that feeds
``epoch`` by its structure, checks that it is the only one, and applies the
change with ``mutate``. A sed case would not do here, because both copies
of the miter are the same module. The miter holds the original and the
mutated ``tgen_sequencer`` on shared inputs, with no assumption on them. It
starts both in one arbitrary state in which only the epochs and read tags
may differ, resets them in the first cycle, and requires equal outputs in
every cycle. Before the first reset the two circuits are the same, so from
a common start they run alike up to it. The script store is a black box,
and both copies get the same free read word, since their store pins are
equal registers.

The invariant keeps every other register equal and relates the tags to the
epochs. For each link we take the offset between the two copies' epochs.
Every valid tag of a script word in the five read stages carries its link's
offset, and any other tag has the same epoch in both copies. A word runs
when its tag equals its link's epoch, and both sides of that comparison are
shifted by the same offset, so the absolute count never matters. Both
copies move an epoch on the same events, so the offset holds between
resets, and a reset clears every tag. The mutant therefore changes no
output of the top from the first core reset on, whatever its inputs.
Induction on the output equality alone fails at depth 6. The cover run sees
the mutant forward a script word at an offset other than 0 (step 8). With
the mutant's epochs stepping by 4 instead
(``tests/cases/epoch_step_four.ys``) a count takes two values, as the 1-bit
epoch did, and two more starts of a link while a word is in flight bring
that word's tag round again. A bounded search (abc bmc3, 3 to 4 minutes)
finds the stale word run, a double error whose event the original does not
raise, at step 9.

**Read-first mutant.** The sign-off's draw on the RTL of 26 December had a
surviving mutant in the AXI slave, which the present draw no longer holds.
The proof stays, since the mutant is applied by its structure. The expression
``!(write_unsent || write_ready)`` that sets ``read_first`` when a read is
taken is stuck at 0, so ``read_first`` stays 0 and a read taken before a
write would no longer go first when both wait.
The proof finds the hold multiplexer of ``read_first`` by its structure (pin
A is the register itself) and applies the change to pin B with ``mutate``.
The miter holds the original and the mutated ``tgen_axi_slave`` on shared
AXI inputs and one ``tgen_regfile``, which the original drives and whose
unit answers are free. Both slaves take the core reset from a four-stage
synchronizer as in ``tgen_top``, the fourth stage as the core reset and the
second as the core reset at the next AXI edge. A clock gate makes
``axi_clk`` from the core clock at half its rate, and
``formalff -declockgate`` turns the gate into an enable, so the model has
one clock and a step is one core cycle.
Both resets are low at the start, and every reset is held for at least 8
core cycles. The check starts once both slaves and the register file have
been in reset on one AXI edge. It requires equal outputs in every cycle,
with the request address and data compared while the request is valid,
since those registers are not reset.

The two requests compete only when both wait on a free channel. A read
waits only while the channel holds the write, or beside a write taken on
the same edge, where ``read_first`` is 0 in both copies. In the first case
the register file drops its response one core edge after the request falls,
so the channel is free at the next AXI edge and the read goes out on it,
before a later write can be pending. The invariant keeps the slaves'
registers equal but for ``read_first``, holds the mutant's at 0, and states
that a read marked first that waits never has a write waiting beside it.
It rests on three rules of the channel: each request belongs to a pending
access, the register file is busy only for a request that it does not
discard, and at an AXI edge a response is high only while its request is.
The last rule needs the clock ratio of the specification, because a core
clock slower against ``axi_clk`` would leave a response high across an AXI
edge. Induction succeeds at depth 4, which is two AXI cycles. The cover run
sees a read marked first wait behind a write (step 21) and a read and a
write wait together on a free channel (step 18). With ``read_first`` set by
every read taken instead (``tests/cases/read_first_stuck_one.ys``), a read
and a write taken on one edge go read first, and a search finds the
difference at the ports at step 19.

Readings of the specification
-----------------------------

Where the interface specification leaves a choice, the bench takes these
readings:

- A flit loaded on the NAK's own edge may be presented before the replay,
  since the engine can only see the NAK one edge later. Any other flit
  presented before the first replayed one fails.
- A replay latency other than 5 fails, since the specification states 5.
- After a NAK that ends a replay, only a flit loaded on the NAK's edge may
  still be presented.
- Round robin among the event queues means that equal floods from four
  engines lose shares within 8 events plus a tenth of each other.
- An access raised while the core domain is in reset may end with OKAY and
  correct data or with SLVERR and 0. An access raised after the reset pin
  has risen must end with OKAY.
- A write cut by an AXI reset may or may not have landed, and the model takes
  the value read back.
- A single check-bit error read over AXI may or may not count in
  ``ECC_CORRECTED``. Reads by the sequencer always count.
- The count field of a credit-overflow event holds the returned count.
- The fetch address after a script ends and ``PRBS_SEED`` after writing 0
  are not checked.
- A PHY may hold ``tx_ready`` low until it sees ``tx_valid``, so an empty
  output stage must take the next flit outside a replay whatever
  ``tx_ready`` is. This goes against the sentence of Issue and line rate
  that stops issue after a cycle with ``tx_ready`` low, which would hang
  such a link, and the ``tx_ready_wait`` test takes the handshake rule.
- A flit is issued when it enters the pipeline, so a template commit
  reaches every flit that ``ENG_STATUS`` did not count at the commit, and
  none that it did. A template access waits for no PHY stall or replay.
- A number is assigned when its flit is presented at the port, so outside a
  replay an ACK or NAK for a flit in the skid entry or the issue stages is
  outside the window.
- ``SEQ_START``, ``SEQ_END`` and ``SEQ_LOOPS`` are not written while their
  link fetches, since the specification does not say whether a running
  sequencer reads them again at the end address. The one exception is
  ``script_restart``, which writes ``SEQ_START`` just before it starts the
  link again, on a one-pass script whose words read past the end address
  are discarded either way.
- One running link with one-flit bursts sustains 8 flits in 11 cycles
  (186.2 Gb/s) and is not held to 256 Gb/s, since the specification
  requires line rate for bursts of four or more on all links.
- A ``SEQ`` write during a replay leaves no entry outstanding, so it ends
  the replay. Flits that the write finds in the read stage, the read
  register or the output register may still be taken, up to 8 cycles after
  the write's response, and no replayed flit may lie outside the range or
  differ from its first send.

Not covered
-----------

- The bench does not look inside the design, so the prefetch FIFO and the
  sequencer's credit count are checked only through the fetch depth behind
  a wait and the flits that follow an abort, not by an assertion on the
  FIFO itself. The abort test sees them through the ports alone. The feed
  proof in Formal proofs covers the credit count, but outside the bench.
- The model does not follow a ``SEQ`` write during a replay or a start of
  a running link, so ``replay_tail``, ``replay_seq_write`` and
  ``script_restart`` check the port themselves, and the statistics and
  events of those scenarios are not compared.
- During a replay the model ends the window at the newest flit presented,
  while the interface runs it to the newest entry written. ACKs and NAKs of
  the up to two numbers that a replay takes in before they are presented
  are therefore not tested, and the model would predict them wrongly.
- The first flit after a core reset or an abort is not checked against the
  round-robin rule, although the interface gives the pointer after both.
- Reserved register bits and the read value of ``TPL_CMD``, all 0, are not
  checked.
- The sign-off's mutant check does not read the formal proofs or run
  ``counter_preload``, so it still counts mutants 4, 10, 99 and 109 as
  survivors.
- Finding 13 (IR drop) is a sign-off check, not a bench test.
- The pipeline depth is not given, so the model assumes fewer than 32 flits
  between issue and the TX port, and the round-robin check skips flits within
  64 cycles of a stall or a replay. Round robin is therefore not checked
  under random ready or during replays.
- Credit counters that saturate while flits may be in flight are not compared,
  and the bench keeps credits away from 255 except in the tests made for it.
- Bits above 2^20 of the 64-bit counters and the timestamp are reached
  only by ``counter_preload``, outside the sign-off's bench, so torn reads
  of them are checked there alone.
- Credit-stall cycles are checked only within a window, and the drop counters
  only through the conservation of events, not one by one.
- A core reset and an AXI reset together, and scan, are not run.
- ``RATE`` changes during a burst take effect at an unknown cycle, so the
  random runs check only flit contents across them.

Build notes
-----------

Verilator 5.046 loses elements pushed onto an array of queues inside a task
or function, so every per-link queue sits in an object of its own. It also
copies a task's body into every caller, so all register accesses go through
one process, and each test runs in a process of its own, which keeps the
generated C++ small enough to build in about a minute. For a build outside
sign-off, the ASAP7 clock-gate cell needs a behavioural model, for example:

.. code-block:: verilog

   module ICGx2_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK);
     reg enable_latched;
     always @(CLK or ENA or SE) if (!CLK) enable_latched = ENA | SE;
     assign GCLK = CLK & enable_latched;
   endmodule

``+trace=L`` prints every flit and return of link ``L`` with the model's
window and replay state, which is how failures are read.
