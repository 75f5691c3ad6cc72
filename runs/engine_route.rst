Engine: routed to GDS
=====================

Back-end run 6 takes the engine of the second design review (RTL of
22 December, after the fixes for the PHY handshake, the template store in a
stall and the window end) from synthesis to GDS with ``make engine-views
engine-gds engine-image``, on four threads a stage and eight for detailed
routing. Figures come from the stage logs.

Two runs before it decided its set-up. Run 5, on the same RTL, stopped in
global routing::

    [ERROR GRT-0116] Global routing finished with congestion.
    Total          1266464        360214           28.44%             2 /  1 /  7

The 7 overflows sat in the top gcell rows at x = 32.5 to 34.2 um, on the
``cfg_*`` nets. The north pins started over the template store, where only a
strip of about 1 um above the macro is left for the nets to turn east, and
the engine had grown by 700 cells (the template hold register), which made
the outline 2.4 um taller and moved the macro's top edge. The north pins now
start east of the template store and its keep-out.

The full sign-off run on the routed engine of run 2 (the RTL before the
fixes) passed timing but failed static drop::

    fail drop/VDD: 0.85386 % (at most 0.5), 5.98 mV at clkbuf_2_0_0_u_datapath.i5_clk (27, 39.15)

A map of the drop in 10 um squares showed two hot areas, the channel
between replay slices 0 and 1 (up to 6.0 mV) and the band of the output
stage along the south edge (4 to 5 mV), against 1 to 2 mV elsewhere. The M6
straps are the engine's supply pins and are fed whole, so the drop lies in
the M1 and M2 rails between the M5 straps. The M5 straps now stand 2.7 um
apart, the M6 straps still 5.4 um.

==================================  ============  =============================
Figure                              Run 2         Run 6
==================================  ============  =============================
Cells, synthesized                  24,044        24,748
Cells, final                        28,457        30,695
Die                                 97.092 x      97.092 x 162.54 um
                                    160.11 um
Hold buffers after the tree         1,927         2,396 (95 before SRAM inputs)
Global route overflow               0             0
Setup WNS at global route, SS       -16.4 ps      -2.4 ps
Detailed route violations           0             9,533, 1,425, 1,004, ... 0
                                                  (44 min on 8 threads)
Setup WNS, SS, extracted            +9.7 ps       +15.5 ps
Hold WNS, SS / FF, extracted        +19.8 / +2.3  +10.5 / +0.8 ps
SLVT                                1.2%          0.8%
Utilization                         58.4%         59.2%
==================================  ============  =============================

At the tree, the registers' mean arrival at SS was 299.9 ps and the SRAM
target 50 ps ahead of it (249.9 ps), with the SRAM clock pins at 252 to
274 ps. Hold at FF has 0.8 ps left inside the engine, less than the
4 to 6 ps by which flat timing reads it worse at the top, so flat timing of
the top is the check that decides it.

Sign-off
--------

The full sign-off run of the routed engine (``signoff run
signoff/tgen_engine.toml --record``, both modes, SS, TT and FF) ends::

    OPEN  electrical   7 of 13 items passed, 142 s
            fail slew/func/SS: 30 pins over; worst _30792_/A2 0.3361 ns (at most 0.32)
            fail slew/func/FF: 48 pins over; worst _30792_/A2 0.3474 ns (at most 0.32)
    SIGNOFF OPEN tgen_engine (not signed off): 28 passed; open: electrical; not applicable: frozen, antenna, rebuilt, levels, record

