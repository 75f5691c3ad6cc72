Replay protocol models
======================

The engine's replay protocol was model-checked while the first replay RTL
was being written, and the fixes that the models found (CE4 and CE5 below)
were then made in the RTL. Two small Murphi models, checked with rumur, cover it: ``model/link_protocol.m``
holds the messages between one engine and its link partner, and
``model/replay_pipeline.m`` holds the engine's issue and replay pipeline cycle
by cycle. Both follow the Brunig-TGEN architecture, section Engine, and the
rules that the specification gives for ACK, NAK, credits and replay. They
found five counterexamples (CE1 to CE5 below). The fixes are in the models,
and each counterexample can be brought back with a switch.

``make model`` generates, compiles (``cc -std=c11 -O2 -mcx16``) and runs both
verifiers on 4 threads in ``build/model/``. It fails when a property fails,
when a cover is never hit, or when a run takes more than 5 minutes. It needs
the Debian package ``rumur`` and installs nothing. ``make model-broken`` runs
each switch listed in the tables below and fails unless every one of them ends
on a counterexample. Neither target runs in CI.

Each model has a constant ``VARIANT``. The value 0 gives the rules as fixed,
and the other values give one rule broken on purpose or one rule as the plan
first stated it. The make fragment sets the constant with ``sed`` on a copy in
``build/model/``, so the model files always hold the fixed rules.

Link protocol model
-------------------

The engine issues flits at I0, numbers them and writes them into the replay
store at O, and sends them over an in-order link to the partner. The partner
takes flits, sends ACK, NAK and credit returns over an in-order return path,
and frees its buffers. Every step of the engine or the partner is one rule, so
all interleavings are explored. The engine takes one return cycle (an ACK, a
NAK and a credit return, each optional) together with one I0 issue in a
single step, so that the ACK-before-NAK rule and the summing of a return with
an issue are both exercised.

The partner expects the numbers in order. A flit that fails its check is
dropped and NAKed with the number the partner expects, also while an earlier
NAK is outstanding. Flits ahead of the expected number are dropped while a
NAK is outstanding, and replayed flits behind it are dropped as duplicates.
The partner ACKs the newest flit it has taken at any time, and may repeat its
last ACK, for instance on a timer.

================  =====  ============================================
Constant          Value  In the design
================  =====  ============================================
``WINDOW``        4      256 replay entries
``SEQ_MOD``       16     4096 sequence numbers (the same ratio)
``ISSUE_DEPTH``   2      I1 to I5
``VCS``           1      8 VCs
``CREDIT_MAX``    1      255, the counter's saturation
partner buffer    2      one credit more than the counter holds
``LINK_DEPTH``    2      flits on the wire
``RETURN_DEPTH``  2      return cycles on the wire
================  =====  ============================================

The model checks these properties:

- ownership: O never writes an entry that is still outstanding, and no entry
  is freed before the partner has taken its flit;
- data: every replayed flit carries the data first sent under its number;
- order: the partner takes new data in sequence order, sees no gap without
  an outstanding NAK, and never receives a new flit with a number already
  taken;
- the window count equals the numbered entries plus the flits in I1 to I5;
- credit balance: each credit is with the engine, in flight, in a partner
  buffer, or lost to a counted overflow;
- a NAK from a partner in step never falls outside the window;
- deadlock freedom, as a liveness property: from every state, a state with
  everything acknowledged and the partner in step can be reached.

Covers make sure that a run reaches a duplicate ACK, an ACK outside the
window, an ACK and a NAK in one cycle, a NAK during a replay, a NAK of the
next unassigned number (also during a replay), a replay of an entry already
freed by an ACK, a corrupted replayed flit, a full window, a credit overflow
and a return meeting an issue at a full counter.

It leaves out:

- more than one VC. Each VC's counter is independent and a replay resends the
  VC it stored, so one VC shows the credit rules. With two VCs the run passed
  100 million states without finishing in 15 minutes;
- returns of more than one credit, the token bucket, scripts and resets;
- the timing of the pipeline and the port, which the second model covers;
- corrupted return words. Returns are taken as reliable.

Replay pipeline model
---------------------

One rule is one core cycle. Its parameters are the cycle's inputs: the live
``tx_ready``, whether I0 has a flit to offer, and one return word (none, an
ACK that frees 1 to 4 entries, a NAK inside the window or of the next
unassigned number, or a NAK behind the window). ACK and NAK values stop at
the highest number that has crossed the port, as a real partner's must. The
rule computes every register after the closing edge:

- the registered ``tx_ready`` and the return input registers;
- I0, which issues when the stage gates are open and the window count is
  below 4, and counts the flit into the window;
- the issue stages, shifting together when the gates are open (registered
  ready high and no replay);
- O, where a flit leaving the last stage gets its number and is written into
  the store on that edge, and goes to the output register or the skid buffer;
- the output register, held while it is valid and the live ``tx_ready`` is
  low, and the two-entry skid buffer, popped by the live ``tx_ready``;
- the replay control and read path (read pointer, macro output, read
  register), with the window check in cycle 0, the replay state set at edge
  1, the first address captured at edge 2, the words registered at edge 3 and
  the first replayed flit in the output register at edge 4.

A port monitor follows every transfer. New flits must cross in sequence order
with no gap, and a replay must send exactly the range from the NAK'd number
to the newest entry written, in order, before any new flit. A flit that is
already presented when a replay starts is checked against the state before
the NAK.

The issue stages I1 to I5 are shortened to two. All of them shift on one
enable and carry nothing that the replay reads, so a longer shift register
only delays each flit on its way from I0 to O. Since I0's offer is a free
input in every cycle, the flits that reach O with five stages can reach it
with two as well. What the length changes is how many issued flits can wait
behind a full store, and with two stages and a window of four the model
still reaches a full window with flits waiting in the stages.

=============  =====  ====================================================
Constant       Value  Meaning
=============  =====  ====================================================
``WINDOW``     4      replay entries (256)
``SEQ_MOD``    16     sequence numbers (4096)
``STAGES``     2      I1 to I5
``SKID``       2      skid buffer entries
``BOUND``      5      NAK at the pin to first replayed flit at the pin
``PROGRESS``   4      cycles of ready with nothing taken
=============  =====  ====================================================

The model checks these properties:

- no flit lost, repeated or reordered at the port, as the monitor above sees
  it, and no data other than that first numbered;
- a presented flit is never withdrawn or changed;
- the store entry read during a replay equals the one written, and no entry
  still outstanding is overwritten;
- the store never sees a read and a write on one edge;
- the window count equals the entries written plus the flits in the stages;
- the skid buffer never needs its second entry (see below);
- bound: with ``tx_ready`` high from the cycle in which the NAK is at the pin,
  the first replayed flit is on the port at most 5 cycles after it;
- progress: while the engine holds a flit or a replay, ``tx_ready`` is never
  high in more than 4 cycles without a transfer, counted from the last
  transfer or the start of the last replay. Together with the monitor this
  means the port always drains when ``tx_ready`` stays high, which is the
  deadlock freedom of this model. Rumur's liveness check took four times as
  long here and shows less, so it is not used.

Covers make sure that a run reaches a NAK restarting a replay, a NAK of the
next unassigned number (also during a replay), a NAK outside the window, an
ACK freeing entries of a running replay, a NAK while a presented flit is held,
a full window at I0, a read word overwritten, a rewind, and a measured bound.

It leaves out:

- an ACK and a NAK in the same cycle, duplicate and stale ACKs, which the
  link model covers;
- credits, tokens, VCs and scripts, since I0's offer is a free input;
- the template store's idle cycles, resets, statistics and events.

Decisions
---------

The plan does not state these points. The models and the specification take
them as follows.

Link and partner

- The link does not lose a flit without a trace. Every flit that leaves the
  TX port reaches the partner, possibly corrupted, and the partner NAKs the
  number it expects for every flit that fails its check, even while a NAK is
  outstanding (CE2 shows why).
- A partner never sends an ACK 3840 or more numbers behind the newest flit it
  has taken (CE1). Repeating its newest ACK, and counting its NAK N as an ACK
  of N - 1, keeps any partner inside this rule.
- Returns arrive in order and without errors. ACK, NAK and credit may arrive
  in one cycle, and the ACK is applied first.
- A corrupted flit takes no buffer at the partner, and the credit taken by
  its first issue covers its replayed copy, so replayed flits take no credit
  without breaking the balance.

Window and replay rules

- The window checks compare against the entries numbered at O. Flits in I1
  to I5 count in the window but cannot be acknowledged or NAKed.
- An ACK during a replay frees entries but does not shorten the replay. The
  freed entries keep their data, and no new flit can reach O while the gates
  are closed, so the replayed copies are still correct. The partner drops
  them as duplicates.
- During a replay the window runs to the newest entry written. A NAK of
  the number after it ends the replay, discarding the words in flight. A
  presented flit still stays on the port.
- A NAK inside the window during a replay restarts it from its own number.
  Words in the macro output and the read register are discarded at edge 1,
  and a presented flit stays on the port until it is taken.

