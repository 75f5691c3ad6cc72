Top floorplan
=============

The top level, ``tgen_top``, is an L. The receive checker's clock-recovery
block, a neighbor, owns the north-east corner, a quarter of the outline's
width and half its height. The four engines stand in two columns in the west
three quarters, and the region under the notch holds the top's own logic with
its three SRAMs. Every figure marked with a run below comes from that run in
the run record *Top: first floorplans and placements*. Run 4 is the current
one, on the engine's abstract of 97.092 x 166.32 um.

The stages are ``flow/top_floorplan.tcl``, ``flow/top_pdn.tcl`` and
``flow/top_place.tcl``, with their settings in ``flow/top_settings.tcl``, and
``flow/top.mk`` runs them. Each reads the database of the one before and
writes its own into ``build/tgen_top/``.

Outline
-------

The outline is derived from the engine's abstract, whose size the floorplan
reads from the LEF. The engine columns and their channels fill three quarters
of the width, so the width is that span times 4/3. The height is the larger
of two figures. One is the engine stack with its channel and the edges. The
other is twice the lower leg, which must be at least 171 um tall inside the
core to hold the script store (166.6 um) with a 2 um halo above and below it.
Both sizes are rounded up so that the notch corner falls on the placement
grid (4 sites of 0.054 um across, 2 rows of 0.27 um up). The engines then sit
in the middle of the height.

=================================  ==================================  ====================
Item                               Rule                                Run 4
=================================  ==================================  ====================
Engine                             from its LEF                        97.092 x 166.32 um
Edges west, south and north        5 um                                5 um
Channels                           10 um                               10 um nominal
Width                              (5 + 2 x 97.092 + 2 x 10) x 4/3     292.248 um
Engine stack                       5 + 2 x 166.32 + 10 + 5             352.64 um
Twice the lower leg                2 x (171 + 2 x 1.08)                346.32 um
Height                             the larger, in whole row pairs      353.16 um
Notch                              W/4 x H/2, from (219.186, 176.58)   73.062 x 176.58 um
Lower leg inside the core          H/2 - 2 x 1.08                      174.42 um
Core                               the L, 1.08 um inside the die
=================================  ==================================  ====================

The bounding box is 103,210 um2 and the L is 7/8 of it, 90,309 um2. With this
engine the stack sets the height, and the lower leg has 3.4 um to spare. With
an engine under 163 um tall the lower leg sets the height instead, and the
difference is lost above and below the engines. In run 2 the engine was
136.08 um tall, and 54 um of the height was lost that way.

The core is the L itself, given to ``initialize_floorplan`` as a polygon, so
no row enters the notch. The die stays the bounding rectangle. The notch is
covered by a hard placement blockage and by an obstruction on every routing
and cut layer (M1 to Pad and V0 to V9), so that no cell, wire or via of ours
can enter it.

Engines and channels
--------------------

The engines are found by name (``u_engine_0`` to ``u_engine_3``) and placed
fixed in R0, since each has TX on its south edge, returns on its east edge
and the feeds on its north edge. ``place_macro`` puts their pins on the
routing tracks, which moves each engine by up to 0.05 um.

==========  ==============  ================
Column      South           North
==========  ==============  ================
West        ``u_engine_0``  ``u_engine_1``
Middle      ``u_engine_2``  ``u_engine_3``
==========  ==============  ================

Every channel between two engines, and between engine 3 and the notch, is
10 um wide, inside the specification's 12 um. After the snap to the tracks
the channels measure between 9.97 and 10.00 um (run 4). Each engine and SRAM
carries a 2 um halo, so a channel keeps 6 um of rows, with a tap at each end
of every row.

Top region and SRAMs
--------------------

The region under the notch is 73.062 x 176.58 um (run 4). The SRAMs are
found by master.

=========================  ===================  ===========  ==============================
SRAM                       Size                 Orientation  Place
=========================  ===================  ===========  ==============================
``fakeram7_2048x39``       20.33 x 166.6 um     R0           against the east edge of the
(script store)                                               lower leg, 2 um halo all round
``fakeram_256x64`` x 2     16.72 x 42 um        MY           stacked at the west side of the
(event log)                                                  region, from its south edge
=========================  ===================  ===========  ==============================

All their pins are on one edge. The script store stands upright with its
pins facing west, and the two event-log slices are mirrored so that theirs
face east. Both pin edges therefore face the top logic between them, across
a channel at least 10 um wide. The script store's back faces the east edge,
where the returns enter above it on M6, which it leaves free.

Pins
----

