Top: scan, clock trees and routing
==================================

Top run 6 takes the top from synthesis through its new back-end stages
(``make top-route``), on the views and GDS of engine back-end run 6. It uses
four threads a stage and eight for detailed routing. A development run on
the views of engine run 2 came first and set the changes below.

Scan and the lockup latches
---------------------------

In the development run, hold after the tree stayed at -221 ps at SS after
repair. Every failing endpoint was a lockup latch right behind ``scan_in``::

    Startpoint: scan_in[0] (input port clocked by core_clk)
    Endpoint: scan_lockup_0_0 (negative level-sensitive latch clocked by core_clk)
     481.9  481.9   clock network delay (propagated)
     737.3  737.3   clock network delay (propagated)
            -273.1   slack (VIOLATED)

The stitch stage counted the ``scan_in`` port as ``core_clk`` and put a
latch in front of any chain whose first flop was on ``axi_clk``. The latch
hung on a west leaf 255 ps after the mean, while the port counts from the
mean. A port is no clock domain, so a chain's first flop now takes
``scan_in`` directly (16 latches in place of 20), and the scan-chain check
accepts either clock there. ``repair_timing`` does not repair a latch's
input, so the stage repairs the latches first with buffers of its own. In
run 6 they needed none.

In the global-route stage of both runs, the general hold repair on the
routes' parasitics did not end: 1,133 endpoints at -42 ps (FF), and over 50
minutes on one thread in run 6 before it was stopped. The stage now repairs
slew, setup and the latches only. Hold is repaired after the tree, and the
hold that routing moves is left for the extracted timing to show.

========================================  ======================  =====================
Figure                                    Development run         Run 6
========================================  ======================  =====================
Top scan flops, chains                    4,852 in 8              4,852 in 8 (604 to
                                                                  609 each)
Lockup latches                            20                      16
Mean arrival after alignment, SS:         483.9 / 501.9 /         507.7 / 518.0 /
core, axi, engines                        488.4 ps                505.4 ps
Hold WNS after the tree's repair, SS/FF   -221.3 / -166.1 ps      +14.0 / +6.0 ps
Setup WNS after the tree's repair, SS     -19.4 ps                +5.3 ps
Cells after the tree                      28,873                  29,187
Global route overflow                     0                       0
========================================  ======================  =====================

Routing
-------

Global routing had no overflow on M2 to M7 (M8 and M9 carry the mesh only).
Its repair left, on the routes' parasitics::

    repaired setup SS: worst -5.4 ps, tns -169.2 ps
    repaired hold SS: worst -33.8 ps, tns -1109.3 ps
    repaired hold FF: worst -42.1 ps, tns -2689.0 ps

The hold misses are those that the routed clock wires moved after the
tree's repair, which estimated them at the RC of M6. Detailed routing on
eight threads ended its first pass with 9,437 violations, against 9,533 for
the engine, which then converged.

The next passes left 1,022, 683 and 55 violations, and the fifth pass was
still running when this record was written, about 90 minutes after routing
began. No final database, extracted timing, GDS or sign-off run of the top
exists yet, so every top item stays in the pending list.

Run 7: the engines' clock, the tree's wire RC, and hold at global routing
--------------------------------------------------------------------------

Three faults of run 6 were read from its global-route database before its
detailed routing ended, and run 7 was started from the floorplan with the
fixes (run 6 was stopped in its fourth routing pass).

The engines hung on one ``BUFx12`` at the middle of their four clock pins,
with over 100 um of wire to each. The pins saw 423 to 520 ps of slew, against
the 320 ps limit::

    4  118.9  112.2   42.4  143.9 ^ engine_clock_buffer/Y (BUFx12_ASAP7_75t_L)
              425.8  123.3  267.2 ^ u_engine_0/core_clk (tgen_engine)

Each engine now gets its own buffer beside its pin, aligned as a branch of
its own.

The tree was estimated at M6's RC, and its ``core_clk`` registers came 46
ps later at global routing than at the tree, while the ``axi_clk`` branch,
mostly delay steps, moved by 7 ps. That skew is where the 1,133 hold misses
came from, up to -42 ps at FF on crossings from ``axi_clk`` and -34 ps at SS
from the engines' outputs. The same tree estimated again with each layer's
RC put the ``core_clk`` mean at 507.7 ps (M6), 528.6 ps (M5) and 548.0 ps
(M4), against 553.8 ps on the global routes, so the tree is now estimated
at M4's RC.

The third fault came up in run 7 itself. Its first global-route stage, with
the general hold repair put back, ended worse than it began::

    global route hold FF: worst -39.9 ps, tns -1177.9 ps
    repaired setup SS: worst -22.6 ps, tns -28.5 ps
    repaired hold FF: worst -68.6 ps, tns -1669.0 ps

The worst paths were captured behind one tree net, 174 um from its driver
to its far load, that had gained 143 ps at FF. Its guides, before and after
the repairs' incremental rerouting:

==========================================  ==================  =================
``clknet_6_46_0_core_clk``, guides          First global route  After the repairs
==========================================  ==================  =================
On M2 and M3                                3.4 um              201.8 um
On M5 to M7                                 188.1 um            31.4 um
==========================================  ==================  =================

A dummy load on that net had moved by 0.3 um in legalization, and the
incremental router gave the net no clock layers when it rerouted it. The
stage now locks the tree's 1,041 cells, dummy loads included, through the
repairs.

=========================================  =====================  =====================
Figure                                     Run 6                  Run 7
=========================================  =====================  =====================
Mean arrival after alignment at the tree,  507.7 / 518.0 /        488.5 / 492.9 /
SS: core, axi, engines                     505.4 ps               484.5 to 493.7 ps
Engine clock pin slew, global routes, SS   423 to 520 ps          24 to 26 ps
Mean arrival on the global routes, SS:     553.8 / 525.5 ps       495.1 / 499.5 ps
core, axi
Hold WNS after the tree's repair, SS/FF    +14.0 / +6.0 ps        +12.5 / +6.0 ps
Setup WNS after the tree's repair, SS      +5.3 ps                +8.4 ps
Cells after the tree                       29,187                 30,289
Global route overflow                      0                      0
Global route before repair, setup SS /     -134.2 / -33.8 /       -101.2 / -18.7 /
hold SS / hold FF                          -42.1 ps               -39.9 ps
After repair, setup SS / hold SS /         -5.4 / -33.8 /         +8.1 / +13.8 /
hold FF                                    -42.1 ps               +9.3 ps
Hold buffers at global routing             none                   732 (892 endpoints)
Cells after global routing                 not recorded           31,386
=========================================  =====================  =====================

