Build from a clean checkout
===========================

``make signoff`` was run in a fresh clone of the repository with an empty
build folder, to show that the committed files alone rebuild both levels
to the signed-off databases and pass sign-off. Serial ``make -k signoff``
at first, ``make -j2`` and ``-j3`` after the resumes below; every stage
used its pinned thread count (four, and eight for detailed routing).

Course of the run
-----------------

=====================  =======  ==============================================
Start (UTC, 25 Dec.)   Commit   What happened
=====================  =======  ==============================================
09:47                  410737d  From the empty folder: platform, synthesis,
                                the engine to its recovered database and
                                hand-off, the top from floorplan to repair.
                                Stopped at the engine's hand-off abstract,
                                whose rule did not build the views' abstract
                                that it is compared with (fixed in 2ccda77).
                                ``make -k`` went on into the top's clock-tree
                                stage, which the session's end cut.
13:01                  2c1c401  Resumed. The top's repair database was found
                                to differ from the signed-off one in one cell
                                (``_34158_``, ``N`` against ``FN``): the
                                stage's mirroring step has two outcomes from
                                run to run with address-space randomization
                                on. Stopped; OpenROAD now runs with it off
                                (724a3ca, see the flow notes, section
                                Implementation flow).
13:14                  724a3ca  The top's stages from repair on removed and
                                resumed (``make -j2 -k``). Stopped at the
                                top's ECO stage, which reads the engine's TT
                                view without naming it as a prerequisite
                                (fixed in 7719fd2); the kept build folder had
                                hidden it.
15:57                  1bc13c1  Resumed (``make -j3 -k``), with the own
                                checks also waiting for the top's views,
                                whose SPEF flat timing reads (1bc13c1).
=====================  =======  ==============================================

The engine's stages ran before address-space randomization was turned off;
its detailed placement, the one engine stage with the mirroring step, gave
the same database in four runs with it on and three with it off.

Stage times
-----------

From the files' times in the build folder. The ECO stage shared the
machine with a second sign-off of the engine (eight threads).

===========================================  ==========
Stages                                       Wall time
===========================================  ==========
Platform and engine synthesis                0 h 01
Engine floorplan to detailed placement       0 h 05
Engine clock tree                            0 h 06
Engine global route                          0 h 28
Engine detailed route                        0 h 51
Engine final, ECO, hold-slack tables         0 h 09
Engine hold-buffer recovery                  0 h 32
Engine GDS and hand-off views                0 h 03
**Engine, summed**                           **2 h 17**
Top synthesis, floorplan, grid, placement    0 h 11
Top repair                                   0 h 03
Top clock tree                               0 h 26
Top global route                             0 h 28
Top detailed route                           1 h 19
Top ECO (with its new route)                 1 h 41
Top swap, final, GDS, views, picture         0 h 06
**Top, summed**                              **4 h 14**
Engine sign-off                              0 h 24
Top sign-off                                 1 h 00
Own checks and gate-level runs               1 h 05, beside the top's sign-off
===========================================  ==========

Results
-------

Equal byte for byte to the signed-off build: the engine's recovered
database, DEF and netlist and its hand-off abstract and Liberty; every top
database from floorplan to final, the top's DEF and netlist, its abstract
and its Liberty at SS, TT and FF, which the sign-off's ``rebuilt`` check
holds equal to the committed views. The SPEF files differ in their date
line only. The GDS files carry their date and were not compared.

Sign-off in the clean build (``make signoff``, default folders, the
top's run reading the engine's)::

    SIGNOFF PASS tgen_engine: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS tgen_top: 31 passed; not applicable: frozen, antenna, faults
    engine   setup +8.5 ps, hold +3.8 ps (FF), drop 0.43%, 46.9 mW
    top      setup +23.9 ps (SS), hold +30.1 / +18.7 / +9.8 ps, drop 1.90%,
             clock slew 41.6 ps, 228.1 mW

The figures are read from each run's report and equal those of the
signed-off build, as the equal databases make them.

Own checks in the same make run: engine layout 6 of 6, top layout 8 of 8,
notch 7 of 7, flat timing 6 of 6 sessions (func SS setup +6.4 ps, FF hold
+1.1 ps); every ``-fails`` case of the checks failed as it must; gate-level
scan flush and reset check of the engine and reset check of the top passed,
and their ``-fails`` cases failed. The top's scan flush passed (26,024 flops in 8
chains, every chain in order) and its ``-fails`` case failed as it must.
The last resume ended at 18:48 with exit status 0, 2 h 51 min after it
started.
