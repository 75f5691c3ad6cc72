Brunig-TGEN integration notes
=============================

Brunig-TGEN is delivered as one hard block, ``tgen_top``, an L-shaped
layout in ASAP7 that contains the four hardened engines (``u_engine_0`` to
``u_engine_3``, each a ``tgen_engine``), three SRAMs of its own and the
top's logic. The chip places ``tgen_top`` and sees nothing of the engines
but their GDS inside it. The engine's own views are delivered as well, for
anyone who times or checks the top flat.

These notes are for the team that places the block. What the ports do is
in the Brunig-TGEN interface, and how the block was built is in the plan,
the flow notes and the top floorplan notes. Every figure below names the run
it comes from. The figures are from engine back-end run 7 after its
hold-buffer recovery stage and top run 12 after its swap stage on that
engine, both signed off (``SIGNOFF PASS``), and from the release built from
them. The engine's ECO stage swapped 1,474 cells of its port paths to SLVT
of the same layout, and its recovery stage then removed 1,998 hold buffers
and routed the engine again with the same abstract. The top's swap stage
changed two clock buffers on the branch of engines 1 and 3 from SLVT to
LVT. Pins, outline and grid are those of engine run 7, and the top's wires
those of top run 12 after its ECO stage.

Release package
---------------

``make release`` builds both levels from the committed files through the
usual targets (``engine-views``, ``engine-gds``, ``top-views``,
``top-gds`` and what they need) and copies the hand-off files into
``build/release/``. The run names are given on the command line, as they
appear in ``runs/runs.csv`` at the final stage:

.. code-block:: shell

   make release RELEASE_ENGINE_RUN="engine run 7 (recovery)" RELEASE_TOP_RUN="top run 12 (on engine recovery)"

==========================================  ==============================================
File (for each level)                       Contents
==========================================  ==============================================
``<level>.gds``                             layout; the top's has the engines' GDS merged
``<level>.v``                               final netlist, with taps and without fill
``<level>.lef``                             abstract
``<level>_SS.lib``, ``_TT.lib``,            timing model at SS (0.63 V, 100 C), TT
``_FF.lib``                                 (0.70 V, 25 C) and FF (0.77 V, 0 C)
``<level>_SS.spef``, ``_TT.spef``,          parasitics of the level's own nets
``_FF.spef``
``<level>.func.sdc``,                       constraints of the two signed-off modes
``<level>.shift.sdc``
``<level>.views.sdc``                       the clocks alone, as the timing models were
                                            written
``manifest.txt``                            size, sha256, run and commit of every file
==========================================  ==============================================

``flow/release_manifest.py`` writes the manifest only if every one of the
24 files is there and not empty, has the form of its kind (a GDS header, a
``module`` of the level, its ``MACRO``, ``cell`` or ``*DESIGN``, a
``create_clock``), no file names ``fakeram_256x128``, both runs have a final
row in ``runs/runs.csv``, and the work tree equals its commit. Anything
else is printed as a FAIL line and no manifest is written.
``make release-fails`` runs it on a copy of the release with the replay
store's SRAM renamed to the withdrawn macro in the engine GDS
(``tests/cases/withdrawn_in_gds.py``), the event log built from it in the top
netlist, and an empty SPEF, and passes only if all three are caught.

With each release, the manifest and the small views are committed under
``views/``: both abstracts (88 kB and 253 kB), both levels' Liberty (about
470 kB a corner for the engine, 1.4 MB for the top) and both SDCs. The
sign-off command's ``rebuilt`` check holds them equal to the views it finds
built. The netlists, SPEF and GDS are never committed. The manifest gives
the hash of each of them as delivered.

The SRAMs have no GDS in the kit. Both GDS files reference
``fakeram_256x64``, ``fakeram7_64x256`` and ``fakeram7_2048x39`` without
defining them, and the chip must merge the memory release's layouts for
them. The GDS and SPEF carry the time they were written, so their hashes
change with every rebuild even when nothing else does.

Outline and pins
----------------

The top is an L in a bounding box of 292.248 x 346.68 um (top run 12). The
neighbor's clock-recovery block takes the north-east corner, a notch
73.062 um wide and 173.34 um high from (219.186, 173.34) to the die corner.
The L covers 88,652 um2. The engines stand in two columns in the west
three quarters of the die, and the top's logic and SRAMs sit under the notch.

Pins are on three edges. The north edge and both edges of the notch carry
none.

=====  =====  ======================================  ====================================
Edge   Layer  Ports                                   Place (top run 12)
=====  =====  ======================================  ====================================
west   M6     136: ``s_axi_*``, ``core_clk``,         y = 150.99 to 168.27 um
              ``axi_clk``, both resets, ``scan_en``,
              ``test_mode``, ``scan_in[7:0]``,
              ``scan_out[7:0]``
