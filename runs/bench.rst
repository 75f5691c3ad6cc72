Bench and mutants at both levels
================================

The sign-off command's function checks were run on the RTL of 22 December,
at the top (``signoff run signoff/tgen_top.toml --only
lock,design,bench,mutants``) and at the engine, which the same bench tests
where it stands as ``dut.u_engine_0`` to ``dut.u_engine_3``. Both pass::

    PASS  bench        16 of 16 items passed, 88 s
    PASS  mutants      2 of 2 items passed, 563 s
    figures: ... bench_link_gbps=256 ... bench_replay_latency_cycles=5

==================================  ==========  ==========  ==================
Figure                              Top         Engine      Specification
==================================  ==========  ==========  ==================
Lowest link rate, workload          256 Gb/s    256 Gb/s    256 Gb/s
Worst replay latency, pin to pin    5 cycles    5 cycles    at most 7
Bench runs passing                  12 of 12    12 of 12
Mutants caught, all modules         28 of 30    30 of 30    at least 26 of 30
Mutants caught, control logic       18 of 20    20 of 20    at least 14 of 20
==================================  ==========  ==========  ==================

The first engine run did not build its bench, since the engine's
configuration had no entry for the script store's macro, which the bench
around the engine holds. The entry was added.

Four mutants survived at the top:

- the sequencer event queue's full flag stuck at 0, which lets a new event
  overwrite a queued one while the drop count stays right;
- the reset value of one bit of ``s_axi_rdata``, visible only while
  ``RVALID`` is low;
- the completion flag of the sequencer's abort, inverted;
- bit 6 of the wait counter of engine 1, stuck at 0 (the long waits ran on
  link 0 only).

Each gets a better test, recorded in the testbench plan. The draw is fixed by
each expression's text, so the same four are drawn again after the bench
changes. One link alone with one-flit bursts sustains 8 flits in 11 cycles
(186.2 Gb/s), not 256 Gb/s, which the specification does not require (line
rate is stated for bursts of four or more across links). The engine's mutant
count was read from its report.

Rerun after the second reading of the plan
------------------------------------------

The five directed tests of the second reading (``tx_ready_wait``,
``replay_tail``, ``template_stall``, ``abort_credits``, ``window_unsent``) run
after ``protocol`` in the tenth bench run. On the RTL before the fixes, three
failed at both levels: no flit behind a PHY that waits for ``tx_valid``, a
template access held for the whole PHY stall (1,555 cycles), and an ACK of the
flit in the skid entry taken as inside the window. After the fixes, the
function checks were run again at both levels (``--only
design,bench,coverage,mutants``)::

    PASS  bench        16 of 16 items passed, 240 s
    PASS  coverage     3 of 3 items passed, 246 s
    PASS  mutants      2 of 2 items passed, 829 s

==================================  ==========  ==========  ==================
Figure                              Top         Engine      Specification
==================================  ==========  ==========  ==================
Bench runs passing                  12 of 12    12 of 12
Lowest link rate, workload          256 Gb/s    256 Gb/s    256 Gb/s
Worst replay latency, pin to pin    5 cycles    5 cycles    at most 7
Lines covered                       99.5%       99.6%       at least 90%
Branches covered                    98.2%       97.6%       at least 90%
Mutants caught, all modules         30 of 30    30 of 30    at least 26 of 30
Mutants caught, control logic       19 of 20    20 of 20    at least 14 of 20
==================================  ==========  ==========  ==================

The survivor at the top is still bit 6 of engine 1's wait counter, stuck at
0. Two lines of the replay read register (its valid bit cleared by a take
without a read advance) are no longer reached at the engine. That needs a
one-cycle PHY stall in a replay followed at once by a take, which no test
makes now.

Replay renumbering test and formal proofs
-----------------------------------------

The two lines of the replay read register were not reached because a
one-cycle PHY stall is not enough. A refused flit sets the loss flag
whenever the read register held a word, and the rewind that follows clears
it, so the take without a read advance needs a word that entered the read
register while the output register was refused. That happens only when
reads resume after the end of the range was reached, and during a replay
only a ``SEQ`` write moves that end. The ``replay_tail`` test now writes
``SEQ`` three numbers ahead while replays of one and three flits run on a
disabled engine, with the NAK swept over 24 cycles against the write. A
local run with a probe on the branch (not committed) saw it taken twice.
With the branch changed to keep the valid bit
(``tests/cases/replay_take_keeps_valid.patch``, ``make replay-tail-fails``,
run ``mk``), the test sees the word replayed twice::

    BENCH FAIL edge 16509: replay_tail: replayed flit 3925 after SEQ 3928 was written (NAK offset 6), expected 3926
    BENCH FAIL edge 17045: replay_tail: replayed flit 3939 after SEQ 3942 was written (NAK offset 8), expected 3940

