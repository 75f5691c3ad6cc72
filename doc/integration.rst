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
two pins comes out of those paths' slack, which we have not measured. In
shift both pins pulse together at 100 MHz, with the divider bypassed.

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
enters a two-flop synchronizer on its own clock (``u_core_reset_sync``,
``u_axi_reset_sync``), which asserts and releases on that clock, so the logic
enters and leaves reset on the third edge of its clock after the pin
changes, and the engines one core edge later. The synchronizer flops are not
on the scan chains.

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
parasitics, since ASAP7 has one set of extraction rules. The mode SDCs
(``tgen_top.func.sdc``, ``tgen_top.shift.sdc``) take their port budgets from
``at_mean_arrival``, a procedure of the sign-off command's
``/opt/signoff/sdc.tcl``, so they need that file to read.

The SRAMs' Liberty is characterized at the typical corner only. The mode
SDCs derate the SRAM cells by 10%, and the views do not, so every figure that
rests on SRAM timing is an estimate.

Known limitations
-----------------

Function:

- A single running link with one-flit bursts reached 186.98 Gb/s in the
  bench, not 256 Gb/s. Line rate is specified for bursts of four flits or
  more across links, since the script store serves one word a cycle to all
  four links.
- A configuration access has no time-out. The top waits for the engine's
  ``cfg_rvalid``, and the AXI access stays outstanding until it comes. Every
  engine register answers by design, and only a core reset ends an access
  that was not answered (with SLVERR).
- The engine has no replay timer and relies on the link partner's two rules
  above.

Sign-off leaves nothing open at either level: engine run 7 after its
recovery stage and top run 12 after its swap stage on it end ``SIGNOFF
PASS`` with ``signoff/pending`` empty.

Open outside sign-off:

- Flat timing of the top (``make flat-timing``, both levels' netlists and
  parasitics) passes all six sessions, with little room: setup at SS in the
  functional mode by 6.4 ps (engine 3's TX outputs into the tx3 ports) and
  hold at FF by 1.1 ps (engine 2's event output into the event log). The
  engine's views carry no derate on the engine's own clock insertion and
  data paths, so timed through the views, as the chip will, the top reads
  its port paths through the engines 13 to 18 ps better than flat.
- The top's useful skew: engines 1 and 3 are clocked one delay step (about
  31 ps at SS) and, since the swap stage, about 12 ps more after engines 0
  and 2, to give the port feeds into them their setup. Their outputs give
  that up (engine 3's into the tx3 ports at +6.4 ps flat).
- The top carries 7,451 hold buffers (in run 12, 5,891 sat in chains that
  no end needs). The engine carries 4,347 after its recovery stage, which
  kept 12 ps on every path through a removed buffer.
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