south  M5     1,096: ``tx0_*`` to ``tx3_*``, 274 a    link 0 at x = 10.04 to 62.94 um,
              link, in link order from the west       link 1 65.05 to 91.26, link 2
                                                      113.24 to 171.80, link 3 172.09 to
                                                      198.30
east   M6     396: ``rx0_*`` to ``rx3_*``, 99 a       y = 67.28 to 162.26 um, on the lower
              link, the links interleaved             leg below the notch
=====  =====  ======================================  ====================================

The abstract blocks M1 to M8 over the L with two rectangles a layer, one for
the lower leg and one for the west part above it, and has no shape at all in
the notch. VDD and VSS are its only M9 shapes, vertical straps 1.6 um wide,
VDD from x = 3.4 um and VSS from x = 8.4 um, each every 10 um. Over the
notch's x range they stop at y = 172.34 um, below the notch.

The neighbor may use every layer inside the notch. Our layout has a hard
placement blockage and an obstruction on every routing and cut layer there,
and ``make check-top-notch`` found none of the 779,605 shapes it looked at
inside it (top run 12). While the top's ECO stage routes, a halo of 0.1 um
round the notch on M4 to M7 keeps our wires a wide-metal spacing away from
its edges, and is removed afterwards. Over the L the neighbor and the chip may route nothing
on M1 to M8. M9 between our straps is left out of the abstract, but the
power grid and the bump feed points assume nothing else on it, so we ask
that no signal cross the L there either.

Signals route on M2 to M7 inside the top, and M8 and M9 carry the power
mesh. The engine is 97.092 x 162.54 um (engine run 7), with its pins on M5
(north and south) and M4 (east), an obstruction over the whole block on M1
to M5, its supply pins on M6, and M7 left free for the top.

Clocks
------

``core_clk`` runs at 1.0 GHz and ``axi_clk`` at 500 MHz. ``axi_clk`` is
``core_clk`` divided by two outside the block, and every rising edge of
``axi_clk`` must arrive at our pin together with a rising edge of
``core_clk``. The two are related, and the transfers between them are timed
paths with no synchronizer, so any offset that the chip puts between the
two pins comes out of those paths' slack. An ``axi_clk`` edge that comes d
ps after its ``core_clk`` edge adds d to the setup slack of the paths into
``axi_clk`` and to the hold slack of the paths into ``core_clk``, and takes
d from the other two. Flat timing of top run 20 (``make flat-timing``, both
levels extracted, with the 30 ps setup and 10 ps hold uncertainty) gives
the worst slack of the paths between the clocks:

==========================  ========  ========  ========
Paths, check                SS        TT        FF
==========================  ========  ========  ========
core_clk to axi_clk, setup  +166.8    +247.7    +287.5
core_clk to axi_clk, hold   +24.9     +22.0     +25.0
axi_clk to core_clk, setup  +214.2    +325.2    +383.9
axi_clk to core_clk, hold   +111.1    +62.2     +26.1
==========================  ========  ========  ========

An ``axi_clk`` edge may therefore arrive at our pin up to 22 ps after its
``core_clk`` edge (the hold of the paths into ``axi_clk`` at TT binds) or up
to 26 ps before it (the hold of the paths into ``core_clk`` at FF binds).
The mode SDCs carry no budget for the offset, so the chip must keep it
within that window. In shift both
pins pulse together at 100 MHz, with the divider bypassed.

The trees inside the block were built so that the top's registers, the
engines' registers and the ``axi_clk`` registers share one mean arrival, with
the SRAM clocks about 50 ps ahead of it. ``flow/clock_skew.tcl`` reads the
top and its four engines flat, with the parasitics of both levels, and reports
the latency of every register clock pin, taken midway between early and late
arrival, by clock, by level and over both levels. ``make clock-skew`` runs it
on the release at each corner into ``build/clock_skew/``, and
``make clock-skew-fails`` shows it stopping on an engine netlist that does
not link. On engine run 7 after its recovery stage inside top run 12 after
its swap stage, read from the release, in the functional mode (ps from the
clock pin):

=========================================  ===============  ===============  ===============
Figure                                     SS               TT               FF
=========================================  ===============  ===============  ===============
``core_clk``, top flops (4,746), mean      468.1            357.9            296.1
``core_clk``, engine flops (4 x 5,293),    490.8 to 541.2   371.0 to 409.7   299.7 to 335.6
mean of each engine
``core_clk``, all 25,918 flops, mean       505.6            382.0            311.7
Skew of the top's own flops                101.7            94.8             90.3
Skew inside each engine                    51.4             45.4             42.0 to 42.1
Skew over both levels                      133.9            111.5            97.8
Arrival at the engines' clock inputs       276.7 to 323.4   210.1 to 247.3   169.6 to 204.7
Engine insertion after its input, mean     213.9 to 218.0   160.8 to 162.5   130.1 to 131.0
``axi_clk``, 110 flops, mean and skew      469.1, 13.9      347.6, 13.1      275.1, 13.5
SRAM clock pins, all 23                    424.4 to 495.2   316.3 to 384.4   252.1 to 322.2
=========================================  ===============  ===============  ===============