Every other check passes: bench, gate-level simulation, equivalence and
RTL, structure, crossings, placement, macros, grid, routing, power, IR drop,
DRC, LVS (metal traced to the cells' pins, since the kit has no LVS deck),
corners, parasitics, slack, clocks, SDC, exceptions and coverage.

=======================================  ==================  =================
Figure (sign-off)                        Engine, run 6       Limit
=======================================  ==================  =================
Setup slack, SS / TT / FF                +7.1 / +84.9 /      0
                                         +122.2 ps
Hold slack, SS / TT / FF                 +17.3 / +11.9 /     0
                                         +2.1 ps
Static drop                              0.35% (2.47 mV)     0.5%
Power, workload run                      46.2 mW
Clock latency and skew, SS               262 ps, 49 ps
DRC violations                           0
Slew                                     347 ps on one net   320 ps
=======================================  ==================  =================

All 30 slew misses lie on one net, the select of the template hold register
(``net3278``, a BUFx10 with 108 loads), which repair at global routing left.
It stands in the pending list. A stronger driver of the same footprint
(BUFx10 in SLVT) gained 2.5 ps. An ECO stage that split the net on the
routed database was tried: its detailed routing went over the whole block
(872,330 violations at 90% of its first pass) and was stopped, so it is not
part of the flow. The static drop of run 2, 0.85%, fell to 0.35% with the
M5 straps at 2.7 um.

Trial of a fanout limit
-----------------------

The slew on ``net3278`` is a wire effect that global routing does not see.
On the global routes its driver saw 146 ps at SS and 73 ps at FF, with 18 fF
of wire. Extracted after detailed routing, the net has 280 resistor
segments summing 8.2 kohm over its 108 loads, and its far pins reach 347 ps
at FF, about as much as at SS since the wire dominates. A copy of the
global-route stage with ``set_max_fanout 40`` ahead of its first repair was
run outside the flow, from the run 6 tree, and routed and filled on six
threads:

===================================  ===================  ==================
Figure                               Run 6                Trial
===================================  ===================  ==================
Buffers for fanout, global routing   none                 147 in 118 nets
Setup / hold SS / hold FF after      -2.4 / +16.5 /       -4.2 / +21.6 /
repair, global routes                +7.8 ps              +9.0 ps
Detailed route violations, end       0                    0
Setup SS / hold SS / hold FF,        +15.5 / +10.5 /      +17.2 / +21.8 /
extracted                            +0.8 ps              +4.0 ps
Slew misses, extracted               48 pins              none
Cells, final                         30,695               30,910
===================================  ===================  ==================

The trial is not sign-off's figure, and is not in the flow yet: new engine
views would rebuild the top from its floorplan, and top run 7 was already
built on those of run 6.

Back-end run 7
--------------

Run 7 (commits a7996c6 to 2b4df88) brings four changes into the flow,
from the floorplan up:

- a fanout limit of 40 ahead of the first repair at global routing, as in
  the trial above (147 buffers in 118 nets);
- the tree's 1,057 cells locked through the repairs at global routing, and
  a fresh global route at the end of that stage, so that the detailed
  router takes guides that no incremental reroute has made;
- hold repair at global routing aimed 16 ps above zero (10 before), from
  the 5 to 7 ps that hold at FF lost between the global routes and
  extraction in run 6 and the trial;
- a minimum input delay of 100 ps on ``core_rst_n`` (0 before), on which
  the engine had put about 130 ps of hold buffers (plan, timing budgets).

The first detailed routing of run 7 ended with one violation, which 60
passes left in place::

    violation type: Short
      srcs: net:flit5\[152\] inst:u_replay.g_slice\[2\].u_store.u_macro
      bbox = (67.2370, 43.2960) - (67.2400, 43.3200) on Layer M4

The router had dropped a VIA45 onto the SRAM's ``wd_in[24]`` pin, 24 nm
wide at the macro's east edge, and the via's M4 enclosure
(67.237 to 67.283 um) reached 3 nm past the pin into the macro's
obstruction. Limiting vias in pins to M1 left the same short at the same
place. The route stage now keeps M5 off each of the 1,077 M4 signal pins of
the five SRAMs (0.05 um around the pin), so that the pins are met on M4
from outside the macro, and the rerun routed with 0 violations (7 passes,
44 min 45 s on 8 threads).

==========================================  ==================  ==================
Figure                                      Run 6               Run 7
==========================================  ==================  ==================
Setup / hold SS / hold FF, global routes,   -2.4 / +16.5 /      -13.7 / +22.9 /
after repair                                +7.8 ps             +11.5 ps
Setup SS / hold SS / hold FF, extracted     +15.5 / +10.5 /     +8.9 / +8.0 /
(final stage)                               +0.8 ps             -0.8 ps (1 endpoint)
Hold buffers, final (report at FF)          3,514               6,345
  of which on scan inputs                   2,454               5,376
Slew over 320 ps                            48 pins             none
SLVT                                        0.8%                1.1%
==========================================  ==================  ==================

The worst setup path at global routing is ``scan_en`` into the scan-enable
pins, which the flow's constraints time at 1 GHz; sign-off times
``scan_en`` in shift mode at 10 ns. Hold at FF fell by 12.3 ps from the
global routes to the final stage's extraction, more than the 5 to 7 ps of
run 6, and the 16 ps aim nearly doubled the hold buffers, almost all on
scan inputs (2,763 of the SI buffers are more than their ends need at FF).
The cause of that class, chains that alternate between a clock gate's
flops and ungated flops, is listed in the top's record and not yet removed.

The clock nets on the guides and after routing (um)::

    first global route   M1 3714.7  M2 8982.6  M3 6054.0  M4 3274.7  M5 2833.6
    final global route   M1 3714.7  M2 8950.1  M3 6060.8  M4 3282.2  M5 2853.0
    detailed routes                 M2 3517.1  M3 4091.7  M4 2359.9  M5 2414.0

The guides on M1 to M3 are mostly the pins' access and the leaf nets,
which global routing does not hold to the clock layers. At the SRAM clock
pins the extracted arrival came 49 to 58 ps earlier at SS than on the
global routes (``u_replay.g_slice[0]``: 290.2 against 231.8 ps).

Sign-off of run 7 (``signoff run signoff/tgen_engine.toml --record``):
every check passed, and the one failure was the pending row for the slew,
which no longer failed; the row was removed and the run repeated (below).
Setup +0.5 ps and hold +4.7 ps over SS, TT and FF in both modes, power
46.7 mW, die 15,781 um2 against the goal of 15,800 um2.

The repeated run (``signoff run signoff/tgen_engine.toml``, no pending row
for the engine) ends::

    SIGNOFF PASS tgen_engine: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The final stage's own reading of hold at FF (-0.8 ps on one endpoint) and
sign-off's (+4.7 ps) differ, since the final stage times the flow's merged
constraints. With +0.5 ps of setup and +4.7 ps of hold at the engine's own
boundary, the engine leaves little room for the 7 to 9 ps by which flat
timing reads hold worse at its outputs; the own layout checks and flat
timing have not been run on run 7.

Run 7 rebuilt on a new machine
------------------------------

The build folder of run 7 was lost with its machine. ``make engine-views
engine-gds engine-image`` from commit b496077 (the run 7 flow, with the
only change a folder made for the KLayout technology file) rebuilt it on
four threads a stage and eight for detailed routing: synthesis to the
tree in 13 minutes, global routing 23, detailed routing 38 min 52 s with
0 violations. The rebuild repeats run 7: the same clock wire by layer
after global routing (M1 3714.7 to M5 2833.6 um), the same repaired
figures (setup -13.7 ps, hold +22.9 ps SS and +11.5 ps FF on the global
routes), the same cell count after the tree (29,559).

Its full sign-off run (``signoff run signoff/tgen_engine.toml``, commit
a626d16, with the committed views under ``[[rebuilt]]``) ends::

    SIGNOFF PASS tgen_engine: 31 passed; not applicable: frozen, antenna, levels

with setup +0.5 ps, hold +4.7 ps, 46.7 mW and 22,996 timed endpoints, as
before. The views in ``views/tgen_engine/`` equal the ones just built.

Own checks on the rebuilt run 7 (``make check-engine-layout
check-engine-layout-fails hold-buffers-engine``):

- SLVT 1.1%, signal wires on M2 to M5 only, no ``fakeram_256x128`` in the
  database or the netlist, the five SRAMs as planned: pass.
- Utilization **fails**: 60.7% against the check's 60.1% (the 54% start
  and 24% growth of the cells). The 6,345 hold buffers of the 16 ps aim
  (5,376 before scan inputs) make the growth; the scan order by clock gate,
  which would remove most of them, is not yet in the flow. The check stays
  as it is and the miss is listed.
