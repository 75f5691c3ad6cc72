Brunig-TGEN interface
=====================

Brunig-TGEN is seen from outside through four TX ports, four return ports,
one AXI4-Lite register port, two clocks, two resets and the scan pins. This
document gives what is seen at those ports and in every register, so that a
testbench can be written from it alone. Internal timing is given only where
it shows at a port.

Clocks and resets
-----------------

``core_clk`` runs at 1.0 GHz. ``axi_clk`` runs at 500 MHz and is divided by
two from ``core_clk`` outside the block, so every rising edge of ``axi_clk``
coincides with a rising edge of ``core_clk``. Every port is sampled and driven
on rising edges. The AXI4-Lite port is on ``axi_clk``, and every other port is
on ``core_clk``.

``core_rst_n`` and ``axi_rst_n`` are asynchronous and active low, and each
is synchronized on its own clock. The core domain enters and leaves reset on
the fifth core edge after ``core_rst_n`` changes, and the engines one core
edge later. The AXI domain enters and leaves reset on the third ``axi_clk``
edge after ``axi_rst_n`` changes. A reset must be held for at least 8 core
cycles, with both clocks running.

Core reset alone
  Every engine stops at once. Flits in flight are lost, the replay store and
  window are emptied, credits, VC slots, prefetch FIFOs, the sequencers, the
  statistics, the timestamp and the event-log pointers are cleared, and all
  registers of the core domain return to their reset values. ``tx{L}_valid``
  is low from the sixth core edge after ``core_rst_n`` falls until software
  enables the engine again. Returns that arrive while the core domain is in
  reset are discarded. The template store and the script store keep their
  contents. The AXI slave stays up. It holds ``s_axi_awready``,
  ``s_axi_wready`` and ``s_axi_arready`` low at every ``axi_clk`` edge at
  which the core domain is in reset, and every access that is outstanding when the slave sees the core
  reset completes with SLVERR (read data 0). An access presented during the
  core reset is taken after it ends and served normally.
AXI reset alone
  The AXI slave returns to idle and drops any response in flight. A request
  that the core domain has already captured is completed there, but its
  response is discarded. A request that the slave has taken but the core
  domain has not yet captured is dropped and not performed. Whether an access
  taken a few cycles before the reset is performed is therefore not defined,
  and no response from before the reset is ever returned after it.
  The ready outputs are low during the reset and until the core side is idle.
  The core domain, its registers included, is unaffected, and traffic goes on.

No port accepts a transfer while the logic behind it is in reset.

After a core reset an engine is idle until software has loaded its credits,
its starting sequence number and the rest of its set-up, and then set
``CTRL.enable``. This lets the link partner, which the system re-initializes,
start in step with the engine.

TX ports
--------

Each link ``L`` (0 to 3) has one TX port.

========================  =====  =====  ==============================================
Port                      Dir    Width  Meaning
========================  =====  =====  ==============================================
``tx{L}_valid``           out    1      a flit is presented
``tx{L}_ready``           in     1      the PHY takes the flit
``tx{L}_data``            out    256    flit, word ``w`` in bits ``32w+31:32w``
``tx{L}_vc``              out    3      virtual channel
``tx{L}_seq``             out    12     sequence number
``tx{L}_replay``          out    1      the flit is a replay of an earlier one
========================  =====  =====  ==============================================

A flit moves on every rising edge at which ``tx{L}_valid`` and
``tx{L}_ready`` are both high. A presented flit is never withdrawn or
changed: once ``tx{L}_valid`` is high, it and the other TX outputs hold until
the flit is taken. ``tx{L}_ready`` may change in any cycle.

The engine never waits for ``tx{L}_ready`` before it presents a flit, so a
PHY may hold ``tx{L}_ready`` low until it sees ``tx{L}_valid``. The engine
slows down only after the port has refused a flit (``tx{L}_valid`` high and
``tx{L}_ready`` low), so a PHY that raises ``tx{L}_ready`` in every cycle in
which a flit is presented gets a flit in every cycle.