The top's earliest flop is a register of the configuration access and its
latest a statistics flag. Engines 0 and 2 come 23 to 28 ps after the top's
mean at SS, and engines 1 and 3 another 32 to 50 ps later, because the
top's ECO stage gave each of them one delay step at its clock input for the
setup of their port feeds and its swap stage two slower buffers on their
shared branch (see Known limitations). The top's mean agrees with the
sign-off figure (468.2 ps at SS), which counts the top's own registers only.

The eight lockup latches sit on their clocks' trees too (4 on ``axi_clk`` at
466.3 to 472.0 ps and 4 on ``core_clk`` at 460.1 to 484.7 ps at SS). Both
clock pins are timed with a ``BUFx2_ASAP7_75t_L`` as their driver.

Resets
------

``core_rst_n`` and ``axi_rst_n`` are asynchronous and active low. Each
enters a synchronizer on its own clock, which asserts and releases on that
clock. ``u_core_reset_sync`` has four flops on ``core_clk``, and the core
domain enters and leaves reset on the fifth core edge after the pin
changes, the engines one core edge later. ``u_axi_reset_sync`` has two
flops on ``axi_clk``, and the AXI domain enters and leaves reset on the
third AXI edge. The AXI slave reads the core synchronizer's second stage, so
that it raises a ready only when the core domain will be out of reset at
the AXI edge that takes the access. Every AXI output, the readies included,
is launched by a flop on ``axi_clk``. The synchronizer flops are not on the
scan chains.

The chip must:

- run both clocks while a reset is applied, and hold each reset low for at
  least 8 core cycles;
- drive each reset without glitches; the pin may change at any time,
  since the path inside from the pin to the first synchronizer stage is only
  bounded at 1,000 ps, with the clock latency ignored and no hold check;
- apply both resets after ``test_mode`` falls, since ``test_mode`` holds the
  synchronizers released.

At power-up both resets are applied together. Since each may also be
applied alone, they can be released in either order. Afterwards every engine
stays idle until software has loaded its credits, its starting sequence
number and the rest of its set-up and set ``CTRL.enable``. A core reset alone
stops all traffic and clears the core domain, while the AXI slave stays up
and completes every access it holds with SLVERR. An AXI reset alone returns
the slave to idle and leaves the core domain running. The interface, section
Clocks and resets, gives both cycle by cycle.

Port budgets
------------

The budgets are the specification's, as ``constraints/tgen_top.func.sdc``
sets them. Every delay counts from the clock edge as it reaches our
registers on average, not from the clock pin: the SDC takes the mean arrival
at the top's registers of that clock as the reference. In top run 12 that
mean was 468.2, 357.9 and 296.2 ps on ``core_clk`` and 471.8, 348.5 and
275.3 ps on ``axi_clk``, at SS, TT and FF (sign-off). The setup uncertainty is 30 ps,
the hold uncertainty 10 ps, and cells and wires carry 5% of on-chip
variation.

==================================  ====  ===========  =========  =======  ================================
Ports                               Dir   Clock        Max        Min      Environment
==================================  ====  ===========  =========  =======  ================================
``tx{L}_valid``, ``tx{L}_data``,    out   core_clk     450 ps     0 ps     5 fF load
``tx{L}_vc``, ``tx{L}_seq``,
``tx{L}_replay``
``tx{L}_ready``                     in    core_clk     500 ps     0 ps     driven by ``BUFx2_ASAP7_75t_L``
``rx{L}_*``                         in    core_clk     500 ps     0 ps     driven by ``BUFx2_ASAP7_75t_L``
``s_axi_*`` inputs                  in    axi_clk      900 ps     0 ps     driven by ``BUFx2_ASAP7_75t_L``
``s_axi_*`` outputs                 out   axi_clk      900 ps     0 ps     5 fF load
``scan_in[7:0]``                    in    core_clk     500 ps     0 ps     driven by ``BUFx2_ASAP7_75t_L``
``scan_out[7:0]``                   out   core_clk     500 ps     0 ps     5 fF load
``core_rst_n``, ``axi_rst_n``       in    none         1,000 ps   no hold  driven by ``BUFx2_ASAP7_75t_L``
``scan_en``, ``test_mode``          in    none         static     static   held by case analysis in each mode
==================================  ====  ===========  =========  =======  ================================

Read as requirements on the other side:

