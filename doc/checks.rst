Own checks on the final layouts
===============================

The sign-off command judges most of what the final databases must meet.
A few figures of the plan it does not measure: the SLVT share, the growth of
utilization, the routing layers of each level, the withdrawn macro and the
SRAM count over the whole design, the notch and channels of the top, and
timing with the engines read flat into the top. We check those ourselves on
each level's final database. Every check prints one line per item, starting
with PASS or FAIL and giving the figure, and exits non-zero on any FAIL or on
an input it cannot read.

==========================  ===============================  ==================================================
Target                      Script                           Input (make variable, default)
==========================  ===============================  ==================================================
``check-engine-layout``     ``flow/check_layout.tcl``        ``CHECK_ENGINE_ODB``, ``CHECK_ENGINE_NETLIST``
                                                             (``build/tgen_engine/final.odb``, ``final.v``)
``check-top-layout``        ``flow/check_layout.tcl``        ``CHECK_TOP_ODB``, ``CHECK_TOP_NETLIST``
                                                             (``build/tgen_top/final.odb``, ``final.v``), and
                                                             the engine's database and netlist
``check-top-notch``         ``flow/check_top_notch.tcl``     ``CHECK_TOP_ODB``
``flat-timing``             ``flow/flat_timing.tcl``         both netlists, ``CHECK_TOP_SPEF`` and
                                                             ``CHECK_ENGINE_SPEF``
``checks``                  all four
``checks-fail``             the bad inputs below
==========================  ===============================  ==================================================

The logs go to ``build/checks/``. A SPEF path may contain ``{corner}``, which
is replaced by ``SS``, ``TT`` or ``FF``. The top's views hold one SPEF per
corner, so ``CHECK_TOP_SPEF`` defaults to
``build/tgen_top/views/tgen_top_{corner}.spef``, and the engine's single
``build/tgen_engine/final.spef`` serves every corner.

Cell mix
--------

SLVT may be at most 28% of the cells (Brunig-TGEN plan, section Clocks and
modes). We count the standard cells of the level's own database, tie cells
included, and leave out fill and tap cells, since they carry no logic. The
line also gives the share with fill and taps, for the record. At the top
only the top's own cells are counted, and each engine is judged on its own
database.

Utilization
-----------

The engine starts at the specification's 54%, which counts the standard
cells, with every flop at the size of its scan flop, and the SRAMs over the
core (Brunig-TGEN plan, section Floorplan, Engine outline). After
that only the standard cells grow, through buffering, repair, the clock
tree and hold buffers. The plan gives no figure for that growth. We allow
24%, the top of the range of 8 to 24% that the sign-off command's notes on
closing report for ASAP7 blocks of 20,000 cells and more, from the scan
netlist to routing.

With ``U0`` = 54%, SRAM area ``M`` and core area ``A``, the cells start at
``U0 - M/A`` of the core, so the final utilization may be at most

    ``U0 + 0.24 x (U0 - M/A)``

The check measures the final utilization as cells, taps and SRAMs over
the core, fill not counted, and computes the bound from the database's own
SRAM area and core. The taps thus count as cells that may grow, which makes
the bound about 0.1 point more generous than the rule. With the plan's figures (4,365.1 um2 of
SRAMs in 15,571 um2) the bound is 54 + 0.24 x 26.0 = 60.2%. The routed
engine of back-end run 2 has a core of 94.932 x 157.95 um (14,994.5 um2),
which gives 60.0%.

The top has no starting figure in the specification, and nearly all of its
core is taken by the engines and SRAMs, so its utilization over the L moves
little with its own logic. The check therefore holds the top's own cells and
taps to 60% of the area of its rows, which is the placement density the top
is placed at (Top floorplan, section Placement). That bound is loose. It
catches gross growth only, since the placed top fills 29.7% of its rows. The
line also gives the utilization of the L with engines and SRAMs, whose area
is computed from the core outline.

Routing layers
--------------

Every wire, special wire and via of a signal or clock net is sorted by
layer, and the line gives the wire length on each.

- Engine: signal wires on M2 to M5 only (Implementation flow, section
  Routing and the final database). M1 may appear only as the lower layer of
  a V1 via, for pin access. The plan's section Power says M1 to M5, and we
  follow the stricter flow.
- Top: signal wires on M2 to M7 only, with the same rule for M1.
- Top: M8 and M9 carry power only. Each must hold special wires of both
  VDD and VSS, and no signal wire, via or pin may touch either.

A database without any signal wire fails, because the rule cannot be judged
on it. The sign-off routing check also stops signal nets above the level's
``top_layer``, so the upper limits above repeat that part of it. The lower
limit, the supply-only layers and the lengths by layer are our own.