- The bad inputs fail the layout check, as they must.

An ECO trial on the routed engine tested hold repair after routing: a copy
of the top's eco stage with the engine's views (extraction at SS, TT and
FF, hold repair to 12 ps on the cells held in place, the new buffers'
nets' wires removed, incremental global routing, detailed routing on eight
threads). Hold on extraction read -0.8 ps at FF with the flow's
constraints; the repair added 31 buffers at 25 endpoints; detailed routing
then reported::

    [INFO RSZ-0032] Inserted 31 hold buffers.
    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 30% with 416012 violations.
        Completing 100% with 1051432 violations.

against 1,884 and 6,729 at the same points of the fresh route of run 7.
The installed router rerouted the whole block, and the trial was stopped
after its first pass. Hold is therefore closed before routing, at both
levels.

Trial: scan order by clock gate
-------------------------------

A trial of the stitch stage (script not committed; on run 7's placement,
judged at the tree and global-route stages) orders each chain by clock net.
The columns and halves stay as in run 7; inside a half, the flops of each
clock net (``core_clk`` or a gate's output) get a snake of their own, a
gate's flops go whole to the half that holds their mean, and the next group
is the one whose first flop lies nearest. Chains keep 661 and 662 flops.
The hold buffers were counted by the hold-buffer report's chain search on
the global-route databases, without its timing (it needs extracted
parasitics):

=======================================  =====================  =====================
Figure                                   Run 7                  Trial
=======================================  =====================  =====================
Clock-net changes along the chains       1,216                  49
Wire between flops                       9.1 mm                 12.0 mm
Hold buffers, tree stage                 2,391                  1,044
Hold buffers, global-route stage         3,954                  3,599
Hold buffers in all (scan inputs)        6,345 (5,376)          4,643 (3,564)
Cells, utilization after global route    33,742, 60.7%          32,024, 59.9%
Repaired setup SS on the global routes   -13.7 ps (scan_en)     -113.6 ps (scan_en)
Same, with scan_en set false             -8.5 ps                -33.0 ps
Repaired hold SS / FF                    +22.9 / +11.5 ps       +32.1 / +13.8 ps
=======================================  =====================  =====================

The order removes 1,702 hold buffers and brings utilization under the own
check's 60.1%. The trial also missed setup: the final slew repair split a
scan-enable net with a BUFx2 that drives 38 scan-enable pins and reads
361 ps of slew after the fresh global route (41 pins over 320 ps), and
the functional worst path (``tx_ready`` into ``u_replay.output_next[11]``,
-33.0 ps against -7.2 ps in run 7) kept three rebuffers where run 7 has
one. Most scan-input hold buffers remain with the 16 ps aim at global
routing. Run 7's global-route log prints "Inserted 8 hold buffers" for a
repair that added 3,954 cells (its area line reads +3.2%).

The order, with the engine's flow constraints giving ``scan_en`` the same
multicycle over the shift clock as the top's, is the candidate for engine
run 8. It is not in the flow, since the top of this session is built on
engine run 7.

A second trial adds the multicycle on ``scan_en`` to the engine's flow
constraints (floorplan onwards, since the constraints feed every stage).
Its tree stage put in 737 hold buffers and met setup (+0.1 ps at SS, run
7: -13.9 ps); its global-route stage 3,420 hold buffers, and the repaired
global routes read setup -36.3 ps at SS (``tx_ready`` into
``tx_data[54]_reg``, the PHY's ready into the output register's 256
enables), hold +30.7 / +6.1 ps, 31,564 cells and 59.8% utilization.
Neither trial was routed. The ready's fanout is the next cause to read
before the order goes into the flow.

Run 7, ECO stage: threshold swaps on the port paths
---------------------------------------------------

Flat timing of top run 12 on engine run 7 (func SS, with the port budgets
counted from the top's own registers as in the top's sign-off; see
``runs/top_route.rst``, section Run 12, engine ECO and top swap stage)
read the port paths through engines 1 and 3 short: ``rx1_credit[12]`` into
``credit_count_q[4]`` -14.5 ps (six BUFx2 hold buffers, 150 ps at SS),
``tx1_ready`` into the TX registers -12.6 ps on 82 endpoints, ``tx3_ready``
-3.6 ps, and engine 3's TX outputs into the tx3 ports -9.8 ps
(``tx_seq[0]_reg``, an LVT SDFHx1 with 98 ps from clock to QN, then an LVT
inverter and the LVT output driver). The engine's own reading of the same
paths has room (TX outputs +99.2 ps against the 600 ps budget), since its
timing view carries no derate on the engine's own clock insertion and data
paths.

The ECO stage (``flow/engine_eco.tcl``, ``make engine-eco``) swaps cells on
the routed final database to the SLVT cell of the same layout, checked for
the same outline and pin shapes, with every net's wiring and the instance
count compared before and after:

- every cell of every TX output's worst path at SS, the launching register
  included;
- the logic cells of ``tx_ready``'s paths under 100 ps at SS, and of every
  return path, hold buffers included; their capturing registers keep their
  threshold;
- then hold at SS, TT and FF (the flow's constraints, scan enable free, so
  both modes at once), each endpoint held at the 6 ps margin or at its own
  start if it started below; a path that ended below would have had its
  swapped cells swapped back.

Stage record (``build/tgen_engine/eco.rpt``)::

    before: setup at SS 8.9 ps; TX outputs 99.2, tx_ready 8.9, returns 125.3 ps; hold at SS, TT, FF 8.0 4.1 -0.8 ps
    swapped to SLVT: 1474 cells (output 819, ready 448, return 207), ports' paths under 100 ps at SS
    after: 1474 cells in SLVT (0 swapped back for hold); setup at SS 14.4 ps; TX outputs 143.5, tx_ready 16.7, returns 151.4 ps; hold at SS, TT, FF 8.0 4.1 -0.8 ps
    eco: 33742 cells, 4817.2 um2, SLVT 1859 (5.5%), utilization 60.7%

The -0.8 ps at FF is a shift path with scan enable free in the flow's
constraints, as before the swaps; sign-off times each mode on its own.

The hand-off (``make engine-handoff``) is built from the ECO database: GDS,
netlist, abstract, Liberty and SPEF at SS, TT and FF in
``build/tgen_engine/handoff``. The abstract equals the one written from the
final database, against which the top was placed and routed (the rule
stops otherwise), so the top's stages up to its ECO stage keep their
inputs. The Liberty views in ``views/tgen_engine`` are the hand-off's.

Sign-off of the ECO database (``signoff run signoff/tgen_engine.toml
--record``, flow of commit 02d66cf)::

    SIGNOFF PASS tgen_engine: 30 passed; not applicable: frozen, antenna, levels, record
    setup +8.3 ps, hold +4.7 ps, power 47.2 mW in the workload run (46.7 before the swaps)

The utilization own check still fails (60.7% against 60.1%): the swaps
change no area. ``record`` is not applicable because the run wrote its
figures (31) to ``runs/signoff.csv``.

Run 7, hold-buffer recovery stage
---------------------------------

The engine's own utilization check failed at 60.7% against its bound of
60.1%. The ECO stage's swaps change no area, and the cell area over the
start is mostly hold buffers: 6,345 of them (462.6 um2), 5,376 before scan
inputs. Hold repair at global route works to a margin of 16 ps so that
extracted hold keeps room for the flat reading, and after extraction most
chains hold far more than that. The hold-buffer report at FF counted 3,163
buffers in chains that no end needs in either mode.

The recovery stage (``flow/engine_hold_slack.tcl`` and
``flow/engine_recover.tcl``, ``make engine-recover``) works on the ECO
database. Six sessions, one for each corner and sign-off mode, write each
hold buffer's delay and the worst hold slack through it. A buffer goes,
shortest delay first, while the slack through it less the delays of the
buffers already removed on its paths still covers its own delay plus a
12 ps margin in all six. Buffers on paths from or to a port stay. The
removed buffers' nets are joined and routed again, and the abstract must
stay the one that the top was routed against, which it does.

The first run shared a buffer's paths only along its chain of buffers, so
a removal behind a logic gate went uncounted: ``hold6804`` fell from
32.9 ps to 1.5 ps at FF, and the paths through four kept buffers ended
under 6 ps. The second run counts every hold buffer in the combinational
fan-in and fan-out of each buffer. Its first attempt also stopped on its
own hold check with the flow's constraints, where a shift path (scan enable
free) went from -0.84 to -0.86 ps. That constraint set mixes both modes,
so the stage now records those figures and leaves the verdict to sign-off.

