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