The withdrawn macro and the SRAM count
--------------------------------------

No library of the database may hold a ``fakeram_256x128`` master, no
instance may use one, and the level's final netlist may not mention the
name. Each level's SRAMs are counted by master in the database and in the
netlist, and both must equal the split in the plan's section Memories.

==========  ====================================================
Level       SRAMs
==========  ====================================================
engine      1 ``fakeram7_64x256``, 4 ``fakeram_256x64``
top         1 ``fakeram7_2048x39``, 2 ``fakeram_256x64``
design      the top's 3 and 4 engines of 5, 23 in all
==========  ====================================================

The top's run reads the engine's final database and netlist as well, counts
the engine instances in the top, and checks the total of 23 in the databases
and in the netlists.

Notch and channels
------------------

``flow/check_top_notch.tcl`` measures the five channels between the engines
and between engine 3 and the notch, each at most 12 um, from the engines'
outlines. The notch (a quarter of the die wide and half of it high, in the
north-east corner) must hold no cell of the top, fill included, no row, no
pin, and no wire or via of any net, signal or supply, on any layer. The
blockages and obstructions that keep it clear are expected there. The
floorplan check of the placed top covers the same ground, but it stops on a
routed database, so the final top has a check of its own.

Flat timing
-----------

``flow/flat_timing.tcl`` runs in OpenSTA, one session for each mode and
corner, since sign-off also times one corner at a time. Each session reads
the corner's Liberty (the SRAMs have a typical view only), the top's final
netlist and the engine's final netlist, links ``tgen_top``, reads the top's
own SPEF and then the engine's SPEF once for each instance with
``read_spef -path``. The order matters. OpenSTA keeps one network for a net
that crosses an engine's boundary, under its top-level name, and a top
D_NET read after the engines' halves replaced them: read that way, 1,739
drivers on boundary nets of top run 7 lost their far side, the engines'
clock entries among them. It then reads ``constraints/tgen_top.func.sdc`` or
``tgen_top.shift.sdc`` with the clocks propagated through the built trees.

Both modes are timed for setup and hold at SS, TT and FF.

Each session fails on:

- a cell or module that does not link, other than fill and tap cells,
  which have no Liberty and stay empty, and any engine instance that is not
  the engine's netlist
- any driver without parasitics, or with only part of its net annotated,
  a missing or unparsed netlist or SPEF, and any warning while reading a
  SPEF
- any net with a driver and a load, at either level, without extracted
  wire, counted per level (top run 7: 32,737 top nets and 121,468 engine
  nets); a top SPEF cut short, which OpenSTA reads without a word, fails
  here
- a name in the SDC that matches nothing
- negative setup or hold slack (WNS below 0)

In the functional mode at SS it also gives the worst setup slack to the TX
outputs of links 1 and 3, which have the longest routes at the top
(Brunig-TGEN plan, section Timing budgets). Each line gives WNS, TNS and
the worst path, and ``build/checks/flat_MODE-CORNER.rpt`` holds the ten
worst paths of each check in full.

The top's SDCs derate only its own SRAMs for their typical-only view. Read
flat, the engines' ``fakeram7_64x256`` and ``fakeram_256x64`` have the same
view, so the session puts the same 10% derate on every SRAM.

A session of the placed top with the routed engines read flat takes about
2.3 GB and three minutes, reading the four engine SPEF files included, so
``make -j3 flat-timing`` runs three of the six at once.

Hold cells
----------

``flow/report_hold_cells.tcl`` counts the cells added for hold in a level's
final database and finds those whose chains no end needs
(``make -j2 hold-cells``, or ``hold-cells-engine`` and ``hold-cells-top``).
The margin that a chain's ends must keep is the level's hold margin M of
the plan (section Hold margins): ``HOLD_MARGIN_ENGINE`` (12 ps) and
``HOLD_MARGIN_TOP`` (10 ps).

Every instance is first put down to the flow step that gives its name.
Synthesis names are read from the synthesized netlist; the others come from
the steps below. The report stops on a name that none of them gives, and on a
hold cell whose master is not a buffer or delay cell (a lockup latch must be
a ``DLLx``).

=======================================  ========================================  ========
Name                                     Step                                      For hold
=======================================  ========================================  ========
``holdN``                                ``repair_timing -hold`` (tree, global     yes
                                         route, top ECO)
``scan_lockup_C_P``                      top scan stitching, lockup latches        yes
``scan_lockup_C_P_hold_R_S``             lockup hold repair of the top             yes
``inputN``, ``outputN``, ``placeN``      ``buffer_ports``, repair before           no
                                         placement