Stage record (``build/tgen_engine/recover.rpt``)::

    6345 hold buffers, 606 on port paths kept, 1998 to remove at a margin of 12.0 ps in SS_func, SS_shift, TT_func, TT_shift, FF_func, FF_shift
    before: hold at SS, TT, FF 8.0 4.1 -0.8 ps; setup at SS 14.4 ps
    1944 nets joined and rerouted
    cell area 4877.9 -> 4732.2 um2 (145.7 um2 less)
    after: hold at SS, TT, FF 7.9 4.1 -0.9 ps; setup at SS 14.6 ps
    recover: 31744 cells, 4671.5 um2, SLVT 1859 (5.9%), utilization 59.8%

The detailed router treats the whole block again. It started from 1,300
violations and ended with none after 22 minutes on eight threads.

Worst hold per sign-off mode, in ps, from ``flow/engine_hold_slack.tcl``
on the ECO and the recovered databases:

==========  ===========  ===========  ===========  ===========
Session     ECO, func    ECO, shift   Recovered,   Recovered,
                                      func         shift
==========  ===========  ===========  ===========  ===========
SS          14.76        12.53        14.69        12.65
TT          9.07         7.94         8.98         8.29
FF          4.74         2.78         3.77         2.85
==========  ===========  ===========  ===========  ===========