New flits carry consecutive sequence numbers modulo 4096, starting from the
number loaded in ``SEQ``. A replayed flit carries the sequence number, VC and
data with which it was first sent, and has ``tx{L}_replay`` set.

Flit contents
~~~~~~~~~~~~~

A new flit is built from the template named by its burst, in this order:

1. Words 0 to 6 of the template are taken (word 7 of a template is stored
   but never sent).
2. Each field editor ``e`` that the burst enables, in order of increasing
   ``e``, replaces the bits selected by its ``MASK`` in word ``POSITION``
   with the same bits of its counter:
   ``word = (word & ~MASK) | (COUNT & MASK)``. The counter then advances by
   ``STRIDE`` (modulo 2^32) for the next flit that enables the editor. Where
   two editors name one word, the higher-numbered one is applied last. An
   editor with ``POSITION`` 7 is overwritten by the CRC.
3. The payload byte mask that the burst selects (``BYTE_MASK[m]``, 28 bits)
   chooses bytes of words 0 to 6. Byte ``b`` is flit bits ``8b+7:8b``. Each
   selected byte is replaced by the PRBS31 byte at the same place. PRBS bytes
   are merged after every editor, so they win over an editor's bits.
4. Word 7 is the CRC-32 of words 0 to 6.

PRBS31. The engine keeps one bit stream ``p(n)`` with
``p(n) = p(n-31) xor p(n-28)``. Writing ``PRBS_SEED`` restarts it with
``p(i)`` = seed bit ``i`` for ``i`` = 0 to 30. Every new flit takes the next
256 bits of the stream, whether or not its mask selects any byte, so the
``j``-th new flit after a seed write (``j`` = 0, 1, ...) sees
``payload bit k = p(31 + 256 j + k)`` for ``k`` = 0 to 255, and only payload
bits 0 to 223 can reach the flit. Replays take no PRBS bits.

CRC-32. The generator polynomial is 0x04C11DB7, the register starts at
0xFFFFFFFF, bits are not reflected and the result is inverted (the CRC-32
known as BZIP2, whose check value over the ASCII bytes "123456789" is
0xFC891918). The message is the 28 bytes word 0 bits 31:24, word 0 bits
23:16, down to word 6 bits 7:0, each byte most significant bit first. For
example, a flit whose words 0 to 6 are all zero has word 7 = 0x97EE0E01.

Return ports
------------

==========================  =====  =====  ==========================================
Port                        Dir    Width  Meaning
==========================  =====  =====  ==========================================
``rx{L}_credit_valid``      in     1      ``rx{L}_credit`` holds a credit return
``rx{L}_credit``            in     32     bits 2:0 VC, bits 15:8 credits to add
``rx{L}_ack_valid``         in     1      ``rx{L}_ack`` holds an ACK
``rx{L}_ack``               in     32     bits 11:0 sequence number
``rx{L}_nak_valid``         in     1      ``rx{L}_nak`` holds a NAK
``rx{L}_nak``               in     32     bits 11:0 sequence number
==========================  =====  =====  ==========================================

Each word is taken on every edge at which its valid is high. Bits not listed
are reserved and ignored. The three kinds can arrive in the same cycle.

Credits
~~~~~~~

Each link has eight VCs, each with an 8-bit credit counter. A new flit costs
one credit of its VC when it is issued, and a replayed flit costs none. A
credit return adds its count to the VC's counter. A return and an issue on
the same VC in one cycle are summed before the counter saturates at 255, and
a sum above 255 sets the counter to 255, counts a protocol error and logs a
credit-overflow event.

ACK, NAK and the replay window
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every new flit is kept until the partner acknowledges it. A new flit's
number counts as sent once the flit is presented on the TX port, and the
outstanding entries are those with sequence numbers from ``LAST_ACK + 1`` up
to the newest number sent, at most 256 of them. Their count is ``n``, and all
comparisons below are modulo 4096 against ``n``.