- The PHY takes TX with at most 450 ps of its own, wire and setup included,
  after the edge, and needs no hold after it. Our TX outputs settle within
  1000 - 450 - 30 = 520 ps of the edge and do not change before it.
- The PHY's ``tx{L}_ready`` and the link partner's returns reach our pins
  within 500 ps of the edge and change no earlier than the edge itself.
  ``tx{L}_ready`` is not
  registered at the engine's pin and fans out to about 300 loads inside, so
  it has the least margin of all inputs.
- The AXI master's inputs to us arrive within 900 ps of the ``axi_clk``
  edge, and it takes our outputs with at most 900 ps of its own.
- Every port but the two clocks and the AXI4-Lite port has a
  ``BUFx2_ASAP7_75t_L`` beside its pin (1,512 in top run 12). The AXI4-Lite
  inputs meet hold buffers and its outputs synthesis buffers. A pin may see
  no more than the 5 fF and no weaker driver than the budgets assume, so a
  longer route on the chip needs a buffer next to our pin.

The link partner must also keep the two rules of the interface, section
Replay: it NAKs every flit that fails its check, also while an earlier NAK
is outstanding, since the engine has no replay timer, and it never sends an
ACK 3,840 or more numbers behind the newest flit it has taken. A PHY may hold
``tx{L}_ready`` low until it sees ``tx{L}_valid``. The AXI master may hold
one read and one write outstanding, word aligned, with ``s_axi_wstrb`` all
ones for the script store.

The committed mode SDCs find the reference register with ``at_mean_arrival``,
a procedure of the sign-off installation. The delivered ones name it
outright and read with the kit, the netlists and the views alone. ``make
release`` writes them with ``flow/write_handoff_sdc.tcl``: for each level,
mode and corner it reads the release's netlist, Liberty and SPEF in OpenROAD
with that corner alone, as sign-off times them, lets ``at_mean_arrival``
choose the register clock pin nearest the mean, and writes that pin in place
of the call. The nearest register is a different one at each corner, so each
file holds three pins and takes the one that the Tcl variable ``corner``
names. Set it before reading the file, one corner a session:

.. code-block:: tcl

   set corner SS
   read_sdc tgen_top.func.sdc

A file read without ``corner`` set to SS, TT or FF stops with an error. A
sign-off run gives its corner as ``SIGNOFF_CORNER``, which the files take
when ``corner`` is not set. These are the pins that sign-off chose on engine
run 7 after its recovery stage and top run 12 after its swap stage, in both
modes:

========  ===============  ======  ==============================================================
Clock     Level            Corner  Reference pin
========  ===============  ======  ==============================================================
core_clk  ``tgen_top``     SS      ``u_event_log.gen_engine_queue[2].u_queue.entry[104]_reg/CLK``
core_clk                   TT      ``u_event_log.kept[122]_reg/CLK``
core_clk                   FF      ``u_sequencer.request_wdata[13]_reg/CLK``
axi_clk   ``tgen_top``     SS      ``s_axi_rvalid_reg/CLK``
axi_clk                    TT      ``s_axi_rdata[5]_reg/CLK``
axi_clk                    FF      ``axi_reset_sync_reg/CLK``
core_clk  ``tgen_engine``  SS      ``u_issue.active_editors[13]_reg/CLK``
core_clk                   TT      ``flit5[126]_reg/CLK``
core_clk                   FF      ``flit5[98]_reg/CLK``
========  ===============  ======  ==============================================================

The engine's shift mode needs the Liberty that sign-off reads. Sign-off
times with its own copy of the sequential Liberty, in which each clock gate
(``ICGx*_ASAP7_75t_L``) lacks the condition ``when : "(ENA) + (!ENA * SE)"``
on its falling arc to ``GCLK``. With the kit's Liberty and ``scan_en`` held
at 1, 2,197 of the engine's 5,293 flops, those behind its clock gates, see
no rising clock edge in OpenSTA. The mean then counts the other 3,096 and
lies 2.65, 2.29 and 2.21 ps before sign-off's at SS, TT and FF, and the
paths into those flops go untimed (sta finds none into ``flit5[0]_reg``,
one of them). ``make release`` therefore reads a copy of the platform's
Liberty with that condition taken off (``build/release_liberty``, ten
arcs in each of the six sequential files), and an integrator must read the
clock gates the same way for shift mode. The script stops on any register
that its clock reaches and the mean leaves out. With sign-off's copy, the
script chose the pins above in all twelve sessions. The flow's own stages
still read the kit's Liberty, and time shift with the gates' SE pins held
at 0 where they need it.