Pipeline timing

- At edge 1 of a replay the skid buffer is emptied, the flit entering O at
  that edge is written but not loaded, and the output register keeps its flit
  only if that flit is presented and refused on that edge. Otherwise it is
  empty until the first replayed word arrives.
- The replay advance is the registered ready while the replay state is set.
  The read address is captured, and the read register loads, only on an
  advance. The macro is clocked only on an advance or a write, so its output
  holds between advances and becomes undefined after a write.
- The read register loads the output register whenever the output register
  is free, except in a rewind cycle. While the replay state is set, the
  output register takes nothing but replayed words.
- The replay bound counts from the cycle in which ``rx_nak_valid`` is high at
  the pin to the first cycle in which the replayed flit is valid on the TX
  port (CE3).

Counterexamples
---------------

CE1: a stale ACK looks like a fresh one
   Link model, ``VARIANT=3`` (the partner may repeat an ACK of any age).
   The partner's last ACK is for 15, the number before the first flit. It
   then moves on by NAKs alone for a whole lap of sequence numbers, and
   repeats ACK 15.
   The window check takes it as a valid ACK, since (15 - 11) mod 16 lies within
   the 4 outstanding entries, and frees flit 15 while it is still on the link.
   In the design the same happens to an ACK that lies 3840 or more numbers
   behind the partner's newest flit. ::

     LAST_ACK 11, entries 12..15 outstanding, partner expects 15
     step 91  partner repeats ACK 15 (its last ACK, sent 16 numbers ago)
     step 92  engine frees 12..15, LAST_ACK 15
     invariant "ownership: freed only after the partner took it" failed

   Fix: a rule for the partner in the specification (see Decisions). The
   engine's rules stay as planned, since no window check can tell such an
   ACK from a new one.

   Test: with 256 entries outstanding, an ACK 3839 numbers behind
   ``LAST_ACK`` is dropped and counted as a protocol error (the testbench's
   partner never sends one 3840 or more behind).

CE2: a flit lost without a trace stops the link
   Link model, ``VARIANT=4`` (the wire may lose a flit, and the partner NAKs
   once when it sees the gap). The partner NAKs 13 after a gap, the replayed
   13 is lost as well, and 14 arrives ahead of 13 while the NAK is
   outstanding. Nothing will ever make the partner NAK again, and the engine
   has no replay timer. ::

     flit 13 lost, flit 14 arrives: partner NAKs 13
     engine replays 13 and 14, replayed 13 lost
     partner drops 14 (ahead, NAK outstanding)
     liveness "all traffic acknowledged" violated

   Fix: the link requirement under Decisions. A link that could drop a flit
   silently would need a replay timer in the engine, which the architecture
   does not have.

   Test: the partner corrupts the first replayed flit of a replay and NAKs
   it again, and the engine restarts the replay and completes it in order.

CE3: the replay bound is 5 cycles at the pins, not 4
   Pipeline model, ``BOUND=4``. With ``tx_ready`` high, the NAK is at the pin
   in cycle 5, the replay state is set at the edge after cycle 6, the macro
   captures the address after cycle 7, the read register after cycle 8 and
   the output register after cycle 9, so the replayed flit is on the port in
   cycle 10. ::

     cycle 5   rx NAK 0, tx_ready 1
     cycle 6   replay state set, read pointer 0
     cycle 7   macro output: entry 0
     cycle 8   read register: entry 0
     cycle 9   output register: replayed 0
     bound: first replayed flit too late after the NAK

   The plan's figure of 4 counts edges from the edge that captures the NAK.
   No alignment takes longer than 5, so the requirement of 7 cycles is met.

   Fix: none in the design. The specification states the bound as 4 edges
   after the capture edge, which is 5 cycles from pin to pin.

   Test: with ``tx_ready`` high, a NAK at every alignment against new
   traffic and against a running replay takes exactly 5 cycles from
   ``rx_nak_valid`` to the first ``tx_valid`` with ``tx_replay``.

