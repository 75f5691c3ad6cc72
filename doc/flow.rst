Implementation flow
===================

The engine and the top are built by our own Yosys and OpenROAD scripts in
``flow/``, one script per stage, each writing a database that the next one
reads. ``make`` runs them in order. A stage reruns when the content of one of
its inputs changes (script, settings, constraints, previous database,
platform or tool version), not when a file is only touched: each stage keeps
a stamp with a hash of its inputs under ``build/``. Every stage runs four
threads (detailed routing eight) on the cores named by ``CPUS`` (default
``0-14``), so that a stage repeats exactly.

OpenROAD runs with address-space randomization off (``setarch -R``, in the
Makefile's ``OPENROAD``). With it on, the top's repair stage gave two
outcomes on one placement: in five runs (the signed-off build, a build from
a clean checkout and three trials) it mirrored 14,342 cells three times and
14,341 twice (the cell ``_34158_`` came out ``FN`` or ``N``), and every later
stage of the top follows the outcome; the clean-checkout build took the one
that was not signed off. With it off, three runs in two checkouts gave
14,342, a database equal byte for byte to the signed-off one. The engine's
detailed placement gave the same database in four runs without and three
with it. The cause is inferred from these runs, not read in the tool's
source: the mirroring step visits cells in an order that follows memory
addresses.

Platform
--------

``make platform`` runs ``flow/platform.sh``, which copies the installed ASAP7
platform into ``build/platform/``: the technology LEF, the LVT and SLVT cell
LEFs, GDS and Liberty (slow, typical and fast), the LEF and Liberty of the
three SRAMs that the design uses, the KLayout set-up and the extraction rules.
The 256x128 SRAM is withdrawn from the memory release, so none of its views
is copied, and the script fails if its name appears anywhere in the copy.
Synthesis and the floorplan also stop with an error on any instance of it.
``make withdrawn-macro-check`` shows this on ``tests/cases/withdrawn_macro.sv``
and passes only when both steps refuse it for that reason.

The SRAM Liberty files are characterized at the typical corner only (0.7 V,
25 C), which the script checks and records in ``build/platform/macros.txt``.
The flow reads the same view at every corner, and the SDCs put a 10% derate on
the SRAM cells. Every figure that depends on SRAM timing is therefore an
estimate.

Synthesis
---------

``flow/synth.tcl`` runs once per level. ``make synth-engine`` synthesizes the
engine alone, and ``make synth-top`` the top with ``tgen_engine`` as a black
box, since the engine is hardened. The main settings are:

- ``read_slang`` elaborates all of ``rtl/``, flat, with state encodings kept
  as written (``-nofsm``).
- Nets are split to bits and each flop is renamed after its output
  (``splitnets``, ``rename -wire``) before ``dfflibmap``, so that flops keep
  their RTL names (``count[3]_reg``) through the flow and into scan.
- Flops map to ``DFFHQNx*``, whose scan twin is ``SDFH``. ``DFFHQx4`` has no
  scan twin and is barred.
- Carry chains map to Kogge-Stone prefix trees. With the default ripple carry
  the 32-bit field-editor counters had 30 logic levels.
- Logic maps to LVT only. SLVT is brought in later by the placer's repair, on
  the paths that need it, which keeps it far below the specification's 28% of
  cells.
- ABC maps for delay with ``map -D 500``, half the period. ABC sees no wire,
  load or derate, and at a target of the full period it rebuilt the 32-bit
  field-editor adders 38 gates deep to save area. ABC's library timing
  commands (``stime``, ``&nf``, ``upsize``) abort on the ASAP7 Liberty in this
  build, so buffering and sizing are left to OpenROAD.
- SRAMs and clock gates are instantiated through their wrappers and read as
  Liberty black boxes; nothing is inferred.

The netlist goes to ``build/synth/``, and the log ends with the cell count.

Constraints
-----------

``constraints/`` has one SDC per level and mode, arranged by clock and
interface, with times in ps and capacitances in fF:

=========================  ==================================================
File                       Use
=========================  ==================================================
``tgen_engine.func.sdc``   functional mode, ``scan_en`` = 0
``tgen_engine.shift.sdc``  scan shift, ``scan_en`` = 1, 10 ns clock
``tgen_engine.flow.sdc``   the flow: functional mode with ``scan_en`` free
``tgen_engine.views.sdc``  the engine's timing views: the clock alone
``tgen_top.func.sdc``      functional mode, ``scan_en`` = ``test_mode`` = 0
``tgen_top.shift.sdc``     scan shift, both clocks at 10 ns
``tgen_top.flow.sdc``      the flow: ``scan_en`` and ``test_mode`` free
=========================  ==================================================

The flow SDCs leave the test inputs free so that repair sees the shift paths
and the clock gates' test enable too. Sign-off holds them by case analysis in
each mode. Port budgets count from the mean clock arrival
(``at_mean_arrival``). Inputs are driven by ``BUFx2_ASAP7_75t_L``. The
engine's outputs are loaded as the longest route at the top, about 255 um
for link 1's TX bus on the top floorplan (182 um down past engine 0 and 73 um
across to its pins), taken at M6's 0.176 fF/um (the larger of M6 and M7 in
the platform's RC values) plus the top's 5 fF port load, which gives 50 fF. The views SDC has
no driving cell, since ``write_timing_model`` would count the clock port's
driver into every arc. ``flow/signoff_snippets.toml.txt`` repeats the drivers,
loads and budgets as ``[[timing.port]]`` entries for the sign-off
configuration.