``make release-sdc-check`` times every level, mode and corner twice: the
committed SDC in OpenROAD as sign-off reads it, and the delivered SDC in
sta with the kit and the views alone. It compares the worst setup and hold
slack through every port (559 on the engine, 1,628 on the top) and fails
on a difference over 0.1 ps. On engine run 7 after its recovery stage and
top run 12 after its swap stage, with sign-off's sequential Liberty, all
twelve sessions gave equal slacks to 0.000001 ps. ``make
release-sdc-check-fails`` moves the engine's SS pin of ``core_clk`` to its
latest register, about 31 ps after the mean, and passes only because the
comparison fails (33.3 ps apart in setup). A single pin chosen with all
three corners loaded would not serve: on the engine's functional SDC it
moved port slacks by up to 1.3 ps at SS and 0.35 ps at TT.

Scan
----

Eight chains run from ``scan_in[n]`` to ``scan_out[n]``. ``scan_en`` and
``test_mode`` are both high in shift and both low in functional use. In
shift both clock pins pulse together at 100 MHz, the clock gates are held
open by their test enable on ``scan_en``, and ``test_mode`` holds the reset
synchronizers released.

The top's own flops are stitched at the end of each chain
(``flow/top_stitch.tcl``). Chain ``n`` runs:

1. from ``scan_in[n]`` straight into chain ``n`` of ``u_engine_0``;
2. through chain ``n`` of ``u_engine_1``, ``u_engine_2`` and ``u_engine_3``
   in turn, as the RTL joins them;
3. through part ``n`` of the top's own scan flops, its ``core_clk`` flops
   first and its ``axi_clk`` flops after them, ordered by nearest neighbor
   back from ``scan_out[n]``;
4. to ``scan_out[n]``.

The top's 4,852 scan flops are cut into eight parts of equal count, in bands
across the longer side of their spread, so each part holds 606 or 607 flops.
A ``DLLx1`` lockup latch stands wherever a chain changes clock, on the clock
of the stage before it: one from the ``core_clk`` flops to the ``axi_clk``
flops, and one from the ``axi_clk`` flops to ``scan_out``, which counts as
``core_clk``. A part without ``axi_clk`` flops has neither. The number of
latches depends on how the 108 ``axi_clk`` flops fall into the parts, and
the stitch stage prints it. Top run 12 has eight.

With the chains of engine run 7 (661 flops in chains 0, 2 and 5 and 662 in
the others), the chains hold these flops, plus their latches:

=========  ======  ======  ======  ======  ======  ======  ======  ======
Chain      0       1       2       3       4       5       6       7
=========  ======  ======  ======  ======  ======  ======  ======  ======
Engines    2,644   2,648   2,644   2,648   2,648   2,644   2,648   2,648
Top        606     607     606     607     606     607     606     607
Total      3,250   3,255   3,250   3,255   3,254   3,251   3,254   3,255
=========  ======  ======  ======  ======  ======  ======  ======  ======

That is 26,024 scan flops in all. The scan flops have only
a QN output, so each flop inverts: a bit comes out of a chain inverted when
the chain has an odd number of flops. The latches do not invert. The order
of every chain, one element a line with the engines and latches in place,
is written to ``build/tgen_top/scan_chains.txt``. The gate-level flush
(``make top-scan-flush``) shifted all 26,024 flops of top run 12 after its
swap stage, on engine run 7 after its recovery stage, through in order, and
the reset check (``make top-reset-check``) passed on the same netlists.

Only the shift mode is signed off for test, at 100 MHz with 500 ps budgets
on ``scan_in`` and ``scan_out``. Capture, with ``scan_en`` low and
``test_mode`` high, is timed in neither mode, and no test patterns are
delivered.

Power
-----

==============  ============  ==================  ==========================================
Layer           Width (um)    Pitch of a VDD and  Use
                              VSS pair (um)
==============  ============  ==================  ==========================================
M1, M2          0.018         0.54                rails of the rows
M5              0.12          5.4                 straps over the cells and SRAMs (2.7 um
                                                  apart inside the engines)
M6              0.288         5.4                 straps over the top's cells; the engines'
                                                  supply pins
M7              0.544         5.4                 straps over the whole L, joining the
                                                  engines' M6 pins to M8
M8, M9          2.0           10                  mesh under the bumps; M9 is the block's
                                                  supply pins
==============  ============  ==================  ==========================================

The chip's bumps are 16 um pads, VDD at (25 + 50i, 25 + 50j) um and VSS at
(50 + 50i, 50 + 50j) um in block coordinates, each over an M8 and an M9 strap
of its own net, and the M8 and M9 straps are centred on the pad centres.
Pads whose centre falls in the notch belong to the neighbor. The IR
analysis feeds each pad at five points 3.2 um apart along its M9 strap, 61
pads (34 VDD, 27 VSS) and 305 points in top run 12
(``signoff/tgen_top.bumps.toml``, which the power-grid stage writes), and
the chip's bumps must stand on those points for the drop below to hold.