``ACK S`` acknowledges every entry up to and including ``S``.

- ``S`` inside the outstanding range: the entries up to ``S`` are freed and
  ``LAST_ACK`` becomes ``S``.
- ``S`` = ``LAST_ACK``: a duplicate. It is counted as an ACK and has no other
  effect.
- any other ``S``: dropped, counted as an ACK and as a protocol error, and
  logged (code 1).

``NAK N`` asks for everything from ``N`` on to be sent again, and
acknowledges everything before ``N``.

- ``N`` inside the outstanding range: the entries before ``N`` are freed,
  ``LAST_ACK`` becomes ``N - 1``, and a replay of ``N`` to the newest entry
  written starts (logged, code 4).
- ``N`` = the number after the newest sent: everything outstanding is
  acknowledged and nothing is replayed.
- any other ``N``: dropped, counted as a NAK and as a protocol error, and
  logged (code 2).

When an ACK and a NAK arrive in the same cycle, the ACK is applied first and
the NAK is checked against the range that the ACK leaves.

The engine issues no new flit while 256 flits are outstanding or in its
pipeline, so at most 256 entries are ever held and none is overwritten.

Replay
~~~~~~

During a replay the engine sends the entries from ``N`` to the newest one
written, in order, one per cycle while the port refuses none, with
``tx{L}_replay`` set and the data, VC and sequence number first sent. No new
flit is sent until the last replayed flit has been taken. Replayed flits
take no credit and no token. A flit that was presented before the NAK and
not yet taken stays on the port until it is taken. It is then followed by
the replay, even if it lies inside the replayed range. A replay can include
up to two numbers that were assigned but not yet presented. They are
presented first as replays, with ``tx{L}_replay`` set, and count as replayed
flits (counter 1, not counter 0).

During a replay the window runs to the newest entry written. A NAK inside it
restarts the replay from its own number, whether or not that number has been
presented, and a NAK of the number after the newest entry written ends the
replay. An ACK during a replay frees entries but does not shorten the
replay, so the partner receives the freed entries again and must drop them
as duplicates. A ``SEQ`` write ends a replay in progress.

The link partner must keep to two rules that no window check can enforce.
Every flit that leaves the TX port reaches the partner, possibly corrupted,
and the partner NAKs the number it expects for every flit that fails its
check, also while an earlier NAK is outstanding, since the engine has no
replay timer. The partner never sends an ACK that lies 3840 or more numbers
behind the newest flit it has taken, since such an ACK cannot be told from a
new one modulo 4096.

The replay latency is counted from the cycle in which ``rx{L}_nak_valid`` is
high at the pin to the first cycle in which the first replayed flit is valid
on the TX port, with ``tx{L}_ready`` high and no flit held on the port. It is
5 cycles (the first replayed flit is loaded on the fourth edge after the edge
that captures the NAK), and the specification's bound is 7.

Issue and line rate
~~~~~~~~~~~~~~~~~~~

While enabled, an engine issues at most one new flit per cycle. In each cycle
it picks a VC among those whose slot holds a burst and whose credit counter
is at least 1, round robin: the first such VC at or after one above the VC
picked last, counting modulo 8. After a core reset the first pick is the
lowest VC that qualifies, as if VC 7 had been picked last. An abort leaves
the pointer as it is. Nothing is issued in a cycle in which the
token bucket holds less than one token, 256 flits are outstanding, a replay
is in progress, the port refused a flit in the cycle before, or the template
store serves a register access. With enough credit,
tokens and script words an engine sends one flit per cycle, 256 Gb/s.

Script
------

The sequencer of each link reads script words from the script store and
passes burst and wait words to the engine's eight-word prefetch FIFO. Every
word is 32 bits.

===========  ==========  ==========================================================
Kind         Bits 31:30  Fields
===========  ==========  ==========================================================
burst        00          29:27 VC, 26:21 template, 20:15 editor enables (bit ``15+e``
                         enables editor ``e``), 14:13 byte mask, 11:0 length - 1
