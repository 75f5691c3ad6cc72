Engine: placement on the final floorplan
========================================

This run takes the engine RTL of 22 December, with its core reset
registered at the pin, from synthesis to detailed placement
(``make engine-detail``). The floorplan now puts the TX pins on the west 60%
of the south edge, so that the bus of the engine above can come down beside
them, and the outputs carry 50 fF, the longest TX route of the top floorplan.
Figures are at SS with ideal clocks, estimated parasitics, 5% OCV and 30 ps
of uncertainty, with scan flops and clock gates in. The SRAM timing rests on
a typical-only view, so they are estimates.

The previous placement (TX pins along the whole edge, 42 fF) met setup by
1.7 ps. This one misses by 21.4 ps, on the live ``tx_ready`` into the output
register's hold::

    Startpoint: tx_ready (input port clocked by core_clk)
    Endpoint: tx_data[8]_reg (rising edge-triggered flip-flop clocked by core_clk)
                      650.0  650.0 v input external delay
     2   21.9   14.9   21.6  679.2 v input115/Y (BUFx12f_ASAP7_75t_SL)
     2    1.8   37.9   48.7  728.0 ^ _26032_/Y (NOR2x2_ASAP7_75t_SL)
     1    2.6   38.9   21.4  749.4 v _26036_/Y (NOR2x1_ASAP7_75t_SL)
     8   19.6   24.8   48.7  845.2 v place3550/Y (BUFx12f_ASAP7_75t_SL)
     1    0.9   18.5   37.9  967.3 v _27022_/Y (AO221x1_ASAP7_75t_L)
                             -21.4   slack (VIOLATED)

The pin now lies about 30 um further from the east half of the output
register, and two gates of hold decode sit ahead of the buffer tree. The
miss is inside the 50 ps that placement may leave before the clock tree.
The cure belongs in the RTL: compute both next values of each output bit
and let ``tx_ready`` select between them in the last gate, so that the tree
drives mux selects alone. Port budgets also count from the mean clock
arrival once the tree is built, which moves this path by the skew between
the pin's reference and the output register.

=============================  ===================  ===================
Figure                         Previous placement   This run
=============================  ===================  ===================
TX pins                        whole south edge     west 60%
Output load                    42 fF                50 fF
Cells after synthesis          26,515               26,531
Cells placed                   27,919               28,039
Cell area placed               4,338 um2            4,350.5 um2
Utilization after placement    56%                  56%
WNS / TNS                      +1.7 ps / 0          -21.4 ps / -2,437 ps
SLVT                           0.2%                 1.1% (301 cells)
=============================  ===================  ===================

Field editors
-------------

Trial synthesis with 2, 3 and 4 field editors gave 24,044, 25,292 and 26,531
cells, so ``FIELD_EDITORS`` is now 2, nearest the planned 23,000. The engine
was then taken again from synthesis to detailed placement in a clean
checkout of that commit. The ``tx_ready`` path now meets, because the two
editors fewer leave the output stage less crowded::

    Startpoint: tx_ready (input port clocked by core_clk)
    Endpoint: u_replay.output_next[4]_reg
                               1.8   slack (MET)

=============================  ===================
Figure                         Two field editors
=============================  ===================
Cells after synthesis          24,044 (5,067 flops)
Cells placed                   25,326
Cell area placed               4,010.2 um2
Utilization after placement    56%
WNS / TNS                      +1.8 ps / 0
SLVT                           0.1% (15 cells)
Die                            97.092 x 160.11 um
=============================  ===================

Not checked here: the clock tree, hold, routing, and the typical and fast
corners.