Pins are placed by ``place_pins`` in a span of the die edge for each group
of ports, found by name. Horizontal edges use M6, which crosses the engines
between their M6 supply straps, and the south edge uses M5. The IO placer
keeps pins at least two tracks apart.

====================================  =====  ======================  =====  ===========  ===============
Ports                                 Count  Edge                    Layer  Span (um)    Needed (um)
====================================  =====  ======================  =====  ===========  ===============
``tx{L}_*``, each link                274    south                   M5     see below    26.3
``rx{L}_*``, four links               396    east, lower leg         M6     174.4        50.7
``s_axi_*``, clocks, resets, test     136    west, beside engine 0   M6     166.3        17.4
====================================  =====  ======================  =====  ===========  ===============

The TX links leave in order 0 to 3 from west to east. In each column the
lower engine's link takes the span under that engine's TX pins, and the upper
engine's bus comes down over the lower engine on M7 and takes the span beside
it, toward the channel. The upper link's span is kept at 1.25 times its need,
33 um, at the east end of the column. The engine's TX pins cover its whole
south edge, so the lower link's 274 wires narrow from 95 um to about 69 um
in the 5 um between the engine and the die edge. In run 4 the links took
10.0 to 79.2 um, 79.3 to 105.5 um, 113.3 to 186.3 um and 186.4 to 212.6 um.

Every port but the clocks, the supplies and the AXI4-Lite port gets a
BUFx2 beside its pin in the repair stage (``flow/top_repair.tcl``), so that
each pin sees one known input or driver. The AXI4-Lite pins sit in the 5 um
strip between the west edge and engine 0, and a buffer at each of them
overflowed M6 there at global routing in a trial of top run 8; their inputs
meet hold buffers and their outputs synthesis buffers. The clocks enter the
tree's root buffers.

The AXI4-Lite port crosses over engines 0 and 2 on M6 to the register file.
The returns enter the lower leg's east edge, cross the region, and reach
engine 2 at its east edge, engine 3 through the channel beside the notch, and
engines 0 and 1 through the channel between the columns.

Power grid and bumps
--------------------

The top carries power from a bump array down to the engines' M6 supply pins
and its own rails. Signals route on M2 to M7, and M8 and M9 carry power only.

======  ===========  ====================  ==========================================
Layer   Width (um)   Pitch of a VDD and    Use
                     VSS pair (um)
======  ===========  ====================  ==========================================
M1, M2  0.018        0.54                  rails of the standard-cell rows
M5      0.12         5.4                   straps over the cells and the SRAMs
M6      0.288        5.4                   straps over the cells, not over the engines
M7      0.544        5.4                   straps over everything, joining the
                                           engines' M6 pin pairs and M8
M8, M9  2.0          10                    mesh under the bumps
======  ===========  ====================  ==========================================

pdngen leaves the M5 and M6 straps out over the engines, whose abstract
blocks M1 to M5 and has its supply pins on M6. The core grid stops 0.3 um
from each engine, so that the outer rails of every channel row reach an M5
strap; the M5 straps start from engine 0's east edge, so that two pairs
cross the column channel, and the last M7 pair ends 0.83 um short of the
notch. In top run 7 the grid was cut 2 um from the engines, with M7 at
10.8 um and a 1.6 um mesh: two VDD rails of the channel between the engine
rows and a VSS rail under the lower engines had no via stack to M5, and the
static drop reached 29.6% (top routing record, section on static drop in
the channels). The SRAMs' supply pins are M4
stripes, which the M5 straps cross. The technology LEF lets V6 cuts stand
34 nm apart, but the DRC deck asks 45 nm, so the V6 cuts are set 80 nm apart
(32 nm cuts). The V8 cuts are set 114 nm apart, twice the 57 nm spacing.

VDD and VSS bumps each lie on a 50 um grid, the VSS grid shifted by 25 um in
both directions, with a 16 um pad each. VDD bumps are at (25 + 50i, 25 + 50j)
and VSS bumps at (50 + 50i, 50 + 50j) in die coordinates. The M8 and M9
straps alternate every 5 um, VDD on 25 + 10k and VSS on 30 + 10k, so every
pad centre lies on an M8 and an M9 strap of its own net. Bumps whose centre
falls in the notch belong to the neighbor.

The sign-off IR check feeds each net at points on the M9 strap under each
pad, five points 3.2 um apart along the pad's centre line.
``flow/top_bumps.tcl`` finds the M9 straps in the database, keeps the points
that lie on one, stops if a pad has none, and writes them to
``build/tgen_top/bumps.toml.txt`` as a
``[power]`` table with ``sources.VDD`` and ``sources.VSS``, for the sign-off
configuration. Run 4 gives 63 pads (36 VDD, 27 VSS) and 311 points. The two
VDD pads at (225, 175) and (275, 175) straddle the notch's south edge and feed
at the three points that lie on our straps.

