Top: first floorplans and placements
====================================

These runs took the top from the floorplan to detailed placement
(``make top-place``) four times while the engine's outline was being settled.
The top netlist was synthesized by ``flow/synth.tcl`` from the RTL of the
day, with ``tgen_engine`` as a black box, 26,232 cells with 5,494 flops
(25,669 cells from the earlier RTL in run 1). All
timing is at SS after detailed placement, with ideal clocks, estimated
parasitics, 5% OCV and 30 ps of uncertainty. The engine's timing comes from
its views of a placed, unrouted engine and the SRAM timing from a
typical-only view, so every slack here is an estimate.

========================================  ============  ============  ============  ============
Run                                       1             2             3             4
========================================  ============  ============  ============  ============
Engine abstract (um)                      90.018 x      97.092 x      97.092 x      97.092 x
                                          160.11 (own   136.08        166.59        166.32
                                          stand-in)
Die (um)                                  273.456 x     292.248 x     292.248 x     292.248 x
                                          346.68        346.68        353.70        353.16
Set by                                    lower leg     lower leg     engines       engines
Rows for the top's cells (um2)            13,732        24,410        13,901        13,928
Top cells placed                          28,394        29,252        28,879        28,849
Their area with taps (um2)                4,011         4,189         4,152         4,133
Share of it under the notch               50%           43%           56%           56%
WNS / TNS, functional mode (ps)           not run       +28.8 / 0     +12.7 / 0     +13.0 / 0
WNS / TNS, flow constraints (ps)          -32.2 / -759  -119.7 / -364 -191.0 /      -271.7 /
                                                                      -105,214      -73,938
Checks of ``check_top_floorplan``         31 of 31      31 of 31      31 of 31      31 of 31
========================================  ============  ============  ============  ============

Run 1 used an engine abstract of the planned size, made only for this run,
with a timing model of fixed delays, so its slack says nothing. It served to
bring the scripts up. Its outline was 273.456 x 346.68 um, close to the
planned 272 x 348.

Run 2 used the engine's first abstract, which was 136.08 um tall. The height
was then set by the lower leg, which must hold the script store and its
halos, and not by the engines (292.16 um of stack against 346.32 um). That
left 54 um of height beyond the engine stack, and the top's rows grew to
24,410 um2, most of it in empty bands above and below the engines. We kept
the engines centred in the height, so that engines 1 and 3 stay wholly in the
upper leg beside the notch, and reported the cost. The engine then became
166.59 um and later 166.32 um tall (runs 3 and 4), which lets the engine stack
set the height again with 5 um edges and 3.4 um to spare in the lower leg.

Under the flow's constraints, which leave ``scan_en`` and ``test_mode`` free
at 1 GHz with a 500 ps input delay, every failing path starts at one of the
two and ends at an engine pin or behind the reset synchronizers::

    Startpoint: test_mode (input port clocked by core_clk)
    Endpoint: u_engine_3 (rising edge-triggered flip-flop clocked by core_clk)
                             -271.7   slack (VIOLATED)

Neither sign-off mode times these paths at 1 GHz. With both inputs held at 0,
as in the functional mode, run 4 meets setup with 13.0 ps on link 1's ready,
which is not registered at the engine's pin and crosses engine 0 to reach
it. The top's part of that path is 155 ps::

    4.5  504.5 v tx1_ready (in)
   33.9  538.3 v wire2739/Y (BUFx12_ASAP7_75t_L)
   72.0  610.3 v place7200/Y (BUFx6f_ASAP7_75t_L)
   49.0  659.3 v u_engine_1/tx_ready (tgen_engine)
                               13.0   slack (MET)

Two faults were met on the way. OpenSTA stopped on the first top netlist
(``STA-0171 ... syntax error``), because Yosys wrote the engine's default
``FIELD_EDITORS`` on each instance. Synthesis now removes the parameters of
black boxes. The first bump script found no VDD strap under the pad at
(25, 25), because pdngen had started the M8 and M9 pairs with VSS. The mesh
straps now start with power (``-starts_with POWER``).

Not checked in these runs: the clock trees, hold, global and detailed
routing, the static drop, sign-off's tap rule, and the fast and typical
corners. One run between runs 2 and 3 is left out, because the engine's views
were rebuilt while it ran, and its floorplan and its placement read different
engines. Run 4 read one copy of the views throughout.

Run 5: on the two-editor engine
-------------------------------

With ``FIELD_EDITORS`` at 2 the engine's abstract is 97.092 x 160.11 um, so
the lower leg, which must hold the script store, now sets the height. The top
was taken from a clean checkout through synthesis, floorplan, power grid and
placement (``make top-place top-floorplan-check``), on the engine's views
from its placed database. All 31 floorplan checks pass.

=================================  ===========================
Figure                             Run 5
=================================  ===========================
Die                                292.248 x 346.68 um
Lower leg inside the core          171.18 um (at least 171)
Channels                           9.966 to 10.002 um
Top cells placed                   25,913
Cells and taps in the rows         3,739 um2 of 14,743 um2, 25.4%
WNS / TNS at SS, functional        +22.5 ps / 0
SLVT                               0.0%
=================================  ===========================

The figures use ideal clocks, estimated parasitics and an unrouted engine's
timing model, so they are estimates.