Engine stages
-------------

====================  ==============================  ==========================================
Target                Script                          Work
====================  ==============================  ==========================================
engine-floorplan      ``engine_floorplan.tcl``        outline, SRAMs, keep-outs, pins, taps
engine-scan           ``engine_scan.tcl``             ``DFFHQN`` to ``SDFH``, SE on ``scan_en``
engine-power          ``engine_power.tcl``            M1/M2 rails, M5/M6 straps, SRAM vias
engine-place          ``engine_place.tcl``            port buffers, fanout trees, placement
engine-stitch         ``engine_stitch.tcl``           eight scan chains by location
engine-repair         ``engine_repair.tcl``           slew and capacitance, then setup at SS
engine-detail         ``engine_detail.tcl``           legalization and the figures
engine-cts            ``engine_cts.tcl``,             clock tree, SRAM clocks, the chains
                      ``engine_restitch.tcl``         again in the tree's order, setup and
                                                      hold repair at SS and FF
engine-global_route   ``engine_global_route.tcl``     global routing, repair on its parasitics
engine-route          ``engine_route.tcl``            detailed routing
engine-final          ``engine_final.tcl``            fill, final database, timing on
                                                      extracted parasitics
engine-gds            KLayout, ``def2stream.py``      GDS of the final DEF
engine-image          ``engine_image.tcl``            picture of the routed engine
engine-views          ``engine_abstract.tcl``,        abstract LEF, netlist, SDC, and Liberty
                      ``engine_timing_model.tcl``     and SPEF at SS, TT and FF, read by the
                                                      top's stages up to its ECO stage
engine-eco            ``engine_eco.tcl``              threshold swaps on the port paths, no
                                                      cell or wire moved
engine-recover        ``engine_hold_slack.tcl``,      hold buffers that no path needs removed,
                      ``engine_recover.tcl``          their nets rerouted
engine-handoff        ``engine_abstract.tcl``,        GDS, netlist, abstract, Liberty and SPEF
                      ``engine_timing_model.tcl``     of the recovered database, read by the
                                                      top's last stages and sign-off
====================  ==============================  ==========================================

Settings are in ``flow/engine_settings.tcl``, by stage. Signals and clocks
route on M2 to M5, and nothing of the engine's routing goes above M5. The
placer runs timing- and routability-driven at a target density of 0.65.

The scan stage replaces each ``DFFHQN`` by the ``SDFH`` of the same drive
through ``odb``, keeps its name and nets, and ties SE to ``scan_en``. SI stays
open. The chains are stitched by location after global placement, by the
stitch stage between ``place`` and ``repair`` (see Engine back end). The CI
checks run on the placed database, before stitching, and let the open scan
inputs through as unconstrained, and nothing else.

Every port gets a buffer before placement (``BUFx2`` at inputs, ``BUFx6f``
at outputs), so that each TX bit leaves its output register through one
strong driver. Fanout trees are built before placement
(``repair_design -pre_placement``). Without them, the placer's own repair
turned the 5,300 scan enables into a chain of about 40 buffers.

Engine floorplan
----------------

The outline follows from the starting utilization of 54%. The cell area is
the synthesized area with every flop counted at the size of its scan flop,
and the SRAM area is 4 x 702 um2 + 1 x 1,556 um2 = 4,365 um2. The core area is
their sum divided by 0.54.