=======================  ====================  =====================  ===========
Figure                   Top run 12            Engine run 7           Limit
=======================  ====================  =====================  ===========
Static drop, VDD         1.86% (13.0 mV)       0.35% (2.46 mV)        2.5% top,
                                                                      0.5% engine
Static drop, VSS         1.90% (13.3 mV)       0.43% (3.04 mV)
Power, workload run, TT  228.1 mW, with each   46.9 mW
                         engine at its own
                         46.9 mW
=======================  ====================  =====================  ===========

All figures are sign-off figures (top run 12 on the engine's recovery
stage, engine run 7 after its recovery stage). The drop
of a cell in an engine is the top's drop at the engine's pins plus the
engine's own. For IR the
SRAMs are taken at the specification's 3 mW for each ``fakeram_256x64`` and
``fakeram7_2048x39`` and 4 mW for each ``fakeram7_64x256``.

Timing views
------------

For timing the block as a cell, read ``tgen_top.lef`` and the Liberty of the
corner (``tgen_top_SS.lib``, ``_TT.lib``, ``_FF.lib``), and create the two
clocks on ``core_clk`` and ``axi_clk`` as ``tgen_top.views.sdc`` does. Each
model was written in a session with that corner alone, on the engine's model
of the same corner, with the block's trees propagated, so its arcs count from
the clock pins and include the insertion. The models carry no derate and no
uncertainty, which the chip applies itself, and no power. At each clock pin
the model gives the tree as ``min_clock_tree_path`` and
``max_clock_tree_path`` (top run 12 after its swap stage):

===========  =====================  =====================  =====================
Clock pin    SS                     TT                     FF
===========  =====================  =====================  =====================
core_clk     224.6 to 276.7 ps      172.9 to 214.8 ps      139.9 to 179.0 ps
axi_clk      451.1 to 475.1 ps      333.3 to 353.3 ps      262.9 to 281.5 ps
===========  =====================  =====================  =====================

For a look inside, read the top netlist with the engine netlist, the top's
SPEF and then the engine's SPEF under each engine's instance path, in that
order, as ``flow/flat_timing.tcl`` and ``flow/clock_skew.tcl`` do. A SPEF read
at the top after the engines would drop the engine side of every net that
crosses an engine's pins. The three SPEF files of a level hold the same
parasitics, since ASAP7 has one set of extraction rules. The delivered mode SDCs (``tgen_top.func.sdc``, ``tgen_top.shift.sdc``)
name their reference pins outright and read with the kit and the views
(see Port budgets).

The SRAMs' Liberty is characterized at the typical corner only. The mode
SDCs derate the SRAM cells by 10%, and the views do not, so every figure that
rests on SRAM timing is an estimate.

The engine's timing views
-------------------------

The top's sign-off times each engine by the engine's Liberty of the corner
(``tgen_engine_SS.lib``, ``_TT.lib``, ``_FF.lib``), under the top's on-chip
variation of 0.95 and 1.05 on cells and nets. The views of release 1.0 were
written by the timer's model writer alone, and read the engines' port paths
up to 49 ps better than flat timing does. The top's derate reaches the
clock-to-output arcs, which it takes as cell delays (taking it off the
engine's cell gives the path to ``tx3_seq[8]`` 16.9 ps back at SS), and not
the setup and hold arcs, which are checks. The views have no
combinational arc. The model writer also ignores the derates of its session,
takes every pin with an ideal edge and writes each check as a single value.
Hierarchical minus flat slack for the worst pins of release 1.0 at SS, in
ps, split into its parts:

==================================  =====  ======  ======  ======  ======  =======  ====
Engine pin, check                   Total  Derate  Clock   Data    Clock   Output   Rest
                                                   slew    slew    entry   wire
==================================  =====  ======  ======  ======  ======  =======  ====
``u_engine_0/rx_nak[5]`` setup      +48.9  +17.7   -5.6    +34.1   +3.9    -        -1.2
``u_engine_1/tx_ready`` setup       +23.2  +23.9   -10.8   +3.7    +6.1    -        +0.3
``u_engine_3/cfg_valid`` hold       +19.2  +18.7   +10.3   -7.1    -5.3    -        +2.6
``u_engine_3/tx_data[209]`` setup   +41.0  0       +10.4   -       -5.3    +40.1    -4.2
``u_engine_3/tx_seq[8]`` setup      +17.5  0       +10.4   -       -5.3    +10.7    +1.7
==================================  =====  ======  ======  ======  ======  =======  ====

The derate is the engine's share of the check under the top's variation.
The clock slew at the engines' ``core_clk`` pins is 23 to 48 ps at SS, and
the data slew at ``u_engine_0/rx_nak[5]`` 226 ps, at the end of a long top
wire. The clock entry is the part of the engine's 1.9 kOhm entry wire that
the top's clock buffer sees as a lumped capacitance: through the view the
engines' registers get the clock later than flat. The output wire is the
engine's wire from its output driver to the pin (1.16 kOhm for
``tx_data[209]``), which flat timing puts between the driver and the top's
load. Paths from the top into the engines keep the same common clock path
in both readings, so clock reconvergence adds nothing.

