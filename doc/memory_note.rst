Memory latencies on the rebanked release
========================================

The memory release we sign off against withdraws the 256x128 macro. The
replay store, planned as two 256x128, is four ``fakeram_256x64`` side by side
in width, and the event log, planned as one 256x128, is two. All slices of a
store share one address and one enable, so a read of either store still
takes one macro cycle, as planned. The table gives the latencies seen at
the ports in the bench runs, idle and under load. AXI latencies are counted
in core cycles from the ``axi_clk`` edge that takes the request (``AR``, or
``AW`` with ``W``) to the ``axi_clk`` edge after which ``RVALID`` or
``BVALID`` is first high, and each is the largest seen. Both ends are
``axi_clk`` edges, so every AXI latency is an even number of core cycles.

=================================  ============  =================================
Access                             Measured      Plan
=================================  ============  =================================
Replay store: NAK at the pin to    5 cycles      4 edges after the capture edge,
first replayed flit at the pin                   which is the same 5 cycles pin to
                                                 pin; the bound is 7
Event log, word 0 of an entry      12 cycles     one macro cycle inside the
(reads both slices)                              register path; words 0x4 to 0xC,
                                                 which read no macro, take 8
Template store, ``TPL_CMD`` read   16 cycles     one store cycle, with one idle
into ``TPL_READ``                                issue cycle
Template store, ``TPL_CMD``        14 cycles     as above
commit
Script store, AXI read             14 cycles     the next store cycle, ahead of
                                                 the sequencers
Script store, AXI write            14 cycles     as above
=================================  ============  =================================

The event-log and script-store read latencies did not vary under load, as
the interface requires: the bench fails a run where they do. The difference
of 4 cycles between word 0 and the other words of a log entry is the log's
read slot and its macro cycle. Line rate, which needs a replay-store write
and a template read every cycle, reads 256 Gb/s on every link in the
workload run.

The SRAM Liberty is typical only, so the timing behind these cycle counts is
an estimate until the routed levels are timed with the 10% derate at every
corner.
