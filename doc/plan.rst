Brunig-TGEN plan
================

.. This section is the contract between the top and the engine. The rest of
   the plan follows.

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
``stat_proto_error``   out  1      a protocol error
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
exactly one ``cfg_rvalid``. The latency varies, since template accesses wait
for a store cycle. The top decodes the engine window and sends only the
listed offsets. Word address 0x3FF is the abort, which only the sequencer
sends: a write there clears the VC slots and the prefetch FIFO, and its
``cfg_rvalid`` comes no earlier than the last ``script_taken`` of a word taken
before the abort, so the sequencer can reset its count to 8 when it sees the
response.

Statistics. Each ``stat_*`` output is high for one cycle for each occurrence,
and several can be high in one cycle.

Events. ``evt_valid`` is high for one cycle per event, with its code and
data. The top takes every event, and drops it in its own queue if that is
full.