The width is set by the replay store. Its four 16.72 x 42 um slices sit side
by side across the south half as two mirrored pairs. In each pair the west
slice is mirrored (MY) so that its pins face east, and the east slice is
upright so that its pins face west, which puts both pin edges on one shared
channel of 12 um. Inside the 12 um, 2 um halos on both sides leave 8 um of
rows for the read registers and the hold buffers that the SRAM inputs need.
The two pairs meet back to back with 4 um between them, which their halos
fill. The core is therefore 4 x 16.72 + 2 x 12 + 4 = 94.9 um wide (after
rounding to the 0.054 um site), and the height follows from the area. The
SRAMs carry no pins on their backs, so the outer slices sit on the core's
west and east edges. At the first full-size synthesis the cells came to
about 4,040 um2 with scan flops, so the core is (4,040 + 4,365) / 0.54 =
15,560 um2, or 94.9 x 164.2 um, and the die 97.1 x 166.3 um.

The replay store starts 15.1 um above the south edge of the core. That band
holds the output stage and its skid buffer under the replay store, next to
the TX pins, and is tall enough for rows with their own taps. The template
store (33.25 x 46.8 um) sits in the north-west corner, mirrored so that its
pins face east toward I0 and the credit inputs, with the feeds arriving on the
north edge above it. Its 256 read and 256 write pins fill the M4 tracks in
front of its pin edge, so a placement keep-out covers that band, 2 um of halo
and 4 um beyond, over the full height of the SRAM. The rows beside it start
after the keep-out.

Each SRAM origin lies on a 2.16 um grid, which is 8 rows of 0.27 um and 45 M4
tracks of 0.048 um, so every SRAM pin is centred on an M4 track. The die is
the core plus 1.08 um (4 rows) on each side for the pins.

Pins are placed in order by script, centred on M5 tracks on the north and
south edges and on M4 tracks on the east edge. TX is on the south edge, with
``tx_data[0]`` in the west as in the replay slices, and the sideband and
``tx_ready`` in the middle. On the east edge, ACK and NAK enter low, just
above the replay store and its control, and credits enter high, beside I0.
The top feeds, ``core_clk``, ``core_rst_n`` and the scan ports are on the
north edge. Taps stand 25 um apart, and the halos cut the rows around the
SRAMs.

Power grid
----------

Rails on M1 and M2 follow the rows, and straps run on M5 (0.12 um, vertical)
and M6 (0.288 um, horizontal), each pair of VDD and VSS on a 5.4 um pitch. The
M6 straps are the engine's supply pins, which the top joins with M7 straps.
The SRAMs' supply pins are M4 stripes, which the M5 straps cross and join
with vias. M7 and above are left to the top, apart from nothing: the engine
has no shape there. ``check_power_grid`` runs on both nets at the end of the
stage.

Engine back end
---------------

The stages after detailed placement take the engine to a routed, filled
database and its GDS. They repair at SS and FF in one session (setup at SS,
hold at both), with the port budgets counted from the built tree's mean
arrival. The scan chain figures below come from back-end run 2, and those of
the clock tree and routing from run 6, whose run record is "Engine: routed to
GDS".

Scan chains
~~~~~~~~~~~

The stitch stage runs after global placement and joins every scan flop into
eight chains on ``scan_in[7:0]`` and ``scan_out[7:0]``. The flops are sorted
by x and cut into eight columns of equal count, chain 0 in the west. Each
chain runs south through the west half of its column and back north through
the east half, as a snake through bands of 10 rows, so that both of its ends
lie near the scan ports on the north edge. ``scan_in[n]`` enters through a
``BUFx2`` of its own, each QN drives the next SI, and the last QN takes the
place of the constant that the RTL ties to ``scan_out[n]``, at the input of
the port's output buffer. No lockup latch is needed, since the engine has one
clock, and the top chains the engines.

The tree stage stitches the chains again once the tree is built, before
hold repair, in the tree's order. A scan step between two clock leaves, or
between the registers of two clock gates, reads the skew between them, and
the tree gives gated and ungated registers separate branches from the clock
port with no common path to credit. In release 1.0, whose chains followed
placement alone, every scan pair that missed hold before repair missed it on
skew, and the scan inputs took 3,470 of the engine's 4,347 hold cells. The
new order takes the flops a gate group at a time (the clock gate above the
leaf, or ``core_clk``), the groups from west to east by their centres, the
leaves of a group in a snake through bands of 30 rows, and the flops of a
leaf nearest first. The chains keep their ports and lengths (661 and 662
flops), and change leaf 517 times, 8 of them between gate groups, against
2,789 and 1,216 before. The new order is written to
``build/tgen_engine/scan_chains_cts.txt``, with each flop's leaf and group.
The shift clock runs at 100 MHz, so the longer steps between leaves cost no
setup.