wait         01          15:0 cycles (0 acts as 1)
jump         10          10:0 target address
stop         11          none
===========  ==========  ==========================================================

Bits not listed are ignored. A burst sends ``length`` flits (1 to 4096) of one
template on one VC. Each VC has a slot that holds the burst in progress and
the next burst for that VC, so bursts on one VC follow each other with no idle
cycle. The word at the head of the FIFO moves to its VC's slot when that slot
has room, and waits at the head otherwise, holding back the words behind it. A
wait word at the head holds back the words behind it for its number of cycles,
while the bursts already in slots go on. Jump and stop words never reach the
engine.

Bits of the editor enable field above ``FIELD_EDITORS - 1`` are ignored.

Sequencer
~~~~~~~~~

For each link the sequencer has a start address, an end address and a loop
count. Starting a link sets its fetch address to the start address. The fetch
address counts modulo 2048. Each word read is executed as follows.

- burst or wait: passed to the engine.
- jump: the fetch address becomes the target.
- stop: the link stops fetching.

After a burst or wait word at the end address, the fetch address returns to
the start address if ``LOOPS`` is 0 or fewer than ``LOOPS`` passes have been
completed, and the link stops otherwise. The script store is read one word
per cycle, round robin over the running links whose prefetch FIFOs have room.
Line rate on all four links therefore needs bursts of at least four flits on
average.

Every stored word carries seven check bits (Hsiao SEC-DED, computed on the
write). When the sequencer executes a word with one flipped bit, the word is
corrected, counted in ``ECC_CORRECTED`` and logged (source 4, code 2). When it
executes a word with two flipped bits (or any syndrome that matches no single
bit), it stops that link's fetch, sets its ``STATUS`` bit, records the address
in ``ECC_ADDRESS`` and logs it (source 4, code 1). That word is not passed on,
and the words already queued finish. AXI reads of the store are neither
counted nor logged.

AXI4-Lite register port
-----------------------

The slave has a 16-bit byte address and 32-bit data and holds one read and
one write outstanding. It raises ``s_axi_awready`` and ``s_axi_wready``
together for one cycle, in the ``axi_clk`` cycle after the one in which the
valids are first high (both ``s_axi_awvalid`` and ``s_axi_wvalid``) with no
write outstanding. It raises ``s_axi_arready`` for one cycle in the
``axi_clk`` cycle after the one in which ``s_axi_arvalid`` is first high
with no read outstanding. No ready is high while the core domain is in
reset (see Core reset alone). The response latency varies with the register.
A read and a write that are taken in the same cycle are served write first,
so the read returns the value after the write.
``s_axi_bresp`` and ``s_axi_rresp`` are OKAY (0) or SLVERR (2). From an AXI
reset until the first read response after it, ``s_axi_rdata`` and
``s_axi_rresp`` are 0, and until the first write response after it,
``s_axi_bresp`` is 0.

Addresses must be word aligned; the two low address bits are ignored. Writes
use ``s_axi_wstrb`` only in the script store (all four bits must be set).
Everywhere else a write with any strobe bit set writes the whole word, and a
write with no strobe bit set does nothing and returns OKAY. A write to a
read-only register is ignored and returns OKAY. An access to an address not
listed here returns SLVERR and reads as 0, whatever its strobes.

Address map
~~~~~~~~~~~

===================  =====================================================
Address              Contents
===================  =====================================================
0x0000 to 0x00FF     global registers
0x0100 to 0x013F     sequencer, 0x10 per link
0x0200 to 0x02FF     statistics, 0x40 per link
0x2000 to 0x3FFF     script store, word ``i`` at ``0x2000 + 4i``
0x4000 to 0x7FFF     engine windows, engine ``L`` at ``0x4000 + 0x1000 L``
0x8000 to 0x8FFF     event log, entry ``e`` at ``0x8000 + 16e``
===================  =====================================================

