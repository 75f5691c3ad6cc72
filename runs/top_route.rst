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