Hold repair at the tree and at global route may use the delay cells
``HB1xp67`` to ``HB4xp67``, which the platform bars to ease congestion. One
``HB4xp67`` gives 26 to 33 ps at FF in 0.10 um2, where release 1.0 chained
``BUFx2`` cells of 12 ps and 0.07 um2 each.

The SDFH flops have only QN, so every flop inverts. A bit shifted in at
``scan_in[n]`` reaches ``scan_out[n]`` after as many clocks as the chain has
flops, inverted if that count is odd. The stage writes the order to
``build/tgen_engine/scan_chains.txt`` for the scan shift simulation, one flop
a line with its chain and its position (0 next to ``scan_in``), under its
name in the database.

========================  ===============================
Figure                    Back-end run 2
========================  ===============================
Scan flops                5,067
Flops per chain           633 (chains 0, 1, 3, 4, 6) or
                          634 (chains 2, 5, 7)
Chain length              0.96 to 1.20 mm, about 1.8 um
                          between flops
Longest step              62 um, across the replay store
========================  ===============================

Clock tree
~~~~~~~~~~

``clock_tree_synthesis`` builds the tree of ``BUFx12`` alone, with its wires
estimated at the RC of M5 (``set_wire_rc -clock -layer M5``), on which it is
routed. The platform's own estimate for clock wires is 51 ohm/um, where M5 has
19.

The SRAM clocks are set by hand. The template store shares its clock gate
(I1) with eight registers, and on that net the tree builder would give it a
macro tree of its own, well ahead of the registers. Its clock pin is
therefore taken off before the tree and given a copy of its gate
(``sram_clock_gate_0``, on the same ENA and SE) afterwards. The replay
store's gate clocks the four slices and nothing else, so they stay on it.
Each of the two gates is then moved to the net of the ungated tree that
brings its SRAMs nearest 50 ps ahead of the registers' mean arrival at SS.
The SRAM inputs need 50 ps of hold, and with that lead most of them meet it
without buffers. The read data comes 218 ps after the SRAM clock (196 ps with
the early derate), so the lead costs no hold at the registers that take it.
The SRAM inputs lose the same 50 ps of setup.

Port budgets follow the tree. Once the tree is built, the stage sets
``::clock_tree_built`` and reads the flow SDC again, so that every port
budget counts from the register nearest the mean arrival. It then repairs
setup, and hold at SS and FF with a margin of 6 ps. That margin covers the
4 to 6 ps by which hold inside a block reads worse in flat timing at the top.
Hold repair uses LVT buffers only, and runs twice with a legalization after
each, since legalization also moves the tree's cells.

The clock figures are taken at the tree, on estimated parasitics. The mean
at SS is the SRAM target that the stage printed plus the 50 ps lead.

=================================  ======================================
Figure                             Back-end run 6
=================================  ======================================
Insertion at the registers, SS     299.9 ps mean, 357.6 ps latest
Insertion at the registers, FF     207.0 ps latest
SRAM clock pins, SS                252.4 to 273.6 ps for 249.9 ps
Hold buffers                       2,396, of which 95 before SRAM inputs
=================================  ======================================

Routing and the final database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Signals and clocks are routed on M2 to M5, with M1 used only for pin access
and the tree on M4 and M5. Global routing runs with a 25% resource
reduction on every layer. It fails on any overflow, which stops the flow
there. The stage then repairs slew, setup and hold on the routes' parasitics,
rerouting only the nets that moved, and repairs slew once more at the end,
since the nets rerouted around hold buffers left some ``scan_en`` branches
over their limit. ASAP7 has no antenna rules, so there is no antenna repair.

Detailed routing runs on eight threads, and the stage fails if any violation
remains, keeping the database under ``route_violations.odb`` for a look. The
final stage fills every gap in the rows with ``FILLER`` and ``FILLERxp5``
cells of both flavours (the rows of the SLVT cells need their own), and
writes ``final.odb``, ``final.def``, ``final.v`` and ``final.sdc`` before it
extracts parasitics, since extraction drops the router's patches. It then
reports timing on the extracted parasitics, read once for each corner, in
the flow mode and in the functional mode.