Register bits not listed read as 0 and ignore writes. Registers reset to 0
unless a reset value is given.

Global registers
~~~~~~~~~~~~~~~~

======  ======================  ====  =======================================================
Offset  Name                    Type  Fields
======  ======================  ====  =======================================================
0x00    ``ID``                  RO    0x5447_4E31
0x04    ``STATUS``              RW    3:0 link fetching, 11:8 link stopped by a double error
                                      (write 1 to clear)
0x08    ``ECC_INJECT``          RW    6:0 check bits to flip on the next script-store write,
                                      cleared by that write
0x0C    ``ECC_ADDRESS``         RO    10:0 address of the last double error
0x10    ``ECC_CORRECTED``       RO    corrected single errors, saturating at 0xFFFF_FFFF
0x14    ``TIMESTAMP_LO``        RO    timestamp bits 31:0, and a snapshot of bits 63:32
0x18    ``TIMESTAMP_HI``        RO    the snapshot of bits 63:32
0x1C    ``EVENT_COUNT``         RO    entries written to the log since reset, modulo 2^32
0x20    ``EVENT_DROPS[s]``      RO    events dropped at the top's queue of source ``s``
        (0x20 + 4s, s = 0..4)         (0 to 3 engines, 4 sequencer), saturating
======  ======================  ====  =======================================================

The timestamp counts core cycles since the core reset ended.

Sequencer registers
~~~~~~~~~~~~~~~~~~~

At ``0x0100 + 0x10 L``:

======  ===============  ====  =====================================================
Offset  Name             Type  Fields
======  ===============  ====  =====================================================
0x0     ``SEQ_START``    RW    10:0 start address
0x4     ``SEQ_END``      RW    10:0 end address
0x8     ``SEQ_LOOPS``    RW    15:0 passes, 0 for no limit
0xC     ``SEQ_CTRL``     RW    write: bit 0 start, bit 1 stop, bit 2 abort.
                               read: bit 0 fetching, 26:16 fetch address
======  ===============  ====  =====================================================

Start begins a fetch from ``SEQ_START``, and restarts a running link. Words
already passed to the engine are sent first; words read ahead of the start are
discarded. Stop ends a fetch, and abort stops it and clears the link. When
several bits are written together, abort wins over stop and stop over start.
``SEQ_LOOPS`` is read when the link starts, and ``SEQ_START`` and ``SEQ_END``
are read as the fetch reaches them. The sequencer reads the store ahead of
execution, so a stop can still deliver up to five words whose reads were
already issued. Words read ahead of a jump, a stop, a double error or the last
pass are discarded. Abort clears the engine's VC slots and prefetch FIFO and
the sequencer's state for that link (the ``STATUS`` double-error bit stays
until it is cleared). Flits already issued are still sent. The write response
of an abort comes after all of that is done.

Statistics
~~~~~~~~~~

At ``0x0200 + 0x40 L``, counter ``c`` has its low word at ``8c`` and its high
word at ``8c + 4``. All are 64 bits wide, read-only and cleared by a core
reset. Reading a low word returns the low 32 bits and snapshots the high 32
bits of the same counter, which a later read of the high word returns, so a
low-then-high read pair is never torn. One snapshot register serves all the
statistics counters, tagged with the counter it came from: a high-word read
returns the snapshot when the last low-word read was of the same counter,
and the live high word otherwise. The timestamp has a snapshot register of
its own, which reads 0 before the first ``TIMESTAMP_LO`` read. Offsets 0x38
and 0x3C of each link's block are not listed.

===  ==========================================================================
c    Counts
===  ==========================================================================
0    new flits taken at the TX port
1    replayed flits taken at the TX port
2    ACK words received
3    NAK words received
4    credit-stall cycles: some VC slot holds a burst, and no VC with a burst
     has a credit
5    shaper-stall cycles: some VC with a burst has a credit, and the token
     bucket holds less than one token