The least hold slack through a kept hold buffer is now 8.0 ps at FF
(``hold4642``). The paths under it have no hold buffer, or a buffer on a
port path.

=====================================  ==================  ==================
Figure                                 ECO stage           Recovery stage
=====================================  ==================  ==================
Hold buffers                           6,345 (462.6 um2)   4,347 (316.9 um2)
Cells                                  33,742              31,744
Cell area with taps                    4,877.9 um2         4,732.2 um2
Utilization, own check                 60.7% (fail)        59.8% (pass)
=====================================  ==================  ==================

Hold buffers by class after recovery (``make hold-buffers-engine``, at
FF)::

    class             buffers  chains   ends       um2   func  shift  neither    spare
    SRAM input            122     113    113      8.89     32     32       81       81
    scan input (SI)      3502    2128   2579    255.30    911    911     1217     1234
    flop data (D)         575     125    125     41.92    111    111       14       14
    other                 148     128    332     10.79     11     11      117      119

Sign-off of the recovered database (``signoff run signoff/tgen_engine.toml
--record``, flow of commit b74b1f3)::

    SIGNOFF PASS tgen_engine: 30 passed; not applicable: frozen, antenna, levels, record
    setup +8.5 ps, hold +3.8 ps, power 46.9 mW in the workload run (47.2 before)
    cell area 4,671.5 um2 (4,817.2 before), wire 208,485 um (208,973 before)