``make engine-gds`` streams ``final.def`` with KLayout through the flow's
``def2stream.py``, merging the cells' GDS. KLayout finds the LEF files that a
``.lyt`` names relative to the DEF's folder, and a stream without them
loses its vias with only a warning, so ``build/tgen_engine/klayout.lyt`` is
a copy of the platform's file with the LEF paths written in full. The
platform has no GDS of the SRAMs, which stay empty cells.

=================================  ========================================
Figure                             Back-end run 6
=================================  ========================================
Global route overflow              0 (M3 the fullest at 45.1%, 259,821 um)
Global route, setup SS / hold FF   -41.9 ps / -16.5 ps before its repair,
                                   -2.4 ps / +7.8 ps after
Detailed route violations          9,533 after the first pass, 0 at the
                                   end (44 min on eight threads)
Wire after detailed routing        205,448 um, 315,708 vias
Setup at SS, extracted             +15.5 ps
Hold at SS / FF, extracted         +10.5 ps / +0.8 ps
Cells, final                       30,695 (4,580.4 um2), SLVT 0.8%,
                                   utilization 59.2%
Sign-off, setup SS / hold FF       +7.1 ps / +2.1 ps
Sign-off, clock latency and skew   262 ps and 49 ps at SS
Sign-off DRC violations            0
=================================  ========================================

Stages after the final database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two stages work on the routed engine after the views for the top are
written, and the engine's hand-off comes from the second. The ECO stage
swaps the cells of the port paths that flat timing of the top reads short to
the SLVT cell of the same layout, so that no cell moves and no wire changes.

The recovery stage removes hold buffers that no path needs. Hold repair
before routing works to a margin of 16 ps, so that extracted hold keeps
room for the flat reading, and after extraction many chains have more than
they need. One session for each corner and sign-off mode writes every hold
buffer's delay and the worst hold slack through it
(``engine_hold_slack.tcl``). In shift mode the clock gates' SE pins are held
at 0 in those sessions, since OpenSTA passes no clock edge through a gate
whose SE is held at 1. ``engine_recover.tcl`` then takes the buffers in order
of delay, shortest first, and removes one while the buffer and every hold
buffer before and after it on its chain keep at least 12 ps in every
session, after the delays of all the buffers removed so far. Buffers on a
path from or to a port stay, because the top judges those paths against its
own clock. Each removed buffer's loads move onto its input net, and the
joined nets are routed again by an incremental global route and a detailed
route of the block. The router treats the whole block again, so that stage
takes about as long as the first detailed route.

The abstract of the recovered database must equal the one that the top was
placed and routed against, or the hand-off stops. So the top's stages up to
its own ECO stage keep their inputs, and only its swap, final and GDS
stages read the new hand-off.

Views for the top
-----------------

``make engine-views`` writes ``build/tgen_engine/views/`` from the routed
database. The abstract LEF has the pins as placed, the M6 straps as supply
pins, and one obstruction a layer over the whole block on M1 to M5. M6
between the straps and all of M7 stay open, so that the top can route the TX
buses of engines 1 and 3 over engines 0 and 2. The Liberty models and the
SPEF are written one corner per session, since a session with several
corners gives the fast model the slow clock-to-output. Each session reads
the views SDC, which has no driving cell, propagates the clock, and extracts
the parasitics. ASAP7 has a single set of extraction rules, so the three
SPEF files agree. The netlist and SDC are copies of ``final.v`` and
``final.sdc``.

Top back end
------------

The top follows the engine's stages from its floorplan to a routed, filled
database and its GDS, on the engine's views (abstract LEF, Liberty at SS and
FF) and the engine's GDS. ``flow/top.mk`` runs them, each reading the
database of the one before, and the settings are in ``flow/top_settings.tcl``.

====================  ==============================  ==========================================
Target                Script                          Work
====================  ==============================  ==========================================
top-floorplan         ``top_floorplan.tcl``,          outline, engines, SRAMs, pins, taps, and
                      ``top_scan.tcl``                ``DFFHQN`` to ``SDFH`` with SE on
                                                      ``scan_en``
top-pdn               ``top_pdn.tcl``                 grid from the rails to the M9 mesh
top-place             ``top_place.tcl``,              placement, the chains stitched by
                      ``top_stitch.tcl``              location, repair at SS
