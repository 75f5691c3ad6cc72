Brunig-TGEN plan
================

Brunig-TGEN generates flit traffic for four accelerator links at line rate,
in ASAP7 at 1.0 GHz. Each link has its own engine, which builds 256-bit
flits from templates, stamps them with field-editor counters, PRBS31 payload
and a CRC-32, sends one flit per cycle (256 Gb/s) and keeps every flit it
sends in a replay store until the link partner acknowledges it. A shared top
holds the AXI4-Lite register port, the script store and the sequencer that
feed the engines, the statistics, a 64-bit timestamp and an event log.

The memory release we sign off against withdraws the 256x128 single-port
macro. The replay store and the event log are therefore built from 256x64
macros, with the latencies first planned for them. What is seen at the
ports and in the registers is specified in the Brunig-TGEN interface, and is
not repeated here.

Levels
------

============  ========================================  =====================================================
Module        Placed as                                 Contents
============  ========================================  =====================================================
tgen_engine   hardened partition, four instances        one link: issue pipeline, datapath, replay store,
              ``u_engine_0`` to ``u_engine_3``          return handling, event queue
tgen_top      top level                                 AXI4-Lite slave, register file, sequencer and script
                                                        store, statistics, timestamp, event log, the engines
============  ========================================  =====================================================

Engine ``L`` serves link ``L``. The number of field editors is the engine
parameter ``FIELD_EDITORS``, 2 in the delivered block. The Brunig-TGEN
statement of work, section Function, accepts 2 to 6, and line rate does not
depend on it.

Clocks and modes
----------------

============  ======  ============  ================================
Clock         Period  Levels        Use
============  ======  ============  ================================
``core_clk``  1.0 ns  engine, top   everything except the AXI slave
``axi_clk``   2.0 ns  top           AXI4-Lite slave
============  ======  ============  ================================

``axi_clk`` is divided by two from ``core_clk`` outside the block, and its
rising edges coincide with every second core edge. The constraints create
both clocks from their ports at phase 0. The two are related, and a transfer
between them is a timed path with no synchronizer. The AXI port sits on
``axi_clk`` itself at the boundary.

Two modes are signed off. In ``func`` (``scan_en`` = ``test_mode`` = 0) the
design runs normally. In ``shift`` (``scan_en`` = ``test_mode`` = 1) every
scan clock runs at 100 MHz (10 ns). Both modes use 30 ps of setup and 10 ps
of hold uncertainty with 5% OCV. Setup is signed off at SS (0.63 V, 100 C),
and hold at SS and FF. SLVT may be at most 28% of the cells, and LVT is
unrestricted. Synthesis maps to LVT only, and SLVT enters through the
placer's repair on the paths that need it.

Resets
------

There are two reset domains. ``core_rst_n`` and ``axi_rst_n`` are
asynchronous and active low. Each enters a synchronizer in the top that
both asserts and releases on its own clock: ``u_core_reset_sync`` has four
flops on ``core_clk`` and ``u_axi_reset_sync`` two on ``axi_clk``. A flop
therefore enters and leaves reset on a known edge. The
clocks run during reset, and a reset lasts at least 8 core cycles.

Every flop has a synchronous reset from those synchronizers, because ASAP7
has no scan flop with an asynchronous reset. Since the two clocks are
related, each domain reads the other's synchronized reset as an ordinary
timed signal. The engines receive the synchronized core reset on their
``core_rst_n`` port, which is therefore synchronous at the engine level. The
reset also forces the engine's stage clock gates open, to make it act even
while the PHY holds ``tx_ready`` low.

Each reset can be applied alone:

- A core reset stops all traffic, clears the engines, the sequencer, the
  statistics, the timestamp and the event-log pointers, and discards any
  return that arrives meanwhile. The AXI slave stays up. It holds
  ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` low until the
  core domain is out of reset, and every access outstanding when it sees
  the core reset completes with SLVERR. The readies are flops on
  ``axi_clk`` that drive the pins, and a ready raised at one AXI edge is
  taken at the next. The core domain takes its reset from the fourth stage
  of its synchronizer, and the slave reads the second, which holds at each
  AXI edge the value that the fourth will have at the next one. The slave
  therefore raises a ready only if the core domain is out of reset at the
  edge that takes it, and no access is taken at an AXI edge at which the
  core domain is in reset. Afterwards each engine stays idle
  until software has loaded its credits and its starting sequence number and
  enabled it. The link partner, which the system re-initializes, then
  starts in step with it.
- An AXI reset returns the slave to idle and drops any response in flight.
  It also clears the core-side request and response registers, because no
  response from before the reset may be returned after it. The core domain,
  registers included, goes on unaffected.

The port view of both, cycle by cycle, is in the Brunig-TGEN interface,
section Clocks and resets.

Engine
------

The engine is a six-stage issue pipeline (I0 to I5) into an output stage
O, with a replay path from the replay store into the same output stage.

=====  ==========================================================================
Stage  Work
=====  ==========================================================================
I0     Dispatch script words to the eight VC slots. Credit check, round-robin
       VC select and token-bucket check, all in one cycle. Count the flit into
       the replay window, take its credit and token, count down the burst, and
       drive the template address.
I1     Read the template store (64x256). Advance the PRBS31 state by 256 bits.
I2     Field editors insert their counters at their word positions, and each
       editor's counter advances as the flit leaves I2. Generate the 224
       PRBS31 payload bits that can reach the flit.
I3     Merge PRBS bytes under the burst's 28-bit byte mask (word 7 is kept
       for the CRC).
I4     One CRC-32 remainder per word for words 0 to 6.
I5     Combine the remainders into word 7.
O      Assign the 12-bit sequence number, write the flit into the replay store
       on the edge at which it enters O, and present it on the TX port.
=====  ==========================================================================

The CRC trees and the PRBS merge sit on the issue path, which is why they are
spread over I2 to I5. The credit decision cannot be pipelined away. I0
therefore decides from registered bits only (per-VC eligibility, token and
window flags), and every next state that depends on the pick is prepared for
both outcomes and then selected by it.

Stalls and clock gates
~~~~~~~~~~~~~~~~~~~~~~

The datapath registers of I1 to I5 stall together. Each stage sits behind its
own clock gate (``tgen_clock_gate``, an ASAP7 ICG), enabled by a registered
copy of ``tx_ready`` while no replay runs, or by the reset. The stall net
therefore drives a few clock gates instead of about two thousand flop
enables. The gate of I1 also opens for a register access to the template
store, which takes an I1 edge that carries no flit.

Everything that must see every cycle stays on the free-running clock with
ordinary enables: the credit counters, the token bucket, the prefetch FIFO,
the VC slots, the replay window count, the return input registers, the replay
control and the configuration registers. I0 sees the stall as an issue
enable, and a credit or a script word that arrives during a stall or a
replay is kept.

Each macro is clocked through the gate of the stage that consumes its read
data. The template store runs on a gate that opens with I1's and for a
register access, and the replay store on a gate that opens for a write or a
replay read. Read data therefore holds for as long as the stage that uses it
waits. A register access to the template store is served in the cycle after
its command arrives, also during a stall. When it finds a flit held in I1,
the 224 bits of that flit's template word are first copied into a hold
register, which I2 then takes in place of the store's output. The flit
therefore keeps the template it was issued with, as the interface requires,
and software never waits for the PHY. The engine has ten clock gates in all:
five for I1 to I5, the template store's, the hold register's, one for the
skid entry, and two on the replay path.

The TX port follows the usual valid/ready rule. O is an output register with
one skid entry behind it. The output register's hold, the skid entry's valid
bit and the replay's take of a read word use ``tx_ready`` straight from the
pin, which makes it the one engine input besides the scan ports that is not
registered at its pin. Its path has about 300 loads through a buffer tree,
inside the 320 ps that the 650 ps input budget leaves (1000 - 650 - 30). New
flits enter O from I5 on the registered copy. Since that copy lags the pin by
one cycle, at most one new flit enters O after the port stalls, and the skid
entry takes it. A presented flit is never withdrawn or changed.

The registered copy is not of ``tx_ready`` itself but of a refusal:
``tx_valid`` high and ``tx_ready`` low. The stage gates and the replay reads
stop only in the cycle after a refusal. A PHY that raises ``tx_ready`` only
once it sees ``tx_valid`` would otherwise never get a first flit, and one
that raises it with every presented flit would get one flit every second
cycle. The skid entry still takes the one flit that can arrive after a
refusal, since it is full only in a cycle that follows one.

Replay
~~~~~~

The replay store holds 256 entries of 256 bits in four ``fakeram_256x64``
macros side by side in width, all addressed together, with entry =
sequence number mod 256. The VC of each entry is kept in a 256 x 3 flop array
beside them. The store has one port. It is written on every edge at which a
new flit enters O, and read only during a replay, when I1 to I5 are stalled
and no flit enters O from them.

The replay window is counted at I0, up by one for every flit issued and down
for every entry that an ACK or a NAK frees, and I0 stops issuing at 256. Every
flit in I1 to O therefore already owns a free entry, and no unacknowledged
entry is ever overwritten. The count only limits issue. ACK and NAK numbers
are checked modulo 4096 against the numbers actually assigned at O, from
``LAST_ACK + 1`` to the newest, so a number still in I1 to I5 is outside the
window, and only entries that an accepted ACK or NAK frees come off the count.

A NAK names the first sequence number to send again, ``N``, and acknowledges
everything before it. The replay then runs as follows, counting from the edge
that takes the NAK at the pin.

====  ==========================================================================
Edge  Replay path
====  ==========================================================================
0     The NAK is captured in its pin register, and is checked against the
      window in cycle 0.
1     The replay state is set and the read pointer loaded with ``N``. A flit
      that enters O at this edge is written at it, lies in the replay range
      and is not loaded into the output register. The skid entry is emptied.
      The stage gates stay closed from cycle 1, and the first read address
      is driven in cycle 1.
2     The macros capture the read address.
3     The read register takes the four 64-bit words.
4     The first replayed flit is in the output register, unless the port
      still holds a presented flit with ``tx_ready`` low.
====  ==========================================================================

The first replayed flit is loaded on the fourth edge after the edge that
captures the NAK. Counted from the cycle in which ``rx_nak_valid`` is high at
the pin to the first cycle in which the replayed flit is valid on the TX port,
as the Brunig-TGEN interface counts it, the replay latency is 5 cycles against
the specification's 7. The store never sees a write and a read on one edge,
since the last write is at edge 1 and the first read at edge 2.

A flit waiting in the skid entry when the replay starts was never presented
and lies in the replay range. It is dropped. A presented flit stays on
the port until it is taken, and the replay follows it. All entries from ``N``
to the newest written are then sent in order, with ``tx_replay`` set. While
the replay state is set, the output register takes nothing but replayed words.

The replay read path advances on the registered ``tx_ready``. The macros and
the read register are clocked only on an advance. A word waits in them while
the registered ready is low. The output register takes the read
register's word whenever it is free. Because the advance lags the pin by a
cycle, the read register can reload over a word that the output register has
just refused. That word is lost, and a flag records it. In the next cycle the
read pointer rewinds to the oldest entry that has not reached the output
register, and the words in flight are discarded. The rewind is made only
after a real loss, because rewinding on every cycle of low registered ready
livelocks the replay when ``tx_ready`` runs high, high, low, repeating.

The replay state clears on the edge at which the last replayed word enters
the output register, so a rewind stays possible until then. The gates reopen
in the next cycle, and with ``tx_ready`` high the first held flit reaches O
one cycle after the last replayed flit.

A NAK of the number after the newest presented acknowledges everything and
replays nothing. During a replay the window runs to the newest entry written,
which takes in the up to two flits that were numbered at O but dropped there
when the replay started. A NAK inside that window restarts the replay from its
own number, whether or not that number has been presented, and discards the
reads in flight. A NAK of the number after the newest entry written ends the
replay, and so does a ``SEQ`` write, which leaves no entry outstanding. A NAK
taken in the cycle of a ``SEQ`` write starts its replay, with its event, and
the write ends it on the same edge, so nothing is replayed. An ACK during a
replay frees entries but does not shorten it. An ACK equal to the last
acknowledged number is a duplicate, counted but not logged. Any other ACK or
NAK outside the window is dropped, counted as a protocol error and logged.
When an ACK and a NAK arrive in one cycle, the ACK is applied first and the
NAK is checked against the window it leaves. Replayed flits take no credit and
no token. The engine has no replay timer, and it relies on the two rules for
the link partner given in the Brunig-TGEN interface, section Replay.

Credits, token bucket and VC slots
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each of the eight VCs has an 8-bit credit counter. A new flit costs one credit
of its VC, and a credit return adds its count. A return and an issue on one
VC in the same cycle are summed before the counter saturates at 255, and a
sum above 255 is a credit overflow (a protocol error and an event).

The token bucket adds the programmed rate every cycle, in units of 1/65536
token, up to the programmed depth, and every new flit costs one token. A rate
of 0x10000 is exactly one token per cycle, and at that setting the bucket
never blocks.

Each VC slot holds the burst in progress and the next burst for its VC, so
consecutive bursts on one VC follow without an idle cycle. Script words wait
in an eight-word prefetch FIFO. A burst whose slot has no room waits at the
head of the FIFO and holds back the words behind it, and a wait word holds
the head for its number of cycles. A per-link abort from the sequencer clears
the VC slots and the prefetch FIFO. A VC stuck without credit can thus be
cleared without a reset.

Events
~~~~~~

An engine can raise up to three events in one cycle (an ACK outside the
window, a NAK outside the window or a replay start, and a credit overflow).
They are registered and appended in that order to a four-entry event queue,
which passes one event per cycle to the top. An event that finds the queue
full is kept if the queue passes one on in the same cycle, and is otherwise
counted in the engine's own saturating drop count. Each statistic has its own
pulse, except the protocol errors, which leave the engine as a count of 0 to
3 a cycle (ACK outside the window, NAK outside the window, credit overflow).
The top adds that count into counter 6 of the link, so every error is
counted however long a flood lasts.

Engine ports
------------

The engine's ports toward the PHY and the link partner are those of one link
in the interface document, without the link number (``tx_*``, ``rx_*``).
Every engine port except ``tx_ready`` and the scan ports is registered inside
the engine next to its pin, and the top drives and samples the feeds from its
own registers, so each feed takes one cycle in each direction plus the
register inside the engine.

=====================  ===  =====  ====================================================
Port                   Dir  Width  Meaning
=====================  ===  =====  ====================================================
``core_clk``           in   1      core clock
``core_rst_n``         in   1      synchronous reset from the top's synchronizer
``scan_en``            in   1      scan enable, and test enable of the clock gates
``scan_in``            in   8      chain inputs (chains are stitched after placement)
``scan_out``           out  8      chain outputs, 0 in the RTL
``script_valid``       in   1      one script word is pushed into the prefetch FIFO
``script_word``        in   32     the word, burst or wait only
``script_taken``       out  1      one word has left the prefetch FIFO
``cfg_valid``          in   1      register access request, one cycle
``cfg_write``          in   1      1 write, 0 read
``cfg_addr``           in   10     word address in the engine window (byte offset / 4)
``cfg_wdata``          in   32     write data
``cfg_rvalid``         out  1      the access is done, one cycle
``cfg_rdata``          out  32     read data, 0 for a write
``stat_new``           out  1      a new flit was taken at TX
``stat_replayed``      out  1      a replayed flit was taken at TX
``stat_ack``           out  1      an ACK word arrived
``stat_nak``           out  1      a NAK word arrived
``stat_credit_stall``  out  1      a credit-stall cycle
``stat_shaper_stall``  out  1      a shaper-stall cycle
``stat_proto_error``   out  2      protocol errors in the cycle, 0 to 3
``evt_valid``          out  1      an event, one cycle
``evt_code``           out  4      event code
``evt_data``           out  44     event data
=====================  ===  =====  ====================================================

Script feed. The sequencer keeps a count of free prefetch entries for each
engine, 8 after reset. It sends a word only while the count is above zero,
and decrements it for every word sent. The engine pulses ``script_taken`` once
for every word that leaves its FIFO (a burst moved to a VC slot, or a wait
that has run out), and the sequencer increments the count for each pulse.

Register access. ``cfg_valid`` starts one access, and the top starts no other
until ``cfg_rvalid`` has answered it. Every access, read or write, gets
exactly one ``cfg_rvalid``. The latency varies, since a template access is
answered after its store cycle. The top decodes the engine window and sends only the
listed offsets. Word address 0x3FF is the abort, which only the sequencer
sends: a write there clears the VC slots and the prefetch FIFO, and its
``cfg_rvalid`` comes no earlier than the last ``script_taken`` of a word taken
before the abort, so the sequencer can reset its count to 8 when it sees the
response.

Statistics. Each one-bit ``stat_*`` output is high for one cycle for each
occurrence, and several can be high in one cycle. ``stat_proto_error`` gives
the number of protocol errors raised in the cycle.

Events. ``evt_valid`` is high for one cycle per event, with its code and
data. The top takes every event, and drops it in its own queue if that is
full.

Top
---

=====================  ===========================  =========  ==================================================
Unit                   Instance (module)            Clock      Work
=====================  ===========================  =========  ==================================================
AXI4-Lite slave        ``u_axi_slave``              axi_clk    16-bit byte address, 32-bit data, one read and one
                       (``tgen_axi_slave``)                    write outstanding, write first when both arrive
                                                               together. Requests and responses cross to the
                                                               core domain as levels held until the other side
                                                               acknowledges them.
Register file          ``u_regfile``                core_clk   global registers, decode of every window, the core
                       (``tgen_regfile``)                      side of the register port
Engine windows         ``u_cfg_access``             core_clk   register accesses to the engines over their
                       (``tgen_cfg_access``)                   ``cfg_*`` feeds
Sequencer              ``u_sequencer``              core_clk   the script store, start, end and loop count per
                       (``tgen_sequencer``)                    link, one script word read per cycle, SEC-DED,
                                                               fills the engines' prefetch FIFOs round robin
Statistics             ``u_statistics``             core_clk   seven 64-bit counters per link and the timestamp,
                       (``tgen_statistics``)                   with a snapshot of the high word on a low-word read
Event log              ``u_event_log``              core_clk   256 entries of 128 bits, a four-entry queue for
                       (``tgen_event_log``)                    each of the five sources
Reset synchronizers    ``u_core_reset_sync``,       own clock  four flops on core_clk and two on axi_clk, off
                       ``u_axi_reset_sync``                    the scan chains. The AXI slave reads the core
                       (``tgen_sync``)                         synchronizer's second stage.
=====================  ===========================  =========  ==================================================

The sequencer reads one 39-bit word per cycle from the script store, corrects
single-bit errors and flags double-bit errors (Hsiao SEC-DED), and executes
jump, loop and stop itself. Only burst and wait words reach the engines. It
keeps a credit count of free prefetch entries for each engine and serves the
running links that have credit, round robin. A double error stops that
link's fetch, logs the address and sets a status bit, while the words already
queued finish. An error-injection register flips chosen check bits of the
next AXI write, to let correction and detection be tested from the ports. An
AXI access to the store takes the next store cycle, and writes must be whole
words.

Because the store gives at most one word per cycle to four links that each
send one flit per cycle, line rate on all four links needs bursts of at least
4 flits on average. For example, bursts of 2 flits on every link would hold
each link to half rate.

The statistics counters are built from 16-bit segments, each with a registered
flag that it holds all ones. No carry runs through more than 16 bits in one
cycle. The lowest segment of each link's protocol-error counter adds a step of
0 to 3, and the segments above it step on its carry. In the event log, a
pending AXI read takes the next log cycle and the drain pauses for it. A log
read therefore takes the same number of cycles whatever the event rate.

Memories
--------

=================  ======  ====================  ==========  =======================  ================  =========
Store              Level   Macro                 Count       Organisation             Read latency      IR power
=================  ======  ====================  ==========  =======================  ================  =========
Template store     engine  ``fakeram7_64x256``   1 per       64 x 256                 1 cycle           4 mW
                                                 engine
Replay store       engine  ``fakeram_256x64``    4 per       256 x 256, split in      1 cycle, as       3 mW each
                                                 engine      width                    planned for
                                                                                      2 x 256x128
Script store       top     ``fakeram7_2048x39``  1           2048 x 39 (32 data,      1 cycle           3 mW
                                                             7 check)
Event log          top     ``fakeram_256x64``    2           256 x 128, split in      1 cycle, as       3 mW each
                                                             width (timestamp,        planned for
                                                             record)                  1 x 256x128
=================  ======  ====================  ==========  =======================  ================  =========

That is 20 macros in the engines and 3 in the top, 23 in all. The rebank
replaces each 256x128 by two 256x64 side by side, addressed together. The
replay store becomes four 256x64 instead of two 256x128, and the event log
two 256x64 instead of one 256x128. Every slice has the same one-cycle read
latency as the macro it replaces, and each access keeps its planned latency.
The rebank doubles the replay-store macros and their M4 pins in the south
half of the engine, and brings four read words into the output multiplexer.

Each macro sits behind a wrapper module (``tgen_ram_256x64``,
``tgen_ram_64x256``, ``tgen_ram_2048x39``), as do the clock gates and the
synchronizers. Read data is valid in the cycle after a read and must not be
used after any later edge. The kit's behavioral views merge a write with the
old word, and the 64x256 has no view at all. The project keeps its own model
of each macro instead. In these models a write replaces the word, and any edge
without a read inverts the output. Logic that uses stale read data then fails
in simulation. The macro Liberty is characterized at the typical corner only
(0.7 V, 25 C). The constraints put a 10% derate on the macros, and every
figure that rests on their timing is an estimate.

Timing budgets
--------------

The top's budgets are the specification's. The engine's follow from them,
with 150 ps of each TX and return path given to the top's route between the
top pin and the engine pin.

=========================  ================================  ===============================  ====================
Interface                  Top                               Engine                           Engine keeps
=========================  ================================  ===============================  ====================
TX outputs                 450 ps output delay, 5 fF         600 ps = 450 + 150 ps route      370 ps
``tx_ready``, returns      500 ps input delay, driven by     650 ps = 500 + 150 ps route      320 ps
                           ``BUFx2_ASAP7_75t_L``
Top feeds                  internal                          500 ps each way, registered on   470 ps
                                                             both sides
AXI4-Lite                  900 ps input and output delay on  no engine port                   (top keeps 1,070 ps)
                           ``axi_clk``
=========================  ================================  ===============================  ====================

The last column is the period less the budget and the 30 ps of setup
uncertainty, for example 1000 - 600 - 30 = 370 ps from the clock to the
engine's TX pin. The minimum input and output delays are 0 ps everywhere
except on the engine's ``core_rst_n``, whose minimum input delay is 100 ps.
The reset leaves the top's synchronizer register and passes the top's reset
buffer tree, and on top run 7 it reached each engine pin at least 300 ps
after that engine's clock pin at FF. With a minimum of 0 the engine put about
130 ps of hold buffers on the pin, and flat timing of run 7 missed setup by
5.3 ps from the synchronizer into engine 1's reset register through them.
The top meets the 100 ps through the engine's timing model, which carries
the hold requirement at the pin.

As sign-off counts them, port budgets run from the mean clock arrival at the
level's registers, and clock insertion is not charged to them. The engine's
clock insertion is estimated at about 250 ps. The top's tree to each
engine's ``core_clk`` pin is built shorter by that amount, so that the engine
flops and the top flops share one mean arrival, and the ``axi_clk`` tree is
built to the same arrival.

Each TX bit leaves the engine from its output register through one strong
driver (``BUFx6f``) and nothing else, and the engine's TX ports are loaded as
the longest top route. The longest route is that of the westmost bit of link
1 (``tx1_data[0]``). In the top run of 22 December it runs 182 um down from
engine 1's south edge (at 181.87 um) and 73 um east to the first pin of link
1 on the south edge (from 6.3 um to 79.3 um), about 255 um. At 0.176 fF/um (M6,
the larger of M6 and M7 in the platform's RC values) plus the 5 fF port load
that is 45 + 5 = 50 fF. The engine constraints still carry 42 fF, from the
first estimate of a 210 um route, and must follow this figure. Link 3 has the
same geometry in the middle column. Our own flat timing is to check the TX
ports of links 1 and 3 at the slow corner.

The macro inputs need about 50 ps of hold at every corner, which takes a few
buffers per input, about 3,000 in the design by estimate.

The engine placement of 22 December meets the engine's budgets in the flow's
constraints at SS, with ideal clocks and placement parasitics. Its worst path
is the live ``tx_ready`` into the replay state register, with 1.7 ps of slack.
That path has no margin left, and it is the one to watch at clock tree
synthesis.

Hold margins
~~~~~~~~~~~~

Hold is repaired before routing on estimated parasitics and judged after
routing on extracted ones, one corner to a session as sign-off reads it.
Each level has one margin M that every hold end keeps in that reading, on
top of the constraints' 10 ps of hold uncertainty. A hold cell whose chain
no end needs to keep M is waste, and the hold-cell report counts it.

======  =====  =================================================================
Level   M      Why
======  =====  =================================================================
engine  12 ps  Hold inside the engine reads 4 to 6 ps worse in flat timing of
               the top than in the engine alone, and the flow's extraction
               reads the engine's worst hold about 1 ps under sign-off's. The
               engine's recovery stage kept 12 ps in release 1.0, and that
               margin stays.
top     10 ps  The top's ECO stage repairs to 10 ps. Flat timing read hold at
               the engines' outputs 7 to 9 ps worse than the engines' timing
               views did, which release 1.1's views bring within 3 ps. Port
               paths through the engines are judged in flat timing.
======  =====  =================================================================

The repair before routing aims above M by the shift that routing brings.
On release 1.0 the engine's hold slack moved from its global routes to
extraction at FF by these amounts, endpoint by endpoint on the same
netlist (ps, extracted less estimated):

=================  =========  =====  =====  =====  ======
Engine ends        Endpoints  Mean   1%     5%     Worst
=================  =========  =====  =====  =====  ======
scan input (SI)    5,293      -0.4   -5.5   -2.4   -24.3
flop data (D)      5,150      -0.6   -8.2   -4.3   -18.2
SRAM input         552        +0.6   -9.0   -5.3   -11.4
output ports       342        -3.7   -21.4  -11.2  -22.4
=================  =========  =====  =====  =====  ======

The whole engine tree arrives 30 ps earlier at FF after extraction than on
its global routes, but launch and capture move together, so the skew
between registers moves by about 5 ps. The engine repairs at global route
to 16 ps, M plus the 5% tail of the register paths, and its recovery
stage then takes off every chain that no path needs to keep M. About 1% of
the register ends come out of routing up to 9 ps under M, still above zero.
The top repairs at its tree stage to 22 ps, M plus the 1% tail of its
register paths (-7.7 ps on scan inputs, -12.0 ps on flop data). Its port
paths into the engines moved by up to 54 ps from the tree's estimate to
extraction, which no margin at the tree stage can hold, so those paths are
repaired again at global route and in the ECO stage.

The flow's repair loads SS and FF in one session. Read that way, FF hold
on the engine's global-route database differed from FF read alone by more
than 0.5 ps at 669 endpoints, on both sides: 309 read worse and 360
better, and repair to 16 ps from the same database added 135 buffers in
the mixed session and 170 with FF alone. The mixed reading adds no cells
here. It misses some that a single-corner reading asks for, and the
recovery stage and sign-off, which read one corner a session, see them.

Floorplan
---------

Engine outline
~~~~~~~~~~~~~~

The engine is a rectangle with TX on the south edge, returns on the east edge
and the top feeds, clock, reset and scan on the north edge. Its size follows
from the engine synthesis of 22 December and the specification's starting
utilization of 54%:

- Cells: 26,515 instances, of which 5 are macros, 5,318 flops and 8 clock
  gates. The standard cells take 3,655.8 um2, and 4,043.5 um2 once every
  flop is counted at the size of its scan flop (5,318 x (0.3645 - 0.2916) =
  387.7 um2 more).
- Macros: 4 x 702.24 + 1 x 1,556.10 = 4,365.1 um2 (16.72 x 42.0 um and
  33.25 x 46.8 um).
- Core area: (4,043.5 + 4,365.1) / 0.54 = 15,571 um2.

The width is set by the replay store. Its four slices stand side by side
across the south half as two mirrored pairs. In each pair the west slice is
mirrored so that both pin edges face one shared 12 um channel, whose 2 um
halos leave 8 um of rows for the read registers and the hold buffers. The
two pairs meet back to back 4 um apart. The core is 4 x 16.72 + 2 x 12 + 4 =
94.88 um wide, 94.932 um after rounding to the 0.054 um site. The height is
15,571 / 94.932 = 164.03 um, 164.16 um in 608 whole rows of 0.27 um. The
engine is taller than wide, as the top needs (see below). With a 1.08 um pin
margin on each side the engine is 97.092 x 166.320 um.

=============================  =====================  ==========================================
Figure                         Planning estimate      Engine runs of 22 December
=============================  =====================  ==========================================
Instances                      about 23,000           26,515 at synthesis, 27,919 cells after
                                                      placement, plus 2,129 taps and end caps
Cell area with scan flops      about 3,300 um2        4,043.5 um2
Core                           about 90 x 160 um      94.932 x 164.160 um
Utilization                    54%                    54% after the scan swap, 56% after
                                                      placement
=============================  =====================  ==========================================

Placement adds a buffer at each port in use (115 inputs, 334 outputs) and
1,942 buffers in the fanout trees of ``scan_en``, the reset and the stage
enables. Global placement then reports a minimum feasible density of 0.62 in
the free rows, against its target of 0.65. That margin of 0.03 is small, and
the hold buffers and the clock tree are still to come. Repair swapped 57
cells to SLVT (0.2%).

The replay store starts 17.28 um above the die's south edge. The band under
it holds the output stage, its skid entry and the port buffers, next to the
TX pins. The template store sits in the north-west corner, mirrored so that
its pins face east toward I0 and the credit inputs, with the feeds arriving
on the north edge above it. Its 256 read and 256 write pins fill the M4 tracks
in front of its pin edge. A placement keep-out covers that band, 2 um of
halo and 4 um beyond, over the full height of the macro. I0 therefore sits
beside the template store and the credit inputs, and the replay control
beside the replay store and the ACK and NAK inputs. Macro origins lie on a
2.16 um grid (8 rows of 0.27 um and 45 M4 tracks of 0.048 um), which puts
each macro pin on the centre of an M4 track.

Top outline
~~~~~~~~~~~

The top outline is an L. The neighbor's clock-recovery block takes the
north-east corner, a quarter of the width and half of the height, and the
notch carries hard placement and routing blockages on every layer. The
engines stand in two columns. The west column holds engine 0 (south) and
engine 1 (north), and the middle column engine 2 (south) and engine 3
(north). Engines 1 and 3 sit beside the notch. The region under the
notch holds all the top logic and the three top macros, with the script
store upright at its east side and the two event-log slices at its west side,
their pin edges facing the logic between them.

The outline follows from the engine size, with a 5 um margin on the west,
south and north edges and 10 um channels. The top run of 22 December used the
engine view of 97.092 x 166.590 um, made before the last engine synthesis,
and gave the figures derived here:

- Width: the two columns, each with the channel after it, take
  5 + 2 x 97.092 + 2 x 10 = 219.184 um, which is three quarters of the
  width. The die is 219.184 x 4/3 = 292.245 um wide, 292.248 um on a grid of
  four sites, and the notch starts at x = 219.186 um.
- Height: the larger of the engine stack, 5 + 2 x 166.59 + 10 + 5 =
  353.18 um, and twice the lower leg with its core margins,
  2 x (171 + 2 x 1.08) = 346.32 um. The stack wins, and rounding to two rows
  gives 353.70 um, with the notch starting at y = 176.85 um.
- The lower leg is 176.85 - 2 x 1.08 = 174.69 um tall inside the core.
- The bounding box is 292.248 x 353.70 um, and the L inside it is 7/8 of
  that, about 90,450 um2.

The last engine run is one row shorter (166.320 um). By the same rule it
gives a height of 353.16 um and a lower leg of 174.42 um. The top has not yet
been run on it.

The lower leg must hold the 166.6 um script store with a 2 um halo above and
below it. It must therefore be at least 166.6 + 2 x 2 = 170.6 um tall inside
the core, which the settings round to 171 um. The top run leaves 3.69 um of
margin. Since the die height is the larger of the stack and twice the leg, an
engine shorter than (346.32 - 20) / 2 = 163.16 um would leave the leg to set
the height, and the engine columns would carry unused rows. Every pin edge of
a top macro faces a channel of at least 10 um, and the script store takes
2 + 20.33 + 2 + 10 = 34.33 um of the leg's 71.98 um core width.

The region under the notch has 71.98 x 174.69 = 12,575 um2 of core. The
three macros with their halos take 24.33 x 170.6 + 2 x 20.72 x 46.0 =
6,057 um2 of it, which leaves about 6,520 um2 of rows. The top synthesis of
22 December gives 3,392.6 um2 of standard cells with 5,494 flops, about
3,790 um2 once the flops are counted as scan flops. The top logic would fill
about 58% of those rows, by estimate. The placer also uses the rows in the
channels and margins. In the top run, before scan, 2,345 um2 of the 4,152 um2
of cells and taps were placed under the notch.

Every channel between two engines, or between engine 3 and the notch, is
10 um wide, under the specification's 12 um. The top run of 22 December
measured 9.966 to 10.002 um after rounding to the site grid, and passed all
31 of its floorplan checks.

The TX buses of engines 1 and 3 run straight down over engines 0 and 2 on M7,
with M6 for the jogs, and reach the south edge beside the lower engine's own
bus. The engine abstract blocks M1 to M5 and keeps M6 between its straps and
all of M7 open for them. Returns enter on the east edge of the lower leg and
cross the top-logic region. Engine 2 takes them at its east edge, engine 3
through the channel between it and the notch, and engines 0 and 1 through the
channel between the columns. AXI4-Lite enters on the west edge beside
engine 0 and crosses over the lower engines on M6 to the register file.

Pins
~~~~

Pins sit on M5 on the north and south edges and on M4 (engine) or M6 (top)
on the east and west edges. The track pitch is 0.048 um on M4 and M5 and
0.064 um on M6.

==========  ======  =========================================  ===========  ===================================
Level       Edge    Ports                                      Edge length  Use of the edge
==========  ======  =========================================  ===========  ===================================
engine      south   274 TX (256 data, 3 VC, 12 sequence,       94.93 um     one pin per 0.347 um (7 to 8 tracks)
                    valid, replay, ready)
engine      north   186 feeds, clock, reset and scan           94.93 um     one pin per 0.510 um (10 to 11 tracks)
engine      east    99 returns                                 164.16 um    0.48 um apart (10 tracks), 31.7 um
                                                                            for ACK and NAK, 15.8 um for
                                                                            credits
top         south   1,096 TX, 274 per link                     214.18 um    105.2 um at two tracks a pin
top         east    396 returns, 99 per link                   174.69 um    50.7 um at two tracks a pin
top         west    136 AXI4-Lite, clocks, resets and test     166.59 um    17.4 um at two tracks a pin
==========  ======  =========================================  ===========  ===================================

That is 559 ports on the engine and 1,628 on the top, as synthesized. On the
top's south edge, each column's span of 107.09 um is shared by its two links
in link order from west to east. The upper link's span is kept wide enough
for its pins at two tracks each with a quarter to spare, 1.25 x 2 x 0.048 x
274 = 32.88 um at the east end of the column, and the lower link takes the
other 74.2 um.

Instance count
~~~~~~~~~~~~~~

The first plan allowed about 23,000 instances for each engine and 16,000 for
the top's own logic, 108,000 in the design. The synthesis from which engine
back-end run 6 and top run 7 were built, with ``FIELD_EDITORS`` = 2, gives
more, and the planned size is corrected to it:

==============  ========  ==========================================  ==================
Level           Planned   Corrected, at synthesis                     ``cells`` in
                                                                      sign-off
==============  ========  ==========================================  ==================
engine, each    23,000    24,726 (24,721 cells and 5 SRAMs)           46,000
top, own logic  16,000    23,660 (23,657 cells and 3 SRAMs)           32,000
design          108,000   122,564 (122,541 cells and 23 SRAMs)
==============  ========  ==========================================  ==================

Sign-off's size check takes the synthesized netlist, which may hold at most
1.5 times the ``cells`` setting of its level (twice the first plan's
figure). Both levels pass it with room.

The units are counted in a second synthesis of the same RTL that keeps the
module hierarchy (``read_slang --keep-hierarchy``, otherwise the flow's
script). The flat netlist names a flop after the net it drives, which for a
unit's output register is the parent's net, so 1,658 of the engine's flops
carry no unit in their name (the 256 TX data flops of the output stage, for
example). Without the optimization across module boundaries, the
hierarchical run has 659 instances more than the flat one for the engine and
1,144 more for the top. The counts include the flops, clock gates and SRAMs
of each unit.

================================================  ==================  =========  =====  =====
Engine unit                                       Instance            Instances  Flops  SRAMs
================================================  ==================  =========  =====  =====
I1 to I5: template store, hold register, field    ``u_datapath``      8,010      1,751  1
editors, PRBS31, CRC-32, seven clock gates
Replay store, window entries and read path        ``u_replay``        4,783      1,082  4
I0: prefetch FIFO, VC slots, credits, token       ``u_issue``         4,648      742
bucket, round robin
Register window and template staging              ``u_regs``          4,273      857
Output stage O and skid entry                     ``u_output``        1,931      549
Event queue and protocol errors                   ``u_events``        936        164
ACK, NAK and sequence numbers                     ``u_returns``       531        35
Pin registers                                     ``tgen_engine``     273        117
Total, hierarchical run                                               25,385     5,297  5
Total, flat netlist                                                   24,726     5,293  5
================================================  ==================  =========  =====  =====

================================================  ==================  =========  =====  =====
Top unit                                          Instance            Instances  Flops  SRAMs
================================================  ==================  =========  =====  =====
28 statistics counters and the timestamp, 64      ``u_statistics``    13,170     2,368
bits each in 16-bit segments
Event log, its five queues and drop counters      ``u_event_log``     5,866      1,236  2
Sequencers and script store with SEC-DED          ``u_sequencer``     3,999      760    1
Engine windows                                    ``u_cfg_access``    905        297
Register file                                     ``u_regfile``       434        95
AXI4-Lite slave                                   ``u_axi_slave``     420        108
Core and AXI reset synchronizers                  ``tgen_sync``       8          4
Total, hierarchical run, without the engines                          24,804     4,868  3
Total, flat netlist, without the engines                              23,660     4,856  3
================================================  ==================  =========  =====  =====

The statistics are over half of the top. Each of the 29 counters takes 368
instances, of which 67 are flops (the 64 bits and the all-ones flags of its
three lower segments).

Placement adds the fanout trees of ``scan_en`` and the resets at both
levels, in the engine a buffer at each port in use and the trees of the
stage enables, and at the top 44 tie cells and the 16 lockup latches of its
scan chains. The clock trees and the hold buffers come after it
(2,396 hold buffers in engine run 6 after the tree, 4,024 in top run 7 at the
end). The counts below are of standard cells, without taps, end caps, fill
and macros, read from each run's database after its place stage and from
its final database.

==============  =============  ==========  ==========  ========================
Level           Synthesis      Placement   Final       Run
==============  =============  ==========  ==========  ========================
engine, each    24,721         26,078      30,695      engine back-end run 6
top, own logic  23,657         26,211      31,386      top run 7
design          122,541        130,523     154,166
==============  =============  ==========  ==========  ========================

The hold buffers are the largest growth after synthesis, 13% of the top's
final cells and 8% of the engine's.

Power
-----

=======  =========================  ==========================================================  ============
Level    Rails                      Straps and mesh                                             Supply pins
=======  =========================  ==========================================================  ============
engine   M1 and M2, along the rows  M5 vertical (0.12 um) and M6 horizontal (0.288 um), each    M6 straps
                                    VDD and VSS pair on a 5.4 um pitch
top      M1 and M2, along the rows  M5 and M6 as in the engine, M7 (0.544 um) on 10.8 um over   M9 mesh
                                    the whole L including the engines' M6 pins, M8 and M9 mesh
                                    (1.6 um) on 10 um
=======  =========================  ==========================================================  ============

Engines route signals on M1 to M5 and have no shape above M6. The top routes
signals up to M7, and M8 and M9 carry power only. The macros' supply pins are
M4 stripes, which the M5 straps cross and join with vias at both levels.

The bumps are 16 um pads. VDD pads sit on a 50 um grid at (25 + 50i,
25 + 50j) um, and VSS pads on the same grid shifted by 25 um in both
directions. No pad lies in the notch. In the M8 and M9 mesh, VDD and VSS
alternate every 5 um, offset so that each pad centre lies on a strap of its
own net. The IR analysis is fed at five points 3.2 um apart along the M9
strap under each pad. The power-grid stage writes these points for the top's
sign-off configuration, and the top run of 22 December found 63 pads and 311
points.

The specification's 3% static IR limit is shared as 0.5% inside the engine and
2.5% in the top. The drops add, because a cell in an engine is fed from the
bumps through the top's mesh down to the engine's M6 pins, and from there
through the engine's own straps and rails. Its drop is the top's drop at the
engine pins plus the engine's own. The top carries the whole current sideways
from bumps 50 um apart per net, while the engine only spreads its own current
from straps 5.4 um apart. The top therefore gets the larger share. At about
1.7 W/mm2 we expect about 0.2% in the engine and 1.3% to 1.5% in the top, by
estimate. A split of 1% in the engine and 2% in the top fails, since with one
feed point per bump the top reads about 2.7%. The analysis is fed under the
whole pad for that reason.

For IR analysis the macros are taken at the specification's 3 mW for each
256x64, 4 mW for the 64x256 and 3 mW for the 2048x39. An engine therefore
carries 4 x 3 + 4 = 16 mW of macros and the top 3 + 2 x 3 = 9 mW, 73 mW in
the design.

Test
----

Scan is inserted by our own script after the floorplan. In the engine every
``DFFHQN`` becomes the ``SDFH`` of the same drive, keeping its name and nets,
with SE on ``scan_en``. The engine placement of 22 December has 5,318 scan
flops. The chains will be stitched by location after global placement. Each
engine has eight chains, and the top has eight of its own, each passing
through the four engines in turn. The top has ``scan_in[7:0]`` and
``scan_out[7:0]`` for them. The engine's scan ports are not registered at its
pins.

Flops on ``axi_clk`` form their own segment, with a lockup latch at each
change of clock. Lockup latches are the only latches allowed. In shift mode
both clock ports pulse together at 100 MHz with the same waveform, so the
outside divider must be bypassed in test. The clock gates are ASAP7 ICG cells
with their test enable on ``scan_en``, which keeps each gated clock running
during shift. The reset synchronizer flops are not on a chain, and
``test_mode`` holds their outputs released. Both resets must be applied after
``test_mode`` falls. A scan shift simulation through every chain on the final
netlists is to check all of this.

The withdrawn macro
-------------------

No level may contain ``fakeram_256x128``. The flow's platform is a copy of
the installed ASAP7 platform made at build time without any view of that
macro, and the copy fails if its name appears anywhere in it. Synthesis and
the floorplan of each level stop with an error on any instance of it. The CI
check ``make withdrawn-macro-check`` passes only when synthesis and the engine
floorplan both refuse a small test case that instantiates it, for that
reason.

RTL freeze
----------

The RTL of both levels is frozen from 23 December, after the fixes of the
Design review's second reading. At the freeze every bench run passes at both
levels, the mutant bars are met, and coverage is 99.5% of lines and 98.2% of
branches at the top (99.6% and 97.6% at the engine), which CI now checks
with the sign-off command. From then on an RTL change needs a reason from a
report, a review or a failing test, and its commit names that reason.