6    protocol errors: ACKs and NAKs outside the window, and credit overflows,
     every one counted, up to three a cycle
===  ==========================================================================

Stall cycles are counted only while the engine is enabled and is not
replaying.

Script store window
~~~~~~~~~~~~~~~~~~~

A read returns the corrected 32 data bits (OKAY), or SLVERR with the raw data
bits where the word holds a double error. A write stores the 32 data bits and
their check bits, with ``ECC_INJECT`` applied. A write whose strobe is not
0xF (0 included) returns SLVERR, writes nothing and leaves ``ECC_INJECT`` as
it is. An AXI access to the store takes the
next store cycle, ahead of the sequencers.

Event log
~~~~~~~~~

The log is a ring of 256 entries of 128 bits. Entry ``EVENT_COUNT mod 256``
is written next. Each entry holds a 64-bit timestamp and a 64-bit record.

=====  =================================================
Word   Contents
=====  =================================================
0x0    timestamp bits 31:0
0x4    timestamp bits 63:32
0x8    record bits 31:0
0xC    record bits 63:32
=====  =================================================

A read of word 0x0 of any entry reads all 128 bits of it and keeps them, and
reads of words 0x4, 0x8 and 0xC return what the last read of a word 0x0 kept
(0 before the first). Writes to the log are ignored and return OKAY.
The record holds the event data in bits 43:0, the code in bits 51:48 and the
source in bits 58:56, and zeros elsewhere. The timestamp is the value at the
cycle in which the top took the event into its queue.

Each source has a four-entry queue in the top, and the queues drain round
robin at one entry per cycle into the log. An event that finds its queue full
is dropped and counted in ``EVENT_DROPS``, even if the queue drains an entry
in the same cycle. An AXI read of word 0x0 takes the
next log cycle and the drain pauses for it, so a log read completes in the
same number of cycles whatever the event rate.

======  ======  ======================================  ====================
Source  Code    Event                                   Data
======  ======  ======================================  ====================
0-3     1       ACK outside the window                  11:0 sequence number
0-3     2       NAK outside the window                  11:0 sequence number
0-3     3       credit overflow                         2:0 VC, 15:8 count
0-3     4       replay started                          11:0 first sequence
                                                        number
4       1       double error, link stopped              10:0 address, 13:12
                                                        link
4       2       single error corrected                  10:0 address, 13:12
                                                        link
======  ======  ======================================  ====================

An engine can raise several events in one cycle. They enter a four-entry
queue inside the engine, which passes one per cycle to the top. An event
that finds the engine's queue full is kept if the queue passes one on in the
same cycle, and is otherwise dropped and counted in the engine's
``EVENT_DROPS``.

Engine registers
~~~~~~~~~~~~~~~~

Engine ``L``'s window starts at ``0x4000 + 0x1000 L``. The offsets below are
byte offsets within it. Registers marked D can be written only while
``CTRL.enable`` is 0. A write to them while the engine is enabled is ignored
and returns OKAY. Writes to read-only engine registers return OKAY, reads of
``TPL_CMD`` return 0, and byte offset 0xFFC, which the top uses for its own
abort, returns SLVERR.

==========================  ===========  ====  ==================================================
Offset                      Name         Type  Fields
==========================  ===========  ====  ==================================================
0x000                       CTRL         RW    0 enable
0x004                       ENG_STATUS   RO    8:0 flits outstanding or in the pipeline,
                                               16 replaying, 24 idle (no burst, empty FIFO,
                                               empty pipeline and output)
0x008                       SEQ          RW D  write: 11:0 next sequence number, and
                                               ``LAST_ACK`` = that number - 1 (no entry
                                               outstanding). read: 11:0 next sequence
                                               number, 27:16 ``LAST_ACK``.
                                               Reset: next number 0, ``LAST_ACK``
                                               0xFFF
0x00C                       RATE         RW    16:0 tokens added per cycle in units of
                                               1/65536; 0x10000 or more never blocks.
                                               Reset 0x10000