top-cts               ``top_cts.tcl``                 clock trees, engines and SRAMs on them,
                                                      setup and hold repair at SS and FF
top-global_route      ``top_global_route.tcl``        global routing, repair on its parasitics
top-route             ``top_route.tcl``               detailed routing
top-eco               ``top_eco.tcl``                 changes on the routed database that need
                                                      no new routing
top-recover           ``top_hold_slack.tcl``,         hold cells that no path needs removed,
                      ``top_recover.tcl``             their nets rerouted
top-final             ``top_final.tcl``               fill, final database, SPEF per corner,
                                                      timing on extracted parasitics
top-gds               KLayout, ``def2stream.py``      GDS with the engine's GDS merged
top-image             ``top_image.tcl``,              pictures of the placed and the routed top
                      ``top_final_image.tcl``
top-views             ``top_abstract.tcl``,           abstract LEF, netlist, SDC, and Liberty
                      ``top_timing_model.tcl``        and SPEF at SS, TT and FF
====================  ==============================  ==========================================

The eco stage renames every net that shares an instance's name. The delay
steps that ``top_cts.tcl`` puts at a branch's root are named as their output
nets, and ``write_verilog`` then gives a wire and an instance the same name,
which Icarus and Verilator reject, while a SPEF reader takes the net's nodes
(``NET:NODE``) for the instance's pins and leaves the net without
parasitics. The stage changes no geometry.

The recovery stage removes the hold cells that no path needs, as the
engine's does. The hold cells are the ``holdN`` buffers and the lockup hold
repair's ``scan_lockup_C_P_hold_R_S``; the lockup latches stay, and so does
a cell that drives a port, whose net carries the port's name. One session
for each corner and sign-off mode writes every hold cell's delay and the
worst hold slack through it (``top_hold_slack.tcl``), flat, on the ECO
database's netlist and SPEF and the engine's netlist and SPEF. The port
paths have to be read flat, since the engines' views read them differently.
The top's own paths read the same flat as on the top's constraints with the
engines' views: on release 1.0's ECO database at FF in functional mode, the
6,478 cells off port paths agreed to 0.01 ps, while 515 of the 979 on port
paths differed by more, by up to 10.7 ps. So one flat session a corner and
mode does the work of two, in about three minutes and 2 GB. A cell goes,
shortest delay first, while every path through it keeps 10 ps after the
delays of the cells already removed on it. The joined nets are routed again
as in the engine's stage, with the ECO stage's halo along the notch. The
stage stops on any detailed route violation and on any other cell that moved
or changed (``make top-recover``).

On release 1.0's ECO database the stage removed 5,034 of the 7,457 hold
cells (367 um2), joined 4,810 nets and routed the block in 100 minutes on
eight threads with no violation left. Hold then failed flat on three AXI
inputs into their registers (``s_axi_wdata[21]``: -9.9 ps at SS, -13.0 ps
at FF). The count leaves out what a removal takes from the cells that stay:
on that path the kept ``hold15834`` and the ``AO21`` behind it came 33 ps
faster at SS once the cells after them were gone, beyond the 140 ps of the
removed cells. Until the count covers that, the final stage reads the ECO
database, and the recovery stage is not on the way to the final top.

The views for the chip follow the engine's: the abstract keeps the pins and
the M9 supply pins that the tool writes, and blocks M1 to M8 over the L
with two rectangles a layer, so that the notch stays open. Each timing model
is written in a session with one corner, on that corner's engine view, from
an SDC with the two clocks alone.

A development run can take the engine from elsewhere with
``TOP_ENGINE_VIEWS=DIR`` (its GDS is then ``DIR/../final.gds``) and write to
a build folder of its own with ``TOP=DIR``.

Scan chains
~~~~~~~~~~~

Every top flop but the six of the reset synchronizers becomes an ``SDFH``
at the end of the floorplan. The synchronizers are found from the reset
ports (the flop that a reset port reaches, then each flop behind the last
one inside the same synchronizer: four in ``u_core_reset_sync``, two in
``u_axi_reset_sync``), stay ``DFFHQN`` and are on no chain, so no chain can
end on a first stage. The
top has no clock gate of its own, and the stage fails if one has its test
enable elsewhere than on ``scan_en``.