The engines' insertion is still taken from engine run 6's views, whose
template hold select misses slew inside the engine. A trial of the engine's
global-route stage with a fanout limit of 40 (outside the flow, routed on six
threads) split that net and 117 others, routed clean, and ended with no slew
miss and with setup at +17.2 ps (SS) and hold at +4.0 ps (FF) extracted,
against +15.5 and +0.8 ps in run 6. It is not in the flow yet, since new
engine views would rebuild the top from its floorplan.

Run 7: detailed routing and the final database
----------------------------------------------

Detailed routing on eight threads took 1 h 59 min and converged in its 14th
pass (7,044, 1,072, 673 and 61 violations after the first four passes, and
the last three at the notch's inner corner, where ``rx1_nak[14]`` runs along
the notch's lower edge). The routed top has 512,026 um of wire and 329,054
vias. The final stage then filled the rows and extracted::

    flow setup SS: worst 6.1 ps, tns 0.0 ps
    flow hold SS: worst -21.6 ps, tns -713.7 ps
    flow hold FF: worst -43.1 ps, tns -2375.6 ps
    functional hold FF: worst -43.1 ps, tns -2362.9 ps
    final: 4024 hold buffers, 198 of them before SRAM inputs, 45 before engine inputs

Hold met on the global routes (+13.8 and +9.3 ps) and misses after
extraction. The worst path is captured behind a tree net that runs 110 um,
from a level-6 buffer at x = 110.7 um to leaf buffers at x = 213 to 227 um,
whose global route lay on M4 and M5 and whose detailed route took 57.6 um of
M2 (table below)::

    8   39.5   10.0   26.3  242.2 ^ clkbuf_6_51_0_core_clk/Y (BUFx12_ASAP7_75t_L)
   13    9.2   19.2  131.0  373.2 ^ clkbuf_leaf_150_core_clk/Y (BUFx12_ASAP7_75t_L)

======================  ======  ======  ======  ======  ======  ======  ======
``clknet_6_51_0``, um   M1      M2      M3      M4      M5      M6      M7
======================  ======  ======  ======  ======  ======  ======  ======
Global-route guides     5.1     5.1     5.1     138.5   37.6    0       0
Detailed routes         0       57.6    2.1     62.5    30.1    0       0
======================  ======  ======  ======  ======  ======  ======  ======

Two things are left for the next run. The tree builder puts branch buffers
over the engines, and legalization takes them up to 110 um from their
sinks, so the tree has long nets whose delay depends on the layers they get.
And the router is free to take a clock net off its guides onto M2. A hold
repair on the routed database would close the misses, but our ECO stage's
detailed routing went over the whole block in both trials on the engine
(872,330 violations at 90% of its first pass, and 372,971 at 30% in a second
trial, which split the 118 high-fanout nets on the routed run 6
database), and it is not part of the flow.

=========================================  =====================
Figure                                     Run 7
=========================================  =====================
Detailed route violations, end             0 (14 passes, 1 h 59 min)
Wire, vias                                 512,026 um, 329,054
Setup WNS at SS, extracted                 +6.1 ps
Hold WNS at SS / FF, extracted             -21.6 / -43.1 ps
                                           (TNS -713.7 / -2375.6 ps)
Cells, final                               31,386 (4,423.0 um2), SLVT 1.0%
Hold buffers                               4,024 (198 before SRAM inputs,
                                           45 before engine inputs)
=========================================  =====================

Run 7: sign-off and own checks
------------------------------

The first full ``signoff run`` of the routed top read a ``final.v`` that
Icarus and Verilator reject: the clock tree's delay steps and their nets
share names (``clock_delay_axi_4`` is both), and 29 nets had no
parasitics. That run was stopped, the eco stage now renames such nets, and
the final stage, GDS and views were rebuilt from it. The second full run, in
``func`` and ``shift`` at SS, TT and FF, gave these misses::

    FAIL slew/func/SS: 23 pins over; worst wire1678/A 0.3748 ns (at most 0.32)
    FAIL port_buffers: 612 ports meet logic with no buffer or pad between
    FAIL hold/func/SS: -0.008533 ns, 3 of 10360 endpoints miss
    FAIL hold/func/TT: -0.030887 ns, 44 of 10360 endpoints miss
    FAIL hold/func/FF: -0.04312 ns, u_sequencer.macro_tag[1]_reg/QN to u_sequencer.raw_tag[1]_reg/D; 152 of 10360 endpoints miss
    FAIL slew/func/TT: 173.39 ps (at most 60), u_event_log.event_valid[1]_reg/CLK; 1 of 4872 pins over
    FAIL drop/VDD: 29.584 % (at most 2.5), 207 mV at wire6268 (177.606, 170.37)
    FAIL drop/VSS: 3.6276 % (at most 2.5), 25.4 mV at wire4108 (104.868, 84.24)
    FAIL macros: 28 of 963 macro inputs differ from the synthesised netlist: u_engine_3/scan_in[0], ...
    FAIL constant_output: s_axi_bresp[0], s_axi_rresp[0]
    FAIL unread_input: s_axi_araddr[0], s_axi_araddr[1], s_axi_awaddr[0], s_axi_awaddr[1]

Bench, coverage, mutants, gate-level simulation, crossings, placement,
macros, grid, routing, antenna, power, LVS, corners, parasitics, SDC,
constrained paths and exceptions passed. The AXI response bits and address
bits are constant or unread by the specification's design (responses are
OKAY or SLVERR, addresses word aligned) and are now listed under
``[[allow]]``. DRC passed on the 210 of 1,050 windows that sign-off drew (125,846
markers in the 16 rules that stock blocks break too are not judged), and
the fault check does not apply to the top. The run's figures, with setup at
+6.1 ps and power at 223.8 mW, are in ``runs/signoff.csv``. The run's
verdict was FAIL, since the pending list still held rows for checks that
then passed; the list now holds the misses alone. A second full run on
the same databases, with that list and the ``[[allow]]`` entries, ended::

    SIGNOFF OPEN tgen_top (not signed off): 23 passed; open: equiv, rtl, ir, slack, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults

The static drop of 29.6% is far above the engine's 0.35%. In sign-off's voltage map, all
14,937 instances below 0.67 V lie in the rows of the channels between the
engines (y = 160 to 180 um across the die, and x = 200 to 220 um beside
engine 3), so the grid's feed into the channel rows is the suspect, not yet
confirmed. It is the first item for the next run, with the top's hold and the engine views of the
fanout-limit trial.

Own checks on the final database: the layout check passed all 8 items
(SLVT 1.0%, rows 34.0% fill, signal layers M2 to M7, M8 and M9 power only,
no withdrawn macro, 23 SRAMs), and the channel and notch check all 7
(channels 9.966 to 10.020 um, notch empty of 660,631 shapes looked at). The
four-state reset check passed on the final netlists (49 control output bits
known for 64 core cycles after reset) and failed, as it must, with a reset
load tied off. Flat timing in sta fails: besides its hold misses (-58.6 ps
at SS, -63.7 ps at FF, worst from an engine's ``script_word_q[6]`` into the
top's scan chain) and one setup miss of -5.3 ps at SS (from
``core_reset_sync_reg`` into an engine's reset register), 2,298 drivers
have no parasitics and 1,739 have part, which is not yet diagnosed, so its
figures are not a sign-off figure. The scan flush on the final netlists passed
(26,024 flops in 8 chains, every chain in order); on a copy with two scan links
swapped it fails, as it must.

Run 7 read again: causes of the open items
------------------------------------------

Each open item of run 7's sign-off was traced on its own databases before
any flow change. The figures below come from the final, routed and global
route databases of top run 7 with engine back-end run 6, read in separate
OpenROAD and OpenSTA sessions.

**Hold after extraction.** The clock arrival at every flop and tree buffer
input was read at FF on the global routes and again on the extracted
parasitics. Extraction came out earlier on most of the tree (median -26 ps
at the 4,872 flop clock pins), but the leaf buffers behind a handful of
branch nets came out up to 16.6 ps later, so the spread between leaves grew
by about 48 ps that the global routes never showed::

    clkbuf_leaf_150_core_clk/A   global route 320.7 ps   extracted 337.2 ps
    clkbuf_leaf_24_core_clk/A    global route 314.0 ps   extracted 312.2 ps
    leaf inputs, 472             -31.9 to +16.6 ps from global route to extraction

The late leaves hang on branch nets (level 6) whose buffers stand in the
column channel at x = 108 to 110 um and reach leaves up to 174 um away: 55
of the 638 clock nets span more than 60 um. Global routing gives clock
layers only to nets that drive tree buffers (the leaf nets took M1 to M3
for 97% of their guides, the branch nets M4 to M7 for 95%), and the long
branch nets ran in the channels on M4, where the detailed router moved
parts of them to M2. The engines' pins came 13 to 36 ps earlier after
extraction than on the global routes.

**Slew.** The 23 pins over 320 ps at SS (10 at TT, 5 at FF, the same nets)
are single-load feeds of 100 to 183 um in the channels and the 5 um edge
strips, 22 of them mostly on M2 and M3: the tx3 data bus coming down the
column channel and along the south edge (20 pins), three register-window
read-back nets, and two long TX feeds of links 1 and 3. Their global routes
read 176 to 255 ps; extraction found 1.17 to 1.65 times the estimated
capacitance from the neighbouring bus wires. The repair's slew margin never
reached them (margins of 40 and 46 ps in trials left them alone); a limit of
170 ps on the design repaired all 23 on the global routes.

**Clock slew.** ``u_event_log.event_valid[1]_reg`` was the one clock pin of
4,872 without a leaf buffer: the tree builder formed a one-sink cluster and
gave it none, so the register hung on a 141 um branch net, which the router
took for a leaf net and put half on M2 and M3 (173.4 ps at TT). Moved onto
the nearest leaf net its estimate fell from 141.7 to 14.4 ps.

**Ports.** The 612 unbuffered ports are the TX outputs of links 0 and 2
(546, fed straight from the engines' pins 6 um away), the returns of link 2
(62, 83 um from engine 2's pins), the two resets and two scan outputs. The
other ports met a buffer only because a repair had put one there.

**Equivalence.** Stitching cut the top's flops into the four gaps between
the engines, so 28 engine scan inputs were driven by top flops rather than
by the RTL's nets, and ``[[inserted]]`` can name ports only.

**Flat timing.** The flat check read the engines' SPEF before the top's.
For a net that crosses an engine's boundary OpenSTA keeps one network under
the top-level name, and a top D_NET read after the engines' halves replaces
them, so 1,739 drivers on boundary nets (and the engines' clock entries)
were timed without their far side. The 2,298 drivers reported without
parasitics were the tree's dummy loads (2,294 outputs with no net) and four
unread AXI address inputs. With the top read first, every driven net is
annotated (32,737 top nets and 121,468 engine nets) and run 7 reads::

    setup SS  -54.1 ps  rx1_credit[11] -> u_engine_1/credit_count_q[3]_reg/D (5 endpoints)
    hold SS    -8.5 ps  u_statistics.counter[643]_reg -> u_sequencer.macro_tag[3]_reg/SI
    hold TT   -30.9 ps
    hold FF   -43.1 ps  u_sequencer.macro_tag[1]_reg -> u_sequencer.raw_tag[1]_reg/D

The old setup miss of -5.3 ps from the core reset synchronizer into engine
1 was an artefact of the missing clock-entry wire (+11.7 ps now). The new
setup miss is a 122 ps top route into engine 1 that reaches a hold buffer
inside the engine, which the engine's timing model does not show. At the
engines' outputs flat hold reads 7 to 9 ps worse than the top with the
engines' Liberty views (engine 1: -20.9 against -12.1 ps at FF).

**Hold buffers.** The report of hold buffers by the endpoints that their
chains feed (``make hold-buffers``), at FF:

==========================  ==================  ==================
Class                       Engine, run 6       Top, run 7
==========================  ==================  ==================
All hold buffers            3,514 (256 um2)     4,024 (293 um2)
SRAM inputs                 121                 207
Engine inputs               -                   49
Scan inputs (SI)            2,454               1,650
Flop data inputs (D)        489                 683
Other logic inputs          450                 1,433
==========================  ==================  ==================

The scan class is the largest. In the engine 1,366 of its buffers sit on
the 612 chain links between a clock gate's flops and ungated flops (median
skew 24 ps, no common clock path to remove pessimism), mostly in the output
stage's skid and the replay read path; ordering each chain by clock gate
would leave about 630 by estimate. At the top, 638 buffers sit on
functional paths from the south half of the core tree into the north half
(mean arrivals 237.7 and 278.7 ps at FF). The engine's SRAM lead of 50 ps at
SS is about 10 ps at FF. Both modes give the same figures, since the
library checks hold at SI and D with no scan-enable condition. These
causes are listed, not yet removed.

Run 8, first stages
-------------------

Run 8 (flow of commit 60ce2e2, on engine back-end run 7's views) was
started from the floorplan. Its stitching put all 4,852 top flops after
engine 3 (8 lockup latches), the repair stage placed 1,514 port buffers,
and the tree stage ended with hold met at both corners on its estimate
(+20.5 ps SS, +6.0 ps FF). The first global route took 2 min 11 s with no
overflow left::

    global route setup SS: worst -61.1 ps, tns -30002.8 ps
    global route hold SS: worst 15.0 ps, tns 0.0 ps
    global route hold FF: worst -18.5 ps, tns -339.1 ps

against -101.2 ps, -18.7 ps and -39.9 ps at the same point of run 7. The
repairs, routing and sign-off of run 8 had not run when this was written.
A trial of these stages on engine run 6's views crashed inside the
global-route repairs, in the router's callback for dirty nets, after the
slew repair had added 2,387 buffers with incremental routing started only
after it; the flow now starts incremental routing before each repair.
With 50 congestion iterations a round, the first global route of that
trial took 52 minutes to clear its overflow; the flow takes 5 a round.

Static drop in the channels
---------------------------

Run 7's grid left two VDD rails of the channel between the engine rows
(y 170.37 and 176.31 um, 100 um and more long) and the VSS rail at y 3.78 um
under the lower engines without a via stack to M5. pdngen cut the core grid
about 2 um from each engine, so the channel's M5 straps (y 170.444 to
176.296 um) stopped short of the outer rails, which reached M5 only at the
full-height straps beside the engine columns, up to 54 um away; the worst
instance, wire6268 at x 177.6 um, sits 34.5 um from the nearest. Only one M5
pair crossed the column channel's rows, and the last VDD M7 strap, 0.13 um
from the notch, had no M7-M8 via above the notch's south edge. The picture
``runs/tgen_top_channel_grid.png`` shows the channel between engines 2 and 3
(x 172 to 184, y 167.6 to 179.2 um), run 7 against the new grid.

The grid now cuts at 0.3 um from the engines, sets two M5 pairs across the
column channel, ends the last M7 pair 0.83 um short of the notch, puts the
M7 straps at 5.4 um (the engines' M6 pin pairs) and widens the M8 and M9
mesh to 2.0 um. Static drop by sign-off's own IR script on placed
databases, every cell on the supply nets:

=======================================  =========  =========
Database and grid                        VDD        VSS
=======================================  =========  =========
Run 7 final, sign-off                    29.58%     3.63%
Run 7 placed, run 7 grid                 21.64%     3.62%
Same floorplan placed, new grid          1.83%      1.94%
Channel fixes only (M7 10.8 um, 1.6 um)  2.38%      2.52%
=======================================  =========  =========

Global routing of the placed database shows no overflow; M7 resources fall
12.3%. The grid has not been routed, and run 8, started before it, still
has run 7's grid. A VSS rail above the script store (y 171.72 um, x 266 to
291 um) keeps a 25 um unfed arm, about 10 mV.

Run 8's global-route stage ran through with incremental routing started
before each repair (no crash), and ended at setup -50.2 ps (TNS -2,880.9 ps)
and hold +17.1 ps at SS and -14.7 ps at FF on the global routes; the slew
repair to 170 ps added 2,348 buffers and hold repair 613. The branch nets
took M6 and M7 (3,829.6 and 2,844.1 um of the final guides, against 751.3
and 718.2 um on M4 and M5). Detailed routing then stopped at once::

    [ERROR DRT-0305] Net VDD of signal type POWER is not routable by TritonRoute. Move to special nets.

The repair stage had put a port buffer on each supply port (1,514 port
buffers, ``port_buffer_15127704`` with its input on VDD). The supply ports
are now left out, and run 8 starts again from the grid.

The restart of run 8 (commit 44b9b5f, new grid) reached global routing with
hold met at both corners on the tree's estimate (+7.0 ps SS, +6.0 ps FF,
setup -13.0 ps). Its first global route took 1 min 54 s::

    global route setup SS: worst -70.6 ps, tns -36609.8 ps
    global route hold SS: worst -15.5 ps, tns -112.9 ps
    global route hold FF: worst -37.2 ps, tns -2677.2 ps
    global route: clock wire of 615 nets by layer, um: M1 3463.9 M2 7818.1 M3 5271.4 M4 704.5 M5 1051.1 M6 5696.0 M7 3869.7

Hold on these routes is about 20 ps worse than in the first attempt on the
old grid, where the M7 straps stood twice as far apart. The slew repair
added 2,324 buffers; the hold repair had run for more than 20 minutes when
this was written, and the stage's end is not recorded.

Run 8 on a new machine
----------------------

The build folder was lost with its machine, and run 8 was built again from
its floorplan on the rebuilt engine run 7 (engine routing record, section
on the rebuild), from commit b496077 with the global-route changes of
commit ea42c2d. The stages to the tree took 14 minutes; the repair stage
placed 1,512 port buffers. The tree stage ended at setup -9.2 ps (on
``scan_en``, which the flow's constraints time at 1 GHz) and hold +10.8 ps
at SS and +6.0 ps at FF on its estimate, against -13.0, +7.0 and +6.0 ps in
the restart of the previous machine; the same flow gave a different tree.

The first global route with 5 congestion iterations a round stopped::

    M6             1246041        168582           13.53%             3 /  1 / 551
    M7             1887366        118633            6.29%             1 /  2 / 116
    [ERROR GRT-0116] Global routing finished with congestion.

The M6 demand of the guides (a copy of the stage with congestion allowed)
was highest in the channel between the engine rows, y 170 to 180 um, along
its whole width: 2,172 gcells with nine or more M6 guides, most of them
there. With 20 iterations a round (commit ea42c2d) the overflow was gone
after the ninth, in 5 minutes, and the global routes read::

    global route setup SS: worst -91.5 ps, tns -69226.7 ps
    global route hold SS: worst -77.2 ps, tns -2274.5 ps
    global route hold FF: worst -84.0 ps, tns -7185.8 ps
    global route: clock wire of 616 nets by layer, um: M1 3461.0 M2 7805.0 M3 5306.7 M4 1158.2 M5 1390.2 M6 5660.1 M7 3678.2

The worst hold path (``u_statistics.link_write_reg`` to
``sequencer_rdata[22]_reg``, SS) shows the cause: the capture leaf
``clkbuf_leaf_114_core_clk`` comes 179.0 ps after its driver
``clkbuf_6_48_0_core_clk``, the launch leaf 71.9 ps after its own. The
tree's level-6 buffers of the east region stand in the column channel
(x 109 um), where the tree builder put them clear of engine 2, and drive
leaf buffers in the region under the notch (x 212 to 228 um) across
engine 2, where M6 is the only horizontal layer. The guides of
``clknet_6_48_0_core_clk`` (5 iterations) reach y 177.8 um, that is, the
net detours through the congested channel between the engine rows: 139 um
of M6, 93 um of M5 and 35 um of M7 for loads 110 um east and 15 um north
of its driver. Every hold endpoint behind such a branch reads tens of ps
short, and so do setup paths the other way.

The setup repair at global routing took the flow's worst from -56.0 ps to
-23.6 ps (on ``scan_en``); the slew repair added 2,405 buffers in 1,417
nets. Hold repair then found 4,953 endpoints short of the 22 ps aim (the
10 ps margin and the engine's 12 ps shift) at -84.0 ps.
The hold repair had not ended after 95 minutes, with no progress line
printed, and run 8 was stopped there; it has no global-route database.

Run 9: a tap for the region under the notch
-------------------------------------------

Of the 4,757 core_clk sinks, 3,969 lie in the region under the notch,
east of engine 2. A trial of the tree stage from run 8's placed database
hung the registers east of x = 212 um (3,966) on a buffer of their own at
their centroid (237.9, 120.2 um), before the tree builder; the builder took
that buffer for a macro on ``core_clk``, built the other 780 registers'
tree below a root of its own (``core_clk_regs``) and a tree of 3,966 sinks
below the buffer, and the stage's delay steps aligned the branches (core
495.6 ps, the region 490.4 ps, the engines 490.1 to 503.8 ps at SS). The
SRAM taps look in both trees. Figures on the same placement:

=====================================  ======================  ======================
Figure                                 Run 8 (one tree)        Trial (tap)
=====================================  ======================  ======================
Tree, repaired: setup SS / hold SS /   -9.2 / +10.8 / +6.0 ps  -1.1 / +8.0 / +6.0 ps
hold FF (estimate)
First global route: setup SS           -91.5 ps                -97.1 ps
First global route: hold SS / FF       -77.2 / -84.0 ps        -0.7 / -7.5 ps
Congestion iterations to no overflow   9                       5
=====================================  ======================  ======================

The worst setup path on both is ``scan_en`` into a scan-enable pin, which
only the flow's constraints time at 1 GHz. The tap is in the flow of
commit ff75ad5 as run 9, with the region's edge taken as the engines' east
edge and the placement halo (211.2 um), which puts 4,125 registers on the
tap; run 9's tree stage read setup -11.3 ps and hold +17.5 ps at SS and
+6.0 ps at FF on its estimate.

Run 9's own first global route (no overflow after 7 congestion iterations) read::

    global route setup SS: worst -69.7 ps, tns -26283.2 ps
    global route hold SS: worst 2.4 ps, tns 0.0 ps
    global route hold FF: worst -28.6 ps, tns -503.6 ps
    global route: clock wire of 483 nets by layer, um: M1 3253.6 M2 6627.4 M3 6513.4 M4 492.5 M5 726.8 M6 2587.2 M7 2899.0

The worst hold at FF is ``u_event_log.drops[59]_reg`` into
``drops[60]_reg``'s scan input (SI), a shift pair in the region. The repairs, routing
and sign-off of run 9 had not ended when this record was written.

Run 9's global-route stage, read from its log
---------------------------------------------

Run 9's stage ended with the session, in its hold repair. Its log shows
where the time went: the first global route took 4 min 37 s; the slew
repair (170 ps, first applied there) found 1,542 misses and put 2,410
buffers on 1,414 nets; the setup repair started at -84.5 ps on 1,118
endpoints, all behind ``scan_en``, and ended at -46.6 ps on 511; the hold
repair then found 4,835 endpoints under its aim of 22 ps at FF (-30.9 ps
worst, ``u_event_log.kept[102]_reg/SI``), 67 minutes after the stage began.
Every buffer that these repairs put in is followed by incremental global
routing of the nets it touched.

A diagnostic on run 9's tree database (the stage's first global route,
repeated, then hold at each endpoint; script not committed) counted the
endpoints under each hold slack at FF on the global routes:

==========  =====  =====  =====  =====  =====  =====
Under       0 ps   6 ps   10 ps  16 ps  22 ps  30 ps
==========  =====  =====  =====  =====  =====  =====
Endpoints   65     201    693    2,735  4,637  5,366
==========  =====  =====  =====  =====  =====  =====

Of the 4,637 under 22 ps, 4,161 are scan inputs (SI) and 319 flop data
inputs; at SS only 19 endpoints were under 22 ps. The tree stage had
repaired hold to the settings' 6 ps on placement's estimates.

Run 10 (commit a9ef381)
-----------------------

Three changes, each at a cause read above:

- The flow's constraints give ``scan_en`` and ``test_mode`` a multicycle
  of ten core periods (five AXI periods) for setup, with the hold check at
  the launch edge. Sign-off holds both by case analysis in both modes, and
  in use they change with the tester's shift clock of 100 MHz, whose 10 ns
  the multicycle stands for.
- The repair stage after placement repairs slew to the 170 ps that global
  routing repairs to, with the same margin: 1,404 misses, 2,338 buffers on
  1,250 nets, in under two minutes.
- The tree stage repairs hold to the global-route stage's aim (22 ps) on
  placement's estimates, rather than to 6 ps.

Figures of run 10::

    tree (before repair):  setup SS -154.0 ps, hold SS -53.4 ps, FF -41.5 ps
    tree (repaired):       setup SS -67.0 ps (tx1_ready into engine 1), hold SS +45.6 ps, FF +22.0 ps
                           6,540 hold buffers for 4,830 endpoints; stage 22 minutes
    global route setup SS: worst -13.0 ps, tns -31.7 ps
    global route hold SS: worst 45.2 ps, tns 0.0 ps
    global route hold FF: worst 9.3 ps, tns 0.0 ps
    first global route: 5 congestion iterations, no overflow, 15 min 1 s
    repairs: 673 slew buffers on 424 nets; setup -18.9 to -9.6 ps (4 endpoints);
             234 hold buffers for 215 endpoints; 38 slew buffers
    repaired setup SS: worst -27.3 ps, tns -103.7 ps
    repaired hold SS: worst 46.2 ps, tns 0.0 ps
    repaired hold FF: worst 11.1 ps, tns 0.0 ps
    final global route: clock wire of 480 nets by layer, um: M1 3308.9 M2 6690.7 M3 6734.0 M4 638.4 M5 820.8 M6 2439.0 M7 2594.6
    global_route: 38295 cells, 5198.8 um2, SLVT 341 (0.9%), utilization 73.4%

The whole global-route stage took 50 minutes. The setup figure at the end
is the fresh global route that the detailed router takes; the worst path
is ``rx3_credit_valid`` from the east edge (x 292.2, y 132.9 um) into
engine 3's input (required 81.0 ps of setup inside the engine), through
six buffers, one of them (``place6139``, BUFx2) behind a 116.9 ps stretch
of wire. The setup misses left (4 endpoints, all port inputs of engines 1
and 3, whose links' pins lie on the south and east edges) are port
feeds; run 7's sign-off read +6.1 ps on such feeds after extraction. Hold
at FF ended at +11.1 ps, 11 ps under the aim, since the fresh global route
differs from the incremental routes that the repair read.

The hold buffers now fill scan links that the tree stage would have left
at 6 to 22 ps: 6,774 in the two stages (6,540 and 234) against 692 in run
9's tree stage, whose global-route repair did not end.
The top's cells and taps stay far under the own check's 60% of its rows
(run 7: 34.0%), and synthesized cells, which the specification's size
ratio counts, do not change.

Run 10, detailed routing
~~~~~~~~~~~~~~~~~~~~~~~~

Detailed routing on eight threads, violations after each pass::

    pass   0     1     2    3    4    5    6    7    8    9   10   11   12
         9782  1284  868  221  102  102   90   90   29   29   29   29   29

Passes 0 and 1 took 29 and 34 minutes, the later ones 2 to 26 minutes
(pass 7 the longest), the long ones held up by one region. The report of pass 10 places 28 of the 29
violations within 1.5 um of the notch's inner corner (x 219.186, y
173.34 um): shorts on M2, M3, M5 and M6 between top nets, shorts and
spacing against the notch's obstruction on M2 to M7, V2 and V6, and three
M3 shorts of ``net5522`` against a VDD wire at x 217.908 um. They lie in
the 1.1 um strip between the last row under the notch and the notch,
where the event log's queue registers and their logic are placed up to
the corner (``gen_engine_queue[2].u_queue.entry[87]_reg`` at x 218.8 to
220.2 um, with a hold buffer beside it). The last one is a short on M6 at
the west edge (x 0.05 to 0.28, y 156.48 um) between ``axi_clk`` and the
pin of ``s_axi_wdata[0]``. Run 7's last violations were also at the notch
corner; it reached 0 after 14 passes.

``runs/tgen_top_run10_notch_corner.png`` shows the corner on run 10's
global-route database (x 205 to 231, y 162 to 184 um; cells, M2 and M3;
made by ``flow/top_area_image.tcl`` with ``INPUT``, ``AREA`` and
``OUTPUT`` set). The rows of the column west of the notch and those under
it are filled at the same density as elsewhere right up to the corner,
where both strips' nets have to turn around the notch within about 1 um.

The route was stopped after pass 12 (29 violations in each of passes 8
to 12), since the session could not have carried the run to
extraction and sign-off. Run 10 has no routed database, so its hold after
extraction, the new grid's routed drop and every sign-off figure stay
unmeasured.

Commit 295b7df kept cells 2.5 um from the notch's inner corner and held
them to 40% within 8 um of it. A trial of the floorplan and placement
stages with that change (not routed) read, over the rows within 8 um of the corner:

=================================  ============  ============
Figure                             Run 10        Trial
=================================  ============  ============
Cells over rows, placed            46.6%         15.7%
Cells over rows, after repairs     62.1%         not run
Placement wire length (HPWL)       419,928 um    421,838 um
=================================  ============  ============

Run 11 took that floorplan on to the repair stage, whose legalization
check then failed::

    [WARNING DPL-0004] Placed in rows check failed (77).
    [ERROR DPL-0033] detailed placement checks failed.

The 77 cells are taps and end caps of rows 627 to 667 (y 169 to 181 um),
inside the blockages; making the blockages after the taps gave the same
77. The change was taken out of the floorplan again, so the flow is that of
run 10. The corner needs a keep-out that spares the taps and end caps
(for example blockages that stop short of the row ends, or cells kept off
by a region), and whether the router then reaches 0 is for the next run to
show. The ``axi_clk`` short on the west edge has no fix yet.

Run 12: fixed fillers at the notch corner
-----------------------------------------

Commit 9e29ba3 (flow of run 10 otherwise, engine back-end run 7). The
floorplan places fixed filler cells on every free site within 3.24 um of
the core's inner notch corner (x 218.106, y 172.26 um), after the taps:
1,068 cells over 24 rows, the taps and end caps keeping their sites. Unlike
run 11's placement blockages, they pass the repair stage's legalization
check, and the corner stays empty through placement and the repairs
(``runs/tgen_top_run12_notch_corner.png``, the repair database, x 205 to
231, y 162 to 184 um, made by ``flow/top_area_image.tcl``). The cells
around the keep-out are placed at the density of the rest.

Tree and global routing (four threads)::

    tree stage               23 min; 6,672 hold buffers; repaired setup -70.2 ps,
                             hold +36.8 / +22.0 ps at SS / FF; 37,495 cells
    first global route       7 min, no overflow, 600,031 um; setup -60.6 ps,
                             hold +29.3 / -17.5 ps at SS / FF
    repairs                  831 slew buffers, 48 cells resized for setup,
                             736 hold buffers, 57 slew buffers
    after the final route    setup -62.3 ps (tns -573.1 ps), hold +44.8 / -3.6 ps,
                             39,119 cells, utilization 73.5%; stage 36 min

The fresh global route after the repairs again read worse than the
incremental routes that the repair had read (hold at FF -3.6 ps against
the 22 ps aim; setup -62.3 ps against -31.0 ps at the end of the setup
repair). A separate timing session on the final global routes (not in the
flow) counted 32 endpoints under 0 ps at SS, in two classes:

- 13 AXI read data registers (``response_rdata[*]_reg``) behind
  ``event_log_done_reg``, worst -62.3 ps: the flag is launched from the
  tap tree under the notch (clock at 515 ps) and captured on the AXI
  registers' tree in the west (460 ps); the read mux in between crosses the
  die through 14 cells, 9 of them repair buffers.
- 19 port feeds of links 1 and 3 into their engines (``tx1_ready``,
  ``tx3_ready``, ``rx1_*``, ``rx3_*``), worst -52.1 ps
  (``tx1_ready``): the input budget is counted from the mean register
  arrival (540 ps), and the feed runs from the south or east edge to the
  upper engines through four to five SLVT buffers.

Detailed routing was started on these figures, since the notch corner
was the question for this run and the session could not have carried a
further global-route run to sign-off.

Detailed routing (eight threads), violations after each pass::

    pass   0      1     2    3   4   5   6 ... 47
         10086  1454  790   30  21  21   1 ...  1

Passes 0 and 1 took 27 and 31 minutes, pass 2 8 minutes, the rest under
4 minutes each; the stage took 1 h 26 min. Nothing was left at the notch's
inner corner. The one violation left is an M6 spacing between
``net9901`` and the notch's obstruction on its west edge (x 219.115 to
219.186, y 259.90 um): the net runs 153 um from ``wire9902`` under the
notch (x 267.2, y 172.0 um) round the corner to ``wire9901`` beside the
notch's west edge (x 217.0, y 262.7 um), and its M6 wire ends 0.071 um from
the notch. The router held it for 41 passes. The stage ends with the count
and a warning, not with an error, so the later stages ran on this
database; sign-off's drc check will read it.

After extraction (ECO stage, each corner's parasitics read on its own)::

    routed setup SS: worst -57.3 ps, tns -551.2 ps
    routed hold SS: worst 41.5 ps, tns 0.0 ps
    routed hold TT: worst 11.3 ps, tns 0.0 ps
    routed hold FF: worst -8.4 ps, tns -16.8 ps

The worst setup path is the global routes' (``event_log_done_reg`` to
``response_rdata[15]_reg``), 5 ps better. The worst hold path at FF runs
from ``u_sequencer.decoded_word[13]_reg`` (tap tree under the notch,
clock at 277 ps) to ``script_word[13]_reg``, whose leaf buffer
``clkbuf_leaf_21_core_clk_regs`` comes 111.3 ps after its branch driver
``clkbuf_3_4_0_core_clk_regs`` (11 leaf buffers, 50.9 fF): the long
branch nets of the register tree that run 7 showed are still there.

The first ECO run stopped in the new threshold swap on RSZ-0089 (no wire
resistance for the repair's estimates, which it asks for even when it only
swaps); the stage now reads the layers' resistance before the swap, and
the back end was started again from the routed database.

The ECO stage's threshold swap went through three versions on run 12's
routed database. ``repair_timing -sequence vt_swap`` first stopped on
RSZ-0089 (no wire resistance), then, with the layers' resistance read,
crashed OpenROAD (segmentation fault in the global router's callback
``GRouteDbCbk::instItermsDirty``, called from ``dbInst::swapMaster``). A
script of its own (commit a2197a6) swaps the logic cells on the data path of
each endpoint under 0 ps at SS to the SLVT cell of the same layout, leaving
registers, latches, clock gates and clock tree cells as they are::

    eco: setup -57.3 ps at SS after extraction; 86 cells swapped from LVT to
         SLVT of the same layout, no wires changed; setup now -28.5 ps
    threshold swap hold SS: worst 41.5 ps   TT: 11.3 ps   FF: -8.4 ps

The worst setup path left is the port feed ``tx1_ready`` into engine 1,
whose five buffers are SLVT already: its input budget counts from the core
clock's mean register arrival (540 ps at SS on the global routes), and the
feed crosses from the south edge to the upper engine. Hold at FF misses on
two endpoints (tns -16.8 ps); there is no hold repair after routing.

Sign-off of run 12 before the threshold swap (``signoff run
signoff/tgen_top.toml -j 8``, on the final database written from the ECO
stage's first successful version, which measured and changed nothing).
Checks ended so far::

    PASS  lock, size, placement, structure, crossings, design, grid, coverage,
          parasitics, corners, bench, power
    FAIL  equiv        only in that its pending row has nothing left to cover
    FAIL  electrical   only in that its pending row has nothing left to cover
    FAIL  slack        setup func SS -57.3 ps (18 of 10,354 endpoints),
                       hold func and shift FF -8.4 ps (4 endpoints)
    FAIL  lvs          gds/wires: 5 wires, vias or pins of the database
                       missing from the GDS, all on M2 (at 262.194 79.497,
                       262.194 105.183, 108.876 153.405, 200.634 170.685,
                       214.314 272.583 um)

equiv, rtl's reason (the engines' scan inputs rewired) and the slew and
port-buffer misses of run 7 are gone. The GDS is streamed from the DEF, which
the final stage writes at 1,000 units a micron while the GDS reader works
at 4,000 (the stream log warns of it); whether the five M2 pieces are lost
in that rounding has not been checked.

Run 12 after the ECO stage's threshold swap
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO stage at commit eb6d206 extracts in a session of its own, since
``extract_parasitics`` had dropped the router's patches from the database
that the stage wrote, and run 12's first sign-off read thousands of
minimum-area (14,800 on M2) and corner-spacing violations from it. With the
patches kept the stage read setup -57.5 ps at SS, swapped 90 cells to
SLVT and read -28.8 ps; hold -8.2 ps at FF. The final stage, on its own
extraction, reads::

    functional setup SS: worst -28.5 ps, tns -73.5 ps
    functional hold SS: worst 41.5 ps, tns 0.0 ps
    functional hold FF: worst -8.4 ps, tns -16.8 ps

``make flat-timing`` on this final database, the top's views' SPEF and
engine run 7 (every driven net of both levels has extracted wire; 2,212
drivers without parasitics are all drivers without a net or without a
load)::

    FAIL func SS setup: WNS -67.5 ps, TNS -26088.0 ps, worst rx1_credit[12] to u_engine_1/credit_count_q[4]_reg/D
    PASS func SS hold: WNS 24.6 ps
    PASS func TT setup: WNS 50.9 ps; hold 11.3 ps
    PASS func FF setup: WNS 108.6 ps
    FAIL func FF hold: WNS -8.4 ps, TNS -16.8 ps, u_sequencer.decoded_word[13]_reg/QN to script_word[13]_reg/D
    PASS shift SS, TT: setup and hold (hold 38.7 and 11.3 ps)
    FAIL shift FF hold: WNS -8.4 ps (the same path)
    PASS func SS setup to the tx1 ports (76.8 ps) and the tx3 ports (24.1 ps)

Read flat, the link 1 and 3 return feeds miss setup inside engine 1 by up
to 67.5 ps, with 26 ns of negative slack in all, where the top with the
engine's timing view reads -28.5 ps: the engine's view budgets its inputs
for the PHY's 500 ps, while the top's feeds to the upper engines take part
of that. Reconciling the engine's input budget with the top's feeds is
open.

Sign-off of run 12, after the swap (``signoff run signoff/tgen_top.toml -j
8`` on the final database of commit eb6d206)::

    PASS  lock, size, structure, design, crossings, placement, grid, equiv,
          parasitics, electrical, corners, coverage, bench, power, lvs, rtl,
          macros, exceptions, constrained, sdc, ir, gatesim
    FAIL  slack    setup func SS -21.8 ps (3 of 10,354), tx1_ready to u_engine_1/tx_ready;
                   hold func and shift FF -8.4 ps (4), decoded_word[13]_reg to script_word[13]_reg
    OPEN  clocks   slew 61.2 ps at TT (7 of 4,864 clock pins, at most 60), s_axi_rdata[22]_reg/CLK
    FAIL  routing  Metal_Spacing M6: net9901 against the notch's obstruction
    ir            VDD 1.85% (worst 13.0 mV), VSS 1.89%

lvs and routing lost their failures once the patches stayed in the
database; the pending rows of equiv, electrical, rtl, ir and lvs were
removed, since sign-off found nothing left under them. levels and drc were
still running when this was written.

Own checks on run 12's final database: ``check-top-layout`` 8 of 8 pass
(SLVT 452 of 39,119 cells, 1.2%; cells and taps fill 40.1% of the rows);
``check-top-notch`` 7 of 7 pass (channels 9.966 to 10.020 um).
``make hold-buffers-top`` counts 7,414 hold buffers in 5,094 chains
(5,996 before scan inputs, 168 before SRAM inputs, 9 before engine
inputs); 5,621 of them sit in chains that no end needs in either mode
(hold slack without the chain still above 0), the cost of repairing to
the 22 ps aim before routing.

The run ended::

    PASS  mutants, drc (3 of 3), goals
    FAIL  levels   only on its pending row (the GDS holds engine run 7, which passes)
    FAIL  record   cell_area_um2 5261.5 against 4423, hold -8.4 against -43.1 ps,
                   setup -21.8 against +6.1 ps, wire 536,090 against 512,030 um
    SIGNOFF FAIL tgen_top (not signed off): 24 passed; failed: routing, lvs,
    levels, record; open: slack, clocks

lvs and levels failed only on pending rows that the run had read at its
start and that were removed afterwards. The record still holds run 7's
figures; run 12 was not recorded, since it is not signed off.