``flow/engine_timing_model.tcl`` now writes the model writer's Liberty and
beside it a table of arcs, and ``flow/merge_timing_views.py`` merges the two
into the view. The hand-off of release 1.0 keeps its views until it is
written again. In the new views:

- Setup and hold arcs are tables of the clock slew at ``core_clk`` and the
  data slew at the pin, timed with the engine's share of the top's
  variation (late data and early clock for setup, the reverse for hold, and
  10% on the SRAMs).
- Clock-to-output arcs are tables of the clock slew and the load, with no
  derate, since the top derates them. The engine's output wire is added as
  a resistance in series with the load.
- Every arc is moved by the clock entry's offset, measured on top run 12 at
  the two clock slews that the top gives (3.6 to 6.1 ps at SS).

``make view-agreement`` (``flow/view_agreement.tcl``, ``flow/view_agreement.py``)
reads the worst setup and hold slack through every engine pin as the top's
sign-off reads it and flat, in both modes and at every corner, and fails on
any path more than 3 ps apart. Two kinds of path are left to flat timing,
which checks them at every corner:

- Hold launched by an engine's output, into the top or into the next
  engine. One Liberty file holds one clock-to-output delay a corner, and the
  views keep the late one, which setup needs. Flat, the early clock and data
  delays and the cells' smaller pin capacitances make these paths up to 22
  ps shorter than through the views (21.7 ps at SS, 17.9 at TT, 16.0 at FF).
  Engine 2's event output has the least flat hold, 1.1 ps at FF; through the
  views no hold at the engine pins reads under 10.4 ps there.
- Setup through an output whose engine wire is over 600 ohms (most TX data
  bits from 192 up, and six others): the top's delay calculation takes the
  wire in the table for a weaker driver, and these read up to 7.8 ps worse
  through the views than flat.

Hierarchical minus flat slack through the engine pins, worst of each group
in the functional mode (the shift mode reads the same), in ps:

============  ======  =================  =================
Pin group     Check   Release 1.0        New views
                      (SS, TT, FF)       (SS, TT, FF)
============  ======  =================  =================
tx_*          setup   +41.0 +37.4 +35.5  +5.0 +4.8 +4.5
tx_ready      setup   +26.6 +21.1 +18.6  -0.2 -0.1 +0.1
tx_ready      hold    +18.6 +11.5 +9.5   +1.5 +0.8 +0.5
rx_*          setup   +48.9 +41.1 +35.4  -0.2 -0.1 +0.1
rx_*          hold    +18.0 +10.8 -7.9   -0.5 -0.4 -0.3
cfg_*         setup   +42.7 +32.0 +27.2  +2.2 +1.9 +1.9
cfg_*         hold    +19.2 +11.4 +8.6   +1.0 +0.7 +0.5
script_*      setup   +40.9 +33.5 +28.3  +2.4 +2.4 +2.2
script_*      hold    +19.1 +11.4 +8.4   +0.6 -0.5 +0.3
stat_*        setup   +10.6 +6.5 +5.1    +3.3 +2.9 +2.7
evt_*         setup   +7.3 +3.4 +1.9     +1.4 +1.3 +1.3
scan_*        setup   +40.2 +33.7 +28.1  -0.4 +0.5 +0.7
scan_*        hold    +13.1 +8.1 +6.1    -0.2 -0.2 -0.2
core_rst_n    setup   +30.2 +22.3 +19.2  +0.1 -0.1 +0.1
core_rst_n    hold    +5.6 +3.0 +2.2     -0.3 -0.3 -0.2
============  ======  =================  =================

Paths kept for flat timing are left out of the table. The check still fails
on 66 setup paths of the functional mode (27 at SS, 23 at TT and 16 at FF,
and the same in shift), outputs of engines 1 and 3 (28 pins) whose wires are
210 to 600 ohms, which read 3.0 to 5.0 ps better through the views than flat,
among them ``u_engine_3/tx_seq[8]`` (+3.3 ps at SS) and
``u_engine_3/tx_data[98]`` (+5.0 ps).

Through each set of views and flat, the engines' port paths read at their
worst (functional mode, ps; the flat hold at FF is a path kept for flat
timing):

========  =================  =================  =================
Corner    Release 1.0        New views          Flat
          (setup, hold)      (setup, hold)      (setup, hold)