Hold at sign-off is 0.9 ps less than after the ECO stage (+4.7 ps), and
the own reading above puts the worst path at FF in functional mode, at
3.77 ps, on a path without a kept hold buffer. The own utilization check
passes (``make check-engine-layout``, 6 of 6).

The gate-level scan flush of the recovered netlist passes (5,293 flops in
8 chains in order), the reset check passes, and both ``-fails`` cases fail
as they must. The picture of the recovered engine replaces the one of
back-end run 6 in ``runs/tgen_engine_route.png``.

Run 8, release 1.1: chains in the tree's order and delay cells for hold
-----------------------------------------------------------------------

Release 1.0's engine carried 4,347 hold cells, 3,470 of them before scan
inputs. A measurement of all 5,285 QN-to-SI pairs of that engine in shift
mode at FF showed the cause: every pair that missed hold before repair
missed it on clock skew, never on a short wire (the smallest slack at zero
skew was 8.4 ps). The chains had been stitched by placement before the
tree, and they changed clock leaf 2,789 times and clock-gate group 1,216
times. Gated and ungated registers hang on separate branches from the clock
port, so a step between them gets no common path to credit, and repair put
one to five ``BUFx2`` of 12 ps each on such a step.

Run 8 (commit bf06547) restitches the chains at the tree stage before hold
repair, by gate group and leaf, and lets hold repair use the delay cells
``HB1xp67`` to ``HB4xp67``. It starts from run 7's detail database, since
nothing before the tree changed::

    restitch: 5293 flops in 8 chains of 661 662, 519 leaves in 9 gate groups
    restitch: 517 leaf changes, 8 of them between gate groups, 0 buffers removed
    restitched hold FF: worst -32.3 ps, tns -3379.9 ps     (tree: -9576.1 ps)
    cts: 449 hold buffers, 0 of them before SRAM inputs     (run 7: 2,391)

Repair chose ``HB4xp67`` for all but three cells. The recovery stage then
took off 1,828 of the 2,841 hold cells and rerouted 1,809 nets; its
detailed route took 20 minutes on eight threads and ended with no
violation.

======================================  ====================  ====================
Figure                                  Run 7 (release 1.0)   Run 8
======================================  ====================  ====================
Hold cells, tree stage                  2,391                 449
Hold cells before recovery              6,345                 2,841
Hold cells after recovery               4,347 (316.9 um2)     1,013 (103.3 um2)
Of them before scan inputs              3,470 (253.0 um2)     428 (43.7 um2)
Cells, global route                     33,742                30,228
Setup at SS, global route               -13.7 ps              -11.0 ps
Cells after recovery                    31,744                28,400
SLVT cells                              1,859 (5.9%)          1,751 (6.2%)
Utilization                             59.8%                 58.3%
Sign-off setup / hold                   +8.5 / +3.8 ps        +15.0 / +7.7 ps
Sign-off cell area                      4,671.5 um2           4,457.1 um2
Power, workload run                     46.9 mW               46.1 mW
Wire length                             208,485 um            210,619 um
Sign-off                                PASS, 30 passed       PASS, 30 passed
======================================  ====================  ====================

Hold cells are counted by the hold-cell report's chains step (``make
hold-cells-engine-chains``), by the class of the ends of each chain: 428
scan inputs, 213 port paths, 368 other logic inputs, 4 flop data, none
directly at an SRAM pin. The report's timed part could not be run: its flat
sessions read the top of release 1.0, and flat timing of run 8's engine in
that top misses setup by 28.9 ps (functional, SS, from
``u_engine_3/tx_data[235]_reg`` to ``tx3_data[235]``), so its checks stop
the session. The port-path cells are therefore not judged yet, and the
count of needless cells at M waits for the top of release 1.1. The block
paths were recovered to the margin M of 12 ps in all six sessions.

The engine's hand-off Liberty is written with the merged views
(``flow/merge_timing_views.py``). The engine's picture after recovery is
``runs/tgen_engine_run8_route.png``.

