Engine: adder mapping and ABC's delay target
=============================================

The first full-size run of the engine, from synthesis to detailed placement,
missed setup at the slow corner on the field-editor counters
(``editor_count <= editor_count + editor_stride``, 32 bits). All figures are
at SS after detailed placement, with ideal clocks, estimated parasitics, 5%
OCV and 30 ps of uncertainty, and with scan flops and clock gates in place.
The SRAM timing rests on a typical-only view, so these are estimates.

The first run mapped the adders with Yosys's default ripple carry. The worst
path ran 42 cells deep::

    Startpoint: editor_stride[33]_reg
    Endpoint: editor_count[63]_reg
      ... 17 x MAJx2_ASAP7_75t_SL ...
                             -65.0   slack (VIOLATED)

Mapping the carry chains to Kogge-Stone prefix trees (the platform's
``lcu_kogge_stone.v`` as an extra map) changed little: the path was still 41
cells deep. The prefix trees were in the netlist before ABC, and ABC rebuilt
them into chains. Its delay model has no wires, loads or derates, so at a
target of the full 1000 ps it saw slack on those paths and traded depth for
area. With the target at half the period (``map -D 500``) the adders stayed
shallow, and a timing check of the netlists without placement put the counter
path at 321 ps of slack, against -193 ps at the full period.

=====================  ============  ============  ============
Run                    Ripple,       Kogge-Stone,  Kogge-Stone,
                       ABC 1000 ps   ABC 1000 ps   ABC 500 ps
=====================  ============  ============  ============
Cells after synthesis  26,341        26,538        26,754
Cells placed           28,081        28,362        28,159
Cell area placed       4,331 um2     4,356 um2     4,353 um2
WNS                    -65.0 ps      -28.1 ps      +35.8 ps
TNS                    -598 ps       -142 ps       0
SLVT share             1.2%          1.3%          0%
=====================  ============  ============  ============

The RTL was still being completed between the runs, and lost one flop
(5,307 to 5,306), which does not move these figures. The core is
94.9 x 164.4 um at 54% starting utilization, and 56% after placement.

With the last setting the worst path is the engine's reset. ``core_rst_n``
is not registered at the pin, and its tree takes 385 ps of the 500 ps input
budget (``core_rst_n`` to ``stat_replayed_reg``, five cells, 35.8 ps of
slack). Not checked here: the clock tree, hold, routing and the other
corners.
