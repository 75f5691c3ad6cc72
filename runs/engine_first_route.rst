Engine: first clock tree and routing
====================================

This run takes the two-field-editor engine of 22 December past detailed
placement, through the new stages: scan stitching by location (eight
chains), the clock tree, global routing and detailed routing
(``make engine-route``). Figures come from the stages' logs. The SRAM timing
rests on a typical-only view, so they are estimates.

The clock tree was built with its wire RC taken from M5 and the SRAMs' clock
pins hung on the register tree after the tree was built. Before repair the
tree left setup at -111.9 ps and hold at -49.5 ps (SS) and -40.9 ps (FF).
Repair at both corners added 1,927 hold buffers, 91 of them in front of SRAM
inputs, and closed both::

    cts: 1927 hold buffers, 91 of them before SRAM inputs
    repaired setup SS: worst 2.3 ps, tns 0.0 ps
    repaired hold FF: worst 6.0 ps, tns 0.0 ps

Global routing on M2 to M5 had no overflow (M3 the fullest at 43.8%,
260,722 um of wire). Its parasitics cost setup, and repair on them brought it
back to one path::

    global route setup SS: worst -58.4 ps, tns -10068.1 ps
    repaired setup SS: worst -16.4 ps, tns -16.4 ps
    repaired hold FF: worst 4.2 ps, tns 0.0 ps

=========================  ============  ============  ===============
Figure                     Clock tree    After repair  Global route,
                           built                       repaired
=========================  ============  ============  ===============
Setup WNS, SS              -111.9 ps     +2.3 ps       -16.4 ps
Hold WNS, SS               -49.5 ps      +12.2 ps      +15.0 ps
Hold WNS, FF               -40.9 ps      +6.0 ps       +4.2 ps
Overflow                                               0
=========================  ============  ============  ===============

Detailed routing was still running when this record was written: its first
pass ended with 3,445 violations and its second pass had started with
9,038, so it had not converged. No final database, GDS, parasitics or views
of the routed engine exist yet, and none of the sign-off checks that need
them has been run.