Run 9, the mended RTL
---------------------

Run 9 takes the engine of the mended RTL (commit e3427e7: a ``SEQ`` write
ends a replay, protocol errors leave as a 2-bit count) from synthesis to
its hand-off with release 1.1's flow::

    synth: tgen_engine 24623 cells (5286 flops, 5 macros)
    restitch: 525 leaf changes, 8 of them between gate groups, 0 buffers removed
    cts: 396 hold buffers, 0 of them before SRAM inputs
    repaired setup SS: worst -12.2 ps, tns -410.0 ps        (global route)
    route: 0 violations                                     (20.7 min, eight threads)
    eco: swapped to SLVT: 1250 cells (output 819, ready 341, return 90)

Sign-off of the first recovered engine (no record) missed setup at SS by
8.2 ps, 12 endpoints and -67.5 ps in all, from ``tx_ready`` into
``u_replay.output_next``, through a 4-input OR of 66 ps and two
rebuffers, where the flow had read -1.0 ps. The gap is the port budgets'
reference: every engine stage reads its SDC before any parasitics, so
``at_mean_arrival`` takes a register chosen without wires, while sign-off
chooses on its extraction. Read again on the ECO stage's SPEF, the same
engine read -10.0 ps.

The recovery stage needed three changes in this run. Its router, among the
kept wires, stopped twice on a pin without an access point (DRT-1231,
``u_output.skid[6]_reg/SE`` and ``byte_mask[22]_reg/SE``) and, started
again, ended with 617 violations, so it now routes every signal net again
from its guide (25 min, no violation). It now reads the budgets again on
the extracted parasitics and sizes for setup (sizing and threshold swaps
alone) before the route, and once more on the new route's extraction as an
ECO round:

=======================================  =====================  =====================
Recovery stage, flow's constraints       Setup at SS            Hold at FF
=======================================  =====================  =====================
Before (ECO stage's SPEF, budgets again) -10.0 ps               +6.7 ps
Sized before the route                   +6.2 ps                +4.2 ps
New route, extracted                     -11.1 ps               --
Sized again, 11 cells, 19 nets rerouted  -5.0 ps                --
After, extracted                         -5.3 ps                +5.3 ps
=======================================  =====================  =====================

The stage removed 1,761 of 2,781 hold cells (area 4,691.9 to 4,512.8 um2)
and ends with 28,320 cells, 4,452.3 um2, 1,805 SLVT cells (6.4%) and a
utilization of 58.4%. Sizing alone does not reach zero on the ``tx_ready``
paths. Their cure is the budgets read on parasitics at every engine stage
from the tree on, so that repair sees them as sign-off does, as the top's
stages now do; the engine was not run again with that change.

Sign-off of run 9's hand-off (own folder, no record)::

    FAIL  slack   fail setup/func/SS: -0.005511 ns (at least 0), tx_ready to
                  u_replay.output_next[7]_reg/D; 12 of 11142 endpoints miss, by 0.0381 ns in all
    FAIL  record  bench figures 14, recorded as 15 (the bench's latencies now end on the AXI edge)
    SIGNOFF FAIL tgen_engine (not signed off): 28 passed; failed: slack, record

=====================================  ====================  ====================
Figure                                 Run 8 (release 1.1)   Run 9 (mended RTL)
=====================================  ====================  ====================
Sign-off setup / hold                  +15.0 / +7.7 ps       -5.5 / +5.3 ps
Cell area                              4,457.1 um2           4,452.3 um2
Power, workload run                    46.1 mW               46.3 mW
Static IR drop                         pass                  0.47%
Gate-level runs (sign-off)             pass                  24 of 24
Sign-off                               PASS, 30 passed       FAIL, 28 passed
=====================================  ====================  ====================

The engine's picture after recovery is ``runs/tgen_engine_run9_route.png``.

Run 10: budgets on parasitics at every stage, and clock delay steps
--------------------------------------------------------------------

Run 10 takes run 9's engine (same netlist, floorplan, placement and tree)
from global routing on, with the global-route, final and ECO stages reading
the port budgets again once parasitics exist (commit b9428e0), so that their
reference register is the one that sign-off picks::

    global route setup SS: worst -57.0 ps, tns -7638.2 ps   (before repair)
    repaired setup SS: worst -18.6 ps, tns -1207.6 ps       (run 9: -12.2 ps on the
                                                             earlier reference)
    route: 0 violations                                     (26.1 min, eight threads)
    final, flow's constraints: setup SS -14.7 ps, hold FF +5.3 ps
    eco: swapped to SLVT: 1145 cells (output 819, ready 236, return 90)
    eco: setup SS -15.0 -> -10.5 ps; TX outputs +73.9 -> +129.4 ps

The global-route repair now sees the ``tx_ready`` paths as sign-off does,
and still stops short: ``tx_ready`` fans out to about 300 registers through
two NOR2 gates, a 4-input OR and a two-level buffer tree, and its budget
leaves about 270 ps after the 30 ps uncertainty and the derates. The
recovery stage's sizing took the flow's setup from -10.5 to -0.9 ps before
its route. Its second sizing round then stopped in the incremental global
route of 34 nets on the routed block (GRT-0116); that route may now end
congested, since the detailed router routes those nets and any violation
it leaves still stops the stage (commit 28f4e0e).

The misses that sizing leaves get clock delay steps (``flow/engine_skew.tcl``,
in the recovery stage after its second sizing round): a ``BUFx4`` before each
leaf buffer whose registers capture a miss, taken only if every register on
the leaf keeps 5 ps of setup on the paths it launches, 8 ps of hold at each
corner and a clock within 40 ps of the mean at SS. The registers that
capture the ``tx_ready`` misses launch the TX outputs, which the ECO stage's
swaps leave about 130 ps inside their budget. The first version took a
leaf alone and compared late arrivals with the midway mean; it put in seven
steps and left -4.5 ps on ``tx_data`` registers whose leaves would have
broken hold on scan steps from neighbouring leaves. The version committed
(commit 1f03d12) takes such neighbouring leaves into the trial as well, so
that both sides of those scan steps move together:

=======================================  =====================  =====================
Recovery stage, flow's constraints       Setup at SS            Hold at FF
=======================================  =====================  =====================
Before (ECO stage's SPEF, budgets again) -10.5 ps               +5.3 ps
Sized before the route                   -0.9 ps                +4.1 ps
Delay steps, first version (7 leaves)    -4.5 ps                +3.1 ps
Delay steps (15 leaves, 12 companions)   +5.1 ps                +4.6 ps
=======================================  =====================  =====================

All 57 registers under 5 ps at SS took a step; 87 nets were routed again.
The stage removed 1,766 of 2,778 hold cells (area 4,700.9 to 4,524.3 um2)
and ends with 28,397 cells, 4,463.8 um2, 1,800 SLVT cells (6.3%) and a
utilization of 58.5%. The first sign-off of this hand-off stopped reading
the netlist, since each step and its net had the same name; the net is now
named apart (commit 2e51cdf) and the stage was run again.

Sign-off of run 10's hand-off (flow of commit 2e51cdf, views committed
at 8d9971d), the run of record and a release run in its own folder::

    PASS  slack        36 of 36 items passed
          setup/func/SS  +0.004625 ns, tx_ready to tx_data[39]_reg/D
          hold/func/FF   +0.004587 ns, u_output.skid[122]_reg/QN to tx_data[107]_reg/D
    PASS  clocks       10 of 10 items passed
          port_skew/func/SS/core_clk 0.031511 ns (at most 0.05), tx_data[79]_reg/CLK at 0.2968, mean 0.2653
    PASS  ir           drop/VDD 0.37271 %, drop/VSS 0.47857 % (at most 0.5)
    PASS  gatesim      24 of 24 items passed
    SIGNOFF PASS tgen_engine: 30 passed; not applicable: frozen, antenna, levels, record
    (--release) SIGNOFF PASS tgen_engine: 31 passed; not applicable: frozen, antenna, levels

=====================================  ====================  ====================
Figure                                 Run 9                 Run 10
=====================================  ====================  ====================
Sign-off setup / hold                  -5.5 / +5.3 ps        +4.6 / +4.6 ps
Cell area                              4,452.3 um2           4,463.8 um2
Power, workload run                    46.3 mW               46.3 mW
Static IR drop (worst rail)            0.47%                 0.48%
Gate-level runs (sign-off)             24 of 24              24 of 24
Sign-off                               FAIL, 28 passed       PASS, 30 passed
=====================================  ====================  ====================

The record run wrote the figures to ``runs/signoff.csv``. The project's
own engine checks on the same hand-off (``make check-engine-layout
check-engine-layout-fails engine-scan-flush engine-scan-flush-fails
engine-reset-check engine-reset-check-fails``) passed, and each ``-fails``
case failed on its planted fault. The clock delay steps move the
``tx_data`` registers, which launch the TX outputs, up to 31.5 ps after the
mean at SS; the top's flat timing of those outputs on this engine has not
been run. The picture after recovery is ``runs/tgen_engine_run10_route.png``.