0x010                       DEPTH        RW    7:0 bucket depth in tokens (0 acts as 1).
                                               Reset 8
0x014                       EVENT_DROPS  RO    15:0 events dropped in the engine, saturating
0x018                       PRBS_SEED    RW D  30:0 seed (0 acts as 0x7FFF_FFFF).
                                               Reset 0x7FFF_FFFF
0x020 + 4v (v = 0..7)       CREDIT[v]    RW D  7:0 credit counter of VC ``v``
0x040 + 4m (m = 0..3)       BYTE_MASK    RW D  27:0 byte mask ``m``
0x080 + 16e                 COUNT[e]     RW D  counter of editor ``e`` (read: current value)
0x084 + 16e                 STRIDE[e]    RW D  stride of editor ``e``
0x088 + 16e                 MASK[e]      RW D  mask of editor ``e``
0x08C + 16e                 POSITION[e]  RW D  2:0 word position of editor ``e``
0x100 + 4i (i = 0..7)       TPL_DATA[i]  RW    staging word ``i`` for a template write
0x120                       TPL_CMD      WO    5:0 template index. Bit 31 = 1 commits the
                                               staging words to that template, 0 reads the
                                               template into ``TPL_READ``
0x140 + 4i (i = 0..7)       TPL_READ[i]  RO    word ``i`` of the last template read
==========================  ===========  ====  ==================================================

Editors ``e`` from ``FIELD_EDITORS`` to 7 read as 0 and ignore writes. The
delivered block has ``FIELD_EDITORS`` = 2.

Clearing ``CTRL.enable`` stops issue; flits already issued are still sent,
and a replay runs whatever the enable.

The token bucket holds at most ``DEPTH`` tokens and starts full when
``CTRL.enable`` goes from 0 to 1. Each cycle it adds ``RATE``, and a new flit
costs one token, and the sum of both is capped at ``DEPTH``. Setting ``RATE``
takes effect at once.

Template writes and reads can be made at any time, also while the PHY stalls
the port or a replay runs. Each takes the template store for one cycle, in
the cycle after the ``TPL_CMD`` write reaches the engine, and inserts one
idle cycle into issue. A burst whose
flits are issued after the commit sees the new template, and one issued
before it sees the old one. The write response of ``TPL_CMD`` comes after the
store access, so a read of ``TPL_READ`` after it returns the new data.

Where requests meet
-------------------

===========================================================  =======================================================
Requests                                                     Outcome
===========================================================  =======================================================
ACK and NAK in one cycle                                     ACK first, NAK checked against the new range
NAK and ``SEQ`` write in one cycle                           the NAK starts its replay (logged, code 4) and the
                                                             write ends it in the same cycle, so nothing is replayed
credit return and issue on one VC                            summed, then saturated at 255
``CREDIT`` write and a credit return on one VC in one cycle  the write wins, as if the return came first
AXI read and write taken in one cycle                        write first
AXI read and write of one address taken in different cycles  served in the order taken
template commit or read against issue                        the access takes the store, issue idles one cycle
log read against the event drain                             the read takes the next log cycle, the drain pauses
AXI access against the sequencers at the script store        AXI takes the next store cycle, the sequencers wait
two editors on one word                                      the higher-numbered editor last
editors against the PRBS merge                               PRBS bytes last
two links' events in one cycle                               each has its own queue, drained round robin
return during a core reset                                   discarded
===========================================================  =======================================================

Scan
----

``scan_en`` and ``test_mode`` are low in functional use. In shift mode both
are high and ``core_clk`` and ``axi_clk`` pulse together at 100 MHz, so the
divider outside must be bypassed. ``scan_in[i]`` feeds chain ``i``, which
passes through the top and the four engines, and comes out on
``scan_out[i]``. ``scan_out`` is 0 in the RTL, since chains are inserted
after placement. Both resets must be applied after ``test_mode`` falls.