The specification's static drop of 3% per rail is shared between the levels,
since the drops add. The engine's grid may take 0.5% and the top's 2.5%, as
the sign-off limits of the two levels state. Sign-off's own IR script on a
placed database with this grid read 1.83% on VDD and 1.94% on VSS (top
routing record); the routed figure is in the run record of the latest
routed run.

Placement
---------

``flow/top_place.tcl`` splits the tie cells' fanout, builds fanout trees
for ``scan_en`` and the resets, and runs global placement timing- and
routability-driven at a target density of 0.6. It then repairs slew,
capacitance and setup at SS with a 20 ps margin, and legalizes. Scan has
two hooks in the settings. ``scan_insert`` (``flow/top_scan.tcl``) is
sourced at the end of the floorplan to swap the flops, and ``scan_stitch``
(``flow/top_stitch.tcl``) after global placement to stitch the chains by
location.

The figures below are at SS with ideal clocks and estimated parasitics, and
the engine's timing comes from its views of a placed, unrouted engine, so
they are estimates.

=============================================  ======================
Figure                                          Run 4
=============================================  ======================
Die                                            292.248 x 353.16 um
Top cells placed                               28,849, and 8,999 taps
Their area in 13,928 um2 of rows               4,133 um2 (29.7%)
Of which in the region under the notch         2,318 um2 (56%)
Cells, taps, engines and SRAMs over the core   73,518 um2, 83% of the L
WNS / TNS, functional mode                     +13.0 ps / 0
WNS / TNS, flow constraints                    -271.7 ps / -73,938 ps
SLVT share of the top's cells                  1.0%
=============================================  ======================

In the functional mode, with ``scan_en`` and ``test_mode`` at 0, the worst
path is ``tx1_ready`` into engine 1. ``tx_ready`` is not registered at the
engine's pin, and link 1's ready crosses engine 0 to reach it, taking 155 ps
of the top against the 150 ps that the port budgets leave it. The engine's
model needs less than its budget on that pin, so the path meets. The flow's
constraints leave the test inputs free at 1 GHz. Under them every failing
path starts at ``scan_en`` or ``test_mode``, since holding both at 0 leaves
none, and the worst end at the engines' pins. Neither sign-off mode times
those paths at 1 GHz.

OpenROAD reports the utilization over the core's bounding box (72% in run
4). The table gives it over the L, which is the core that the rows cover.

The placer uses the channels and edges as well as the region. Feed
registers and repeaters settle beside the engines' north edges and in the
channels, and 44% of the top's cell area lies outside the region under the
notch (run 4). Confining all of it to the region's 6,490 um2 of rows would
fill them to 64% before scan flops, the clock tree and hold buffers, so we
leave the placer free.

Checks
------

``flow/check_top_floorplan.tcl`` holds the placed top to its floorplan
targets and ends with ``check_top_floorplan: N passed, N failed``:

- a rectangular die, the notch blocked for placement and on every routing and
  cut layer, and no cell, row, pin or wire in it
- a lower leg of at least 171 um inside the core
- the four engines fixed in R0 in their columns, and each channel at most
  12 um
- every port placed, none above M7, each group on its edge, and the TX links
  in order
- exactly three top SRAMs, none of them a ``fakeram_256x128``, each with a
  2 um halo free of cells, and its pin edge facing the top region across a
  channel of at least 10 um
- signal routing up to M7, and M8 and M9 with supply shapes only
- SLVT at most 28% of the top's cells

``make top-floorplan-check`` runs it on ``build/tgen_top/place.odb``.
``make top-floorplan-check-fails`` moves ``u_engine_1`` 10 um north in a copy
and passes only if the check then fails on the 20 um channel above engine 0.
``make top-withdrawn-macro-check`` passes only if the top floorplan stops on
a netlist with a ``fakeram_256x128``. ``make top-image`` writes
``build/tgen_top/place.png``.

Open points
-----------

- Top run 7 routed the TX fan-in, the M7 buses of links 1 and 3 and the
  pins in the 5 um edges with no violation left; its detailed routing took
  14 passes, the last violations at the notch corner and along the notch
  edge (``rx1_nak[14]``), and the returns' pins now keep a pin channel
  below the notch.
- Taps are 25 um apart in every row and at both ends of each row segment.
  Sign-off's tap rule has not been run on the top.