========  =================  =================  =================
SS        +23.9, +50.9       +7.4, +41.8        +6.4, +40.3
TT        +111.6, +34.9      +91.0, +30.6       +91.1, +29.9
FF        +155.7, +10.0      +137.4, +10.4      +137.4, +1.1
========  =================  =================  =================

Known limitations
-----------------

Function:

- A single running link with one-flit bursts sustains 8 flits in 11 cycles
  (186.2 Gb/s), not 256 Gb/s. Line rate is specified for bursts of four
  flits or more across links, since the script store serves one word a cycle
  to all four links.
- A configuration access has no time-out. The top waits for the engine's
  ``cfg_rvalid``, and the AXI access stays outstanding until it comes. Every
  engine register answers by design, and only a core reset ends an access
  that was not answered (with SLVERR).
- The engine has no replay timer and relies on the link partner's two rules
  above.

Sign-off leaves nothing open at either level: engine run 10 after its
recovery stage and top run 20 after its port-buffer stage on it end
``SIGNOFF PASS`` with ``signoff/pending`` empty.

Open outside sign-off:

- Flat timing of the top (``make flat-timing``, both levels' netlists and
  parasitics, top run 20 on engine run 10) passes every session, with
  little room on hold: 2.4 ps at TT (``tx0_ready`` into engine 0's TX data
  registers), 2.8 ps at FF (engine 3's event output into the event log)
  and 5.3 ps at SS. Setup at SS passes by 32.4 ps, inside engine 0, and
  the TX outputs of engines 1 and 3, which the engine's clock delay steps
  move later, reach the tx1 and tx3 ports with 67.9 and 62.6 ps.
- The top carries 2,651 hold buffers (top run 20), 108 of them before SRAM
  inputs.
- Capture mode is not timed and no test patterns exist (see Scan).
- The SRAMs have no GDS in the release, and their timing is typical only.

The memory set-up script
------------------------

The memory release we sign off against withdraws the 256x128 SRAM. The flow
never reads the installed kit directly. ``flow/platform.sh`` (``make
platform``) builds a run-time platform from it under ``build/platform/``, and
every stage reads that copy. It reads from ``$FLOW_HOME/platforms/asap7``:

==========================================  ==========================================
Read from the kit                           Written to ``build/platform/``
==========================================  ==========================================
``lef/asap7_tech_1x_201209.lef``, the LVT   ``lef/``
and SLVT cell LEFs
(``asap7sc7p5t_28_{L,SL}_1x_220121a.lef``)
``gds/asap7sc7p5t_28_{L,SL}_220121a.gds``   ``gds/``
``lib/NLDM/``: AO, INVBUF, OA and SIMPLE    ``lib/``, unpacked
at SS, TT and FF for LVT and SLVT (gzip),
and SEQ
LEF and Liberty of ``fakeram_256x64``,      ``lef/``, ``lib/``
``fakeram7_64x256``, ``fakeram7_2048x39``
``KLayout/asap7.lyt``, ``asap7.lyp``,       ``klayout/``
``drc/asap7.lydrc``
``rcx_patterns.rules``, ``setRC.tcl``,      ``openroad/`` (as ``layer_rc.tcl`` and
``openRoad/make_tracks.tcl``                ``tracks.tcl``)
(nothing)                                   ``macros.txt``: size, voltage, temperature
                                            of each SRAM view
(nothing)                                   ``manifest.sha256`` of every file
==========================================  ==========================================

The withdrawn SRAM is left out by construction: the script copies the views
of the three SRAMs that the design uses, by name, and no others. It then
searches the whole copy for ``fakeram_256x128`` and fails if the name appears
in any file. It also fails unless each SRAM Liberty is the single typical
view (0.7 V, 25 C, one set of operating conditions), which it records as
typical-only in ``macros.txt``. The platform is rebuilt whenever the script,
a kit file or a tool version changes.

Further stops lie behind it. Synthesis fails on any source that names
``fakeram_256x128`` outside a comment, the floorplans of both levels fail on
an instance of it, the layout checks look for it in each level's final
database and netlist, and the release manifest looks for it in every
delivered file. The build is seen to stop in the engine's sign-off of
engine run 7, in its ``faults`` check. The item ``withdrawn_macro`` plants
``tests/faults/withdrawn_macro.patch``, which builds the replay store's
slice on ``fakeram_256x128``, in a copy of the project, runs
``make synth-engine``, and passed because the command "exited with 2 and
printed 'fakeram_256x128, which is withdrawn'". In CI,
``make withdrawn-macro-check`` passes only when synthesis and the engine
floorplan both refuse ``tests/cases/withdrawn_macro.sv`` for that reason.
Outside CI, ``make top-withdrawn-macro-check`` does the same for the top
floorplan. The sign-off command's fault check does not apply to the top.