The function checks were run again on 23 December, each into a folder of
its own, at the top (``--only bench,coverage``, run ``top_cov1``, and
``-j 3 --only design,bench,mutants``, run ``top_mutants1``) and at the
engine (``-j 3 --only bench,coverage``, run ``engine_cov1``, and ``-j 3
--only design,mutants``, run ``engine_mutants1``)::

    PASS  bench        16 of 16 items passed, 115 s
    PASS  coverage     3 of 3 items passed, 117 s
    PASS  mutants      2 of 2 items passed, 850 s
            note: survivor 107 (control): rtl/tgen_engine_issue.sv:105: u_engine_1.u_issue.wait_elapsed[6] stuck at 0 in 'wait_elapsed <= wait_elapsed + 16'd1;'

==================================  ============  ============  ==================
Figure                              Top           Engine        Specification
                                    before, now   before, now
==================================  ============  ============  ==================
Bench runs passing                  12, 12 of 12  12, 12 of 12
Lines covered                       99.5%, 99.7%  99.6%, 100%   at least 90%
Branches covered                    98.2%, 98.4%  97.6%, 98.1%  at least 90%
Mutants caught, all modules         30, 30 of 30  30, 30 of 30  at least 26 of 30
Mutants caught, control logic       19, 19 of 20  20, 20 of 20  at least 14 of 20
Lowest link rate, workload          256 Gb/s      256 Gb/s      256 Gb/s
Worst replay latency, pin to pin    5 cycles      5 cycles      at most 7
==================================  ============  ============  ==================

The replay read register no longer appears among the uncovered points at
either level. What stays uncovered at the engine are four saturation arms
(event drops, error backlog, a credit at 255 taken, a token level above the
depth), and at the top the same four, three arms of the AXI slave's
response logic (a response held while the master is not ready, and a core
reset with no read pending) and a ``SEQ_CTRL`` write with none of its three
command bits set.

The survivor at the top is still bit 6 of engine 1's wait counter. The
formal proofs in the Verification document (section Formal proofs) show it
equivalent at the ports for every input the specification allows. They ran
on 23 December with ``make -f Makefile -f flow/formal.mk BUILD=...`` into a
folder of their own (run ``mk5``, the last of several, on the files as
they are now), since the Makefile does not yet include the fragment:

===============================  ========  =====  =========================================
Target and task                  Verdict   Time   Note
===============================  ========  =====  =========================================
``formal-wait-hold``, proof      PASS      17 s   k-induction, depth 3
``formal-feed``, proof           PASS      13 s   k-induction, depth 4, all four engines
``formal-feed``, cover           PASS      35 s   12 of 12 covers, steps 14 to 23
``formal-replay-take``, proof    PASS      1 s    PDR
``wait_hold``, stuck_one         FAIL      1 s    port difference at step 3, as it must
``feed``, depth_nine             FAIL      10 s   credit count at step 3, as it must
``replay_take``, sequence_write  FAIL      1 s    branch reached at step 10, as it must
===============================  ========  =====  =========================================

Without the specification's reset width, ``make formal-short-reset`` (run
``mk4``, engine 1 alone, abc bmc3, 13 minutes) finds a counterexample at
step 35. The core reset is low for one cycle, in which engine 1 takes a
word. Its ``script_taken`` reaches the sequencer after the reset, the
sequencer counts nine words of room, and the ninth word is pushed into a
full FIFO::

    feed short_reset: FAIL, as it must
    failed assertion tgen_top._witness_.check_16017 at feed_check.sv:178.7-178.34 step 35

The twelve runs take 7.0 s together in a local build (run 10 with the
directed tests 1.5 s), well inside the 40 s that the sign-off command
allows. The sign-off's own proof of the survivor, on the whole top, still
gives no result within its time.

Mended RTL: tests and mutants
-----------------------------

The RTL of 26 December mends four faults of release 1.0: a start written
to a running link could run script words twice (the sequencer's one-bit
epoch), a ``SEQ`` write during a replay let the replay run on past its
range, the AXI slave took an access on the edge at which the core domain
entered reset, and protocol errors beyond one a cycle were lost from
counter 6. Each has a test of its own in the bench, which was run on the
RTL before the mend (commit 5b86cb0, Verilator, outside sign-off) and on
the mended RTL:

=====================  ==================================  ================  ==========
Test                   Run                                 Before the mend   Mended
=====================  ==================================  ================  ==========
``script_restart``     ``registers,script,script_restart`` FAIL, 19          PASS
``replay_seq_write``   ``protocol,...``                    FAIL, 30 of 30    PASS
``replay_tail``        ``protocol,...``                    FAIL, 8           PASS
``reset_ready``        ``core_reset,reset_ready``          FAIL, 12          PASS
``error_flood``        ``events,error_flood``              FAIL, 12          PASS
=====================  ==================================  ================  ==========

Typical failing lines before the mend::

    script_restart: a start of the second script 15 cycles after the first start sent the words
      900x3 ... 923x3 1000x3 1001x3 1002x2 1000x3 1001x3 1002x2 ...
    replay_seq_write: replay from 1592 ran on to 1707, 16 flits that were never sent, after SEQ
      was written 1708 (delay 12)
    reset_ready: s_axi_awready, s_axi_wready and s_axi_arready high at AXI edge 22265, with the
      core logic in reset from edge 22264 to 22277
    error_flood: link 0 disabled counted 320 protocol errors for 300 cycles of an overflow, an
      outside ACK and an outside NAK, expected 900

The sign-off command's function items on the mended RTL with these tests
(runs ``top_fn2`` and ``engine_fn2``, ``--only lock,design,bench,coverage,mutants``,
each in a folder of its own):

=========================  ==========================  ==========================
Item                       Top                         Engine
=========================  ==========================  ==========================
bench                      PASS, 16 of 16 items        PASS, 15 of 15 items
coverage, lines/branches   99.8% / 98.7%               99.6% / 98.1%
mutants, all / control     28 of 30 / 18 of 20         30 of 30 / 20 of 20
=========================  ==========================  ==========================

The first draw on the mended RTL left five survivors at the top: 4 and
102 (full flags of statistics counters), 10 (the slave's read-first
expression), 99 (the epochs' reset) and 109 (the wait-counter bit).
``counter_carry`` now catches 102 at the ports. Mutant 4 needs 2^48
events and is caught by ``counter_preload``, which preloads the counters'
internal state and so stays outside the sign-off's bench (``make
bench-preload``, and ``bench-preload-fails`` on counters whose top segment
never steps). Mutants 10, 99 and 109 are proved equivalent at the ports
(``make formal-read-first``, ``formal-epoch-reset``, ``formal-wait-hold``),
each with a bad input that its proof must fail. The bench's figures now
follow the definitions of the documents: AXI latencies end on the AXI edge
after which the response is first high (event log 12, template read 16,
script store 14 cycles), and the single-link figure counts whole periods
(186.18 Gb/s).

AXI readies on axi_clk: tests and mutants
-----------------------------------------

The readies are now launched by flops on ``axi_clk``, and the core domain
takes its reset from the fourth stage of its synchronizer, so the bench's
reset timing moved to the fifth core edge (core logic) and the sixth
(engines). A monitor in every run compares each AXI output after each core
edge between two AXI edges with its value after the AXI edge before, and
the ``axi_edges`` test runs overlapping reads and writes with held-back
``bready`` and ``rready`` to give it many edges. On the RTL before the
change it fails::

    BENCH FAIL edge 25: s_axi_awready, s_axi_wready changed at core edge 24, between the AXI edges 23 and 25
    BENCH FAIL edge 1277: axi_edges: AXI outputs changed at 123 of 453 core edges between AXI edges

and on the present RTL it passes (453 edges compared, readies at 33 write
and 32 read AXI edges). ``reset_ready`` passes too (44 trials, 32 of 88
accesses taken after the reset); built with the slave accepting on the
core reset itself, or with its tap one stage ahead instead of two, it
fails. All twelve bench lines pass.

The sign-off command's function items at the top on this RTL (run
``top_fn3``, ``--only design,bench,mutants``, outside the checkout, so
the lock was not compared there): design 14 of 14, bench 16 of 16, mutants
2 of 2. The draw changed with the bench: mutants are caught 29 of 30 over
all modules (2 equivalent) and 18 of 20 in control logic (2 by a hung
run). The survivors are 4, 99 and 109, as before; the read-first mutant is
not drawn any more. ``make formal formal-fails`` gives every verdict as it
must be (``formal-short-reset`` was not run).