The RTL already joins each of the eight chains from ``scan_in[n]`` through
``u_engine_0`` to ``u_engine_3`` and on to ``scan_out[n]``. This leaves five
gaps a chain: port to engine 0, engine to engine three times, and engine 3
to the port. After global placement each top flop goes to the gap whose
path it lengthens least (taking the mean ends of the eight chains), and each
gap's flops are cut into eight parts of equal count, in bands across the
longer side of their spread. A part is ordered by nearest neighbour from the
gap's start, the last gap backward from ``scan_out`` so that its last flop
lies nearest the port. Buffers that the placer's repair put on a gap are
taken out first.

The 108 scan flops on ``axi_clk`` come after the ``core_clk`` flops of their
part, so a chain changes clock at most twice in a gap. At each change a
``DLLx1`` lockup latch is inserted, on the clock of the stage before it
(the engines and ``scan_out`` count as ``core_clk``). The ``scan_in`` port
is no clock domain, so a chain's first flop takes it directly: a latch
there closed on a late ``core_clk`` leaf and missed hold against the port
by up to 273 ps in the first development run. It is transparent while
that clock is low, so the next domain gets half a cycle of hold. The order
goes to ``scan_chains.txt`` in the build folder, one element a line, with
the engines and the latches in their places. The chains invert as the
engine's do.

Clock trees
~~~~~~~~~~~

The engines, the SRAMs and the lockup latches are taken off the clock nets
before ``clock_tree_synthesis`` builds the register trees of both clocks
(``BUFx12`` only). The tree builder takes no latch for a sink, and would
put the engines and SRAMs on one macro tree of their own. Each engine then
gets a ``BUFx12`` beside its clock pin, fed from the port, with repeaters on
the long wires. Each latch goes on the leaf net of its clock's tree whose
driver lies nearest.

The tree's wires are estimated at the RC of M4. The tree of top run 6 was
built on M6's, and its ``core_clk`` registers came out 46 ps later at
global routing than estimated, while those of ``axi_clk``, whose branch is
mostly delay steps, moved by 7 ps. The same tree estimated with each
layer's RC gave these means at SS:

=================  ============  ============
Clock wires        ``core_clk``  ``axi_clk``
=================  ============  ============
M6 estimate        507.7 ps      518.0 ps
M5 estimate        528.6 ps      517.7 ps
M4 estimate        548.0 ps      519.2 ps
Global routes      553.8 ps      525.5 ps
=================  ============  ============

Run 6 also had one buffer at the middle of the four engines' pins, which
left 423 to 520 ps of slew at the pins against the 320 ps limit.

Six branches are then aligned at SS: the ``core_clk`` registers, the
``axi_clk`` registers, and each engine, whose registers come the engine's
own insertion after its pin. That insertion is taken from the view, midway
between its ``min_clock_tree_path`` and ``max_clock_tree_path`` (198.0 ps
at SS). The branches that come early get ``BUFx4`` delay steps at their
root, one at a time, until the next step would take them further from the
latest branch. ``axi_clk`` is ``core_clk`` divided outside with both at
phase 0, so both register trees end at the same mean. The SRAMs are then
hung on the ``core_clk`` tree, each on the net within 60 um whose arrival
comes nearest 50 ps ahead of the registers' mean, as in the engine.

The flow SDC is read again once the trees are built, so that port budgets
count from the mean arrival, and the stage repairs setup, then hold at SS
and FF with a 6 ps margin, twice, with a legalization after each.

The figures below come from the first development run of these stages, on
the views and GDS of engine back-end run 2 (a 97.1 x 160.1 um abstract),
with estimated parasitics at the tree and the global routes' after that.

=================================  ======================================
Figure                             Development run
=================================  ======================================
Top scan flops                     4,852 in 8 chains of 605 to 610,
                                   20 lockup latches
Flops by gap, port to port         22, 9, 291, 745, 3,785
Mean arrival before alignment, SS  core_clk 403.2 ps, axi_clk 111.5 ps,
                                   engines 291.0 + 198.0 ps
After alignment, SS                core_clk 483.9 ps (3 delay steps),
                                   axi_clk 501.9 ps (15), engines 488.4 ps
SRAM clock pins, SS                464.5 to 479.2 ps for 433.9 ps
Setup WNS at SS, tree / repaired   -36.4 ps / -19.4 ps (TNS -524.3 ps)
Hold WNS at SS, tree / repaired    -221.3 ps / -221.3 ps
Hold WNS at FF, tree / repaired    -166.1 ps / -166.1 ps
Cells after the tree               28,873 (4,166 um2), SLVT 0.7%
Global route overflow              0 (M3 the fullest at 31.5%,
                                   564,273 um)