CE4: the rewind livelocks when tx_ready is low one cycle in three
   Pipeline model, ``VARIANT=2`` (rewind whenever the registered ready is low
   during a replay). A replayed word needs three cycles of registered ready
   in a row to reach the output register, and every cycle with the
   registered ready low throws the words in flight away. With ``tx_ready``
   high, high, low, repeating, the replay never sends its first flit. ::

     cycle 16  tx_ready 1, ready_q 0: rewind to 0, words dropped
     cycle 17  tx_ready 1, ready_q 1: macro output entry 0
     cycle 18  tx_ready 0, ready_q 1: read register entry 0
     cycle 19  tx_ready 1, ready_q 0: rewind to 0, words dropped
     ... the same three cycles again ...
     progress: the port is ready and nothing moves

   Fix: rewind only when a word has really been lost. A flag is registered
   on each edge at which the read register reloads while the output register
   refuses the replayed word it holds. In the next cycle the read pointer
   goes back to the oldest entry that has not reached the output register,
   the macro output and the read register are discarded, and the read
   register is not loaded into the output register. While the registered
   ready is low with no loss, the macro and the read register simply hold.
   The flag takes the live ``tx_ready``, one more load on that net.

   Test: a replay of 8 flits finishes in order with ``tx_ready`` high, high,
   low repeating, and again with ``tx_ready`` toggling every cycle.

CE5: clearing the replay state at the last read loses a flit
   Pipeline model, ``VARIANT=3`` (the replay state clears one edge after the
   last read is captured). Entries 0 to 2 are outstanding and the partner
   NAKs 0. ``tx_ready`` falls for one cycle in the first cycle that replayed
   0 is presented. On that edge the state clears, and the read register takes
   entry 2 over entry 1, which the rewind can no longer restore. ::

     cycle 10  rx NAK 0 (entries 0..2 outstanding)
     cycle 11  replay state set, range 0..2
     cycle 14  output replayed 0, read register 1, macro 2 (last read)
     cycle 15  tx_ready 0: output holds 0, state clears, read register 2
     cycle 16  output register loads 2 while 1 is due
     order: the read register holds the wrong entry

   The same early clear lets the first held flit into the skid buffer beside
   the last replayed words, which is how the skid buffer comes to use its
   second entry.

   Fix: the replay state clears on the edge at which the last replayed word
   enters the output register, so a rewind is possible until then. This uses
   the live ``tx_ready``, as the output register's hold does. With
   ``tx_ready`` high the gates open in the next cycle and the first held
   flit still reaches the output stage in the cycle after the last replayed
   flit.

   Test: with three entries outstanding, a NAK of the oldest and
   ``tx_ready`` low for one cycle when the first replayed flit is presented
   (then moved over each of the replay's last three cycles), the port sends
   replayed 0, 1 and 2 and then the new flits.

Rules broken on purpose
-----------------------

Each model also fails on a rule broken on purpose, which shows that its
properties can see the failures that the design review found.

.. list-table::
   :header-rows: 1

   * - Switch
     - Broken rule
     - Failure
   * - link model ``VARIANT=1``
     - window counted at O (design review, finding 2)
     - ownership, after 21 steps: the fifth flit overwrites entry 0
   * - link model ``VARIANT=2``
     - credit return saturated before the issue is taken off (finding 23)
     - credit balance, in the first step: a return and an issue meet at a
       full counter and one credit is lost
   * - pipeline ``VARIANT=1``
     - output register held on the registered ready (finding 1)
     - after 5 cycles, a presented flit is replaced in the cycle in which
       ``tx_ready`` first falls

Results
-------

Both models pass with the fixes. The runs used rumur 2025.02.02 on 4 threads.

=====================================  ==========  ===========  ======  =======
Run                                    States      Rules fired  Time    Result
=====================================  ==========  ===========  ======  =======
link model                             3,656,976   13,183,776   82 s    pass
link model, ``LINK_DEPTH=3`` (once)    7,384,160   28,239,184   151 s   pass
pipeline model                         850,416     22,805,696   37 s    pass
link model ``VARIANT=3`` (CE1)         33,043      82,313       0 s     fails
link model ``VARIANT=4`` (CE2)         117,803     336,306      3 s     fails
pipeline ``BOUND=4`` (CE3)             4,668       25,021       0 s     fails
pipeline ``VARIANT=2`` (CE4)           2,079       14,249       0 s     fails
pipeline ``VARIANT=3`` (CE5)           78,965      1,295,961    2 s     fails
=====================================  ==========  ===========  ======  =======

The link model spends about 60 of its 82 seconds proving the liveness
property. A whole ``make model`` takes about 2 minutes 10 seconds,
compilation included.

With the fixes the skid buffer never holds more than one flit. The gates
close one cycle after ``tx_ready`` falls, so only one flit can enter O while
the output register holds, and once a replay ends in the output register
the first held flit no longer meets a replayed word there. The RTL
therefore builds the skid buffer with one entry. The progress bound of 4 cycles is the
model's figure with two issue stages. In the design, new flits behind an
empty pipeline take up to three cycles longer to reach the port.