``scan_in_buffer_N``, ``port_buffer_N``  engine stitching, top repair              no
``wireN``, ``load_slewN``, ``fanoutN``   ``repair_design``, ``repair_clock_nets``  no
``rebufferN``, ``cloneN``, ``split``     ``repair_timing -setup``                  no
``clkbuf_*``, ``clkload*``, ``clock_*``  clock trees, the top's own branches and   no
                                         the ECO's delay steps
taps, tie cells, fill                    ``tapcell``, ``repair_tie_fanout``,       no
                                         ``filler_placement``, notch keep-out
=======================================  ========================================  ========

A chain starts at a hold cell whose input comes from neither a hold cell nor
a plain buffer behind one, and runs on through plain buffers. It takes the
first class that one of its cells or ends has: port path (a cell between the
level's ports, or at the top an engine's pins, and the first register,
latch, clock gate or macro, as the engine's recovery stage traces them),
SRAM input, scan input (SI, or the D pin of a lockup latch), flop data (D),
other.

A chain is needed when, at some corner (SS, TT, FF) and mode (func, shift),
the worst hold slack through one of its ends, less the delay of the chain's
own cells on the way, is below the margin. Each corner and mode is a session
of its own. Port paths are timed flat (``flow/flat_timing.tcl`` loads the
session, and its checks must pass; an engine's chain counts in all four
instances); the other chains on the level's database and parasitics with the
mode's SDC. The slack and delays are read from the pins' slack and arrival,
which equal those of the worst path; the chain's wires stay in. In shift the
clock gates' SE pins are held at 0, as in the engine's recovery stage.
Lockup latches are counted, not judged. A chain with no hold path in any
session, such as one on the scan enable, which both modes hold constant, is
needless by this rule and is listed as untimed.

``build/checks/hold_cells/LEVEL/hold_cells.rpt`` gives the instances by
origin, the hold cells, chains and area of each class, the cells that no end
needs at 0, 5, 10, 15 and 20 ps and at the margin, and each chain's worst
slack without it, with the session and end where it occurs, so that the
count at any other margin can be read off. ``hold-cells-fails`` runs the
report on two copies of the engine made by ``tests/cases/hold_cells_unknown.tcl``,
one with a hold buffer swapped to an inverter and one with a hold buffer
renamed ``hold_fix_0``, and passes only when the report stops on each.

Bad inputs
----------

Each check is seen to fail on inputs derived at run time from a good
database, by the scripts in ``tests/cases/``. Each target passes only when
the check fails with the FAIL line of the planted fault.

==============================  ======================================  ============================================
Target                          Bad input                               Expected FAIL
==============================  ======================================  ============================================
``check-engine-layout-fails``   ``engine_slvt_swap.tcl`` swaps every    SLVT share
                                third logic cell to its SLVT twin
                                ``engine_withdrawn_sram.tcl`` places a  withdrawn macro in the database and in the
                                ``fakeram_256x128`` in the core and     netlist, SRAM count, utilization
                                adds it to the netlist
                                ``engine_signal_on_m6.tcl`` routes a    signal layers (M6)
                                signal on M6 with a via to M5
``check-top-layout-fails``      ``top_planted_faults.tcl`` adds a       row fill, M8 and M9 power only, 23 SRAMs
                                signal wire on M8 into the notch and
                                16,000 flops, and removes one event-
                                log SRAM
``check-top-notch-fails``       the same, and ``top_engine_moved.tcl``  notch, channel from engine 0 to engine 1
                                moves engine 1 10 um north
``flat-timing-fails``           the engine's netlist with its module    the netlists do not link
                                renamed
                                ``heavy_spef.sh`` multiplies every      setup in the functional mode at SS
                                capacitance of the engine's SPEF by 20
==============================  ======================================  ============================================

Results
-------

On the routed engine of back-end run 6 every engine check passes, and each
bad input fails with its planted FAIL line.

============================  ===================================
Item                          Engine, back-end run 6
============================  ===================================
SLVT                          252 of 30,695 cells, 0.8%
Utilization                   59.2%, bound 60.1%
Signal layers (um)            M2 52,677, M3 102,160, M4 36,689,
                              M5 18,507, nothing outside
SRAMs                         1 + 4, no ``fakeram_256x128``
============================  ===================================

The top's checks, the notch on the routed top and flat timing have run
only on the development inputs (the placed top and the routed engine of
back-end run 2), where the placed top passed the SLVT (1.0%), utilization,
SRAM (23 in the design), channel (9.966 to 9.996 um) and notch items, and
flat timing failed as it must on a top without SPEF and clock tree. The
heavy-parasitics case of ``flat-timing-fails`` proves the slack check alone
only once a flat run of the final top passes.
