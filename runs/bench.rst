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
changes. One link alone with one-flit bursts reached 186.98 Gb/s, which the
specification does not require (line rate is stated for bursts of four or
more across links). The engine's mutant count was read from its report.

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