Global route, setup / hold at SS   -80.5 ps / -205.6 ps, hold at FF
                                   -154.7 ps, before its repair
=================================  ======================================

In that run the hold that repair left after the tree was at lockup
latches right behind ``scan_in``, on a west leaf about 250 ps after the
mean. With no latch behind the port, top run 6 met hold after the tree
(+14.0 ps at SS, +6.0 ps at FF, estimated) with setup at +5.3 ps, and
global routing had no overflow. Its figures are in the run records.

Routing and the final database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Signals route on M2 to M7 and clocks on M4 to M7. M8 and M9 carry the mesh
only. Global routing takes a 25% reduction on M2 to M5 and none on M6 and
M7. M6 is the only horizontal layer over the engines, between their supply
straps, and the feeds, returns and TX jogs that cross engines 0 and 2 left
184 to 274 gcells of M6 overflowed at a reduction of 5% to 25% there. The
stage fails on any overflow, and is followed by repair of slew with a 20%
margin, setup, the lockup latches' hold, hold at SS and FF with a 10 ps
margin, and slew again, each with incremental rerouting. The latches' hold
is repaired by buffers of our own, since ``repair_timing`` reads a latch's
time borrowing as a setup miss and leaves its hold.

The clock tree's cells, its dummy loads included, are locked through these
repairs. The incremental router gives a net that it reroutes no clock
layers, so a tree net whose pin moved went down onto M2 and M3. In top run 7
before the lock, a dummy load moved by 0.3 um and took its net (174 um from
driver to far load) from M5 to M7 onto M2 and M3, 143 ps later at FF, and after the repairs hold was
at -71.9 ps at FF. With the lock, the same repairs ended at +9.3 ps. In run
6 the general hold repair had not ended after 50 minutes (1,133 endpoints
at -42 ps), on a tree whose ``core_clk`` registers came 46 ps late, and was
left out. In run 7 it took about three minutes.

Detailed routing runs on eight threads between M2 and M7. Unlike the
engine's, the stage writes its database even when violations remain, with a
warning that gives their count, and keeps the router's report beside it as
``route_drc.rpt``. The later stages then still run, and sign-off's DRC shows
the violations.
Neither the technology LEF nor the cells and abstracts carry antenna
rules, and ASAP7 has no diode cell, so there is no antenna repair.

The final stage fills the rows, writes ``final.odb``, ``final.def``,
``final.v`` (without fill) and ``final.sdc``, extracts once and writes
``final.SS.spef`` and ``final.FF.spef``, which it reads one for each
corner, and reports timing in the flow and functional modes. The top's
parasitics cover its own nets only, and the engines are timed by their
Liberty. ``make top-gds`` streams ``final.def`` through a copy of the
platform's ``.lyt`` that names the cell LEFs and the engine's abstract in
full, merging the cells' GDS and the engine's. The SRAMs stay empty cells.

``make top-scan-check`` walks every chain of the placed top from
``scan_in[n]`` to ``scan_out[n]``, through buffers, and fails unless it
passes the four engines in order on their own bit, takes every scan flop
once with SE on ``scan_en``, has a lockup latch on the clock before it at
every change of clock, and leaves the seven synchronizer flops plain and off
the chains. ``make top-scan-check-fails`` takes one lockup latch out of a
copy and passes only if the check then fails on the unguarded change.

Checks
------

``make ci-flow`` takes the engine through global placement and then runs
``flow/check_flow.tcl`` in each of the flow, functional and shift modes. It
fails on a constraint that matches nothing, on any endpoint that
``check_setup`` finds unconstrained, on a clock or loop fault, on a macro that
is loose, outside the core, off the grid or overlapping another, and on a
supply pin or grid that is not connected. Two kinds of endpoint are let
through and counted: scan inputs that are open until the chains are stitched,
and, in shift mode only, registers behind a clock gate whose SE is held at 1,
through which OpenSTA passes no clock edge (sign-off times them).

``flow/check_floorplan.tcl`` holds the engine and the flow's settings to the
floorplan and scan targets: the starting utilization, the outline, pin sides
and layers, the SRAM pairs and their channels, the template store's place and
keep-out, the halos, the routing layers against the specification's top
layer, all flops scanned with their enables on ``scan_en``, and the SLVT
share. ``make floorplan-check-fails`` moves one TX pin to the north edge in a
copy of the placed DEF and passes only if the check fails on it.
