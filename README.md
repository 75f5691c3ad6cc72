# Brunig-TGEN

Brunig-TGEN is the line-rate flit traffic generator of a four-link
accelerator-link exerciser, in ASAP7 at 1.0 GHz. Each link has its own engine
(`tgen_engine`, placed four times as `u_engine_0` to `u_engine_3`), which
builds 256-bit flits from templates, field editors, PRBS31 payload and a
CRC-32, sends one flit per cycle (256 Gb/s) under per-VC credits and a token
bucket, and replays from a 256-entry store on a NAK. The L-shaped top
(`tgen_top`) holds the AXI4-Lite register port, the sequencer with its
SEC-DED script store, the statistics, a timestamp and the event log. The
design has 23 SRAM macros and is built on a memory release without the
256x128 macro: the replay store and the event log are rebanked onto
`fakeram_256x64`.

<img src="runs/tgen_top_run20_route.png" width="300" alt="routed top level"> <img src="runs/tgen_engine_run10_route.png" width="130" alt="routed engine">

The routed top of the present RTL (top run 20, final database; engines as
blocks, the notch in the north-east corner) and the routed engine (back-end
run 10 after its recovery stage) (`runs/top_route.rst`,
`runs/engine_route.rst`).

## Status

The RTL at this commit is release 1.0's with five faults mended, each
against a rule of the interface specification: a start written to a
running link could run script words twice (the sequencer's epoch is now a
3-bit count), a `SEQ` write during a replay let the replay run on past its
range (the write now ends it), the AXI slave could take an access on the
AXI edge at which the core domain entered reset, protocol errors beyond
one a cycle were lost from counter 6 (the engine now counts them out, 0 to
3 a cycle), and the AXI readies changed on `core_clk` edges between AXI
edges. The readies are now flops on `axi_clk`; the core reset
synchronizer has four stages, the core domain takes its reset from the
fourth (fifth core edge after the pin, engines one edge later) and the
slave reads the second, so it raises a ready only when the core domain is
out of reset at the AXI edge that takes it.

**Both levels of this RTL are signed off.** The figures of release 1.0,
which carries the faults, follow in Release 1.0 figures.

- Closed: the RTL with a test for each fault, which fails before the mend
  and passes after it (`runs/bench.rst`, sections Mended RTL: tests and
  mutants, and AXI readies on axi_clk: tests and mutants). All twelve
  bench lines pass; the sign-off command's function items at the top
  (run `top_fn3`): bench 16 of 16, mutants 29 of 30 over all modules and
  18 of 20 in control logic; the survivors 99 and 109 are proved
  equivalent at the ports (`make formal`), and 4 is caught by the counter
  preload test outside sign-off's bench (`make bench-preload`); `make
  formal formal-fails` gives every verdict as it must be.
- Closed: the engine, back-end run 10 (`runs/engine_route.rst`, section
  Run 10): `SIGNOFF PASS tgen_engine: 30 passed` (run of record, renewed
  on the locked gate-level reset bench that checks both bits of
  `stat_proto_error`; figures in `runs/signoff.csv`; `--release` on the
  earlier bench: 31 passed), setup +4.6 ps at SS, hold +4.6 ps at FF,
  static drop 0.48% (VSS), 24 of 24 gate-level runs, 4,463.8 um2, 46.3 mW
  in the workload run. `views/tgen_engine/` holds its hand-off views.
- Closed: the top, run 20 (`runs/top_route.rst`, sections Runs 19 and 20
  and Run 20 routed), the whole top flow on engine run 10's views with the
  ECO stage and the port-buffer stage: `SIGNOFF PASS tgen_top: 30 passed`
  (run of record, figures in `runs/signoff.csv`), setup +43.8 ps at SS,
  hold +6.8, +3.2 and +5.1 ps at SS, TT and FF, static drop 1.83% (VDD)
  and 1.72% (VSS), clock slew 27.7 ps at TT, DRC clean, 4,966.4 um2,
  225.5 mW in the workload run. The sign-off of the database before the
  port-buffer stage failed only its port-buffer item. Flat timing
  of the top with its four engines (`make flat-timing`): 6 of 6 sessions
  pass, setup +32.4 ps at SS, hold +2.4 ps at TT and +2.8 ps at FF; the TX
  outputs of engines 1 and 3 reach their ports with 67.9 and 62.6 ps. The
  own layout and notch checks pass (8 of 8, 7 of 7) and fail on their bad
  inputs; the project's top scan flush passes (26,015 flops in 8 chains,
  every chain in order), as do the engine's scan flush and reset check,
  whose failing cases fail; sign-off's gate-level runs pass at both
  levels (24 of 24 each). The top's reset check passes (49 control
  bits known after an 8-cycle reset), and the top's failing cases fail
  (`make gatesim`).
  `views/tgen_top/` holds its views.
- Closed: the offset between the two clock pins. An `axi_clk` edge may
  come up to 22 ps after or 26 ps before its `core_clk` edge (flat timing
  of run 20 at SS, TT and FF; integration notes, section Clocks); the mode
  SDCs carry no budget for it.
- Open: three of the project's failing cases. `hold-buffers-fails` stops
  on the engine's first hold cell, a delay cell (`HB4xp67`) that release
  1.0's hold-buffer report does not take for a buffer, before it reaches
  the planted fault; `view-agreement-fails` cannot read the top's SPEF of
  run 20 against release 1.0's engine views (24 warnings), and `make
  view-agreement`, which failed on release 1.0's databases, was not run on
  run 20. The hold-cell report (`make hold-cells`) was not run on run 20.
- Open: mutant 4 (a counter flag at bit 2^48) stays a survivor in the
  sign-off's own count, since the test that catches it writes internal
  state, which sign-off's bench may not.
- Open: the top's repair stage leaves the AXI pins without buffers of its
  own, and the port-buffer stage adds them on the routed database where
  the hold and synthesis buffers do not stand (two pins in run 20).
- Open: the planned feed nets are held from buffering, so their slew and
  hold rest on the plan and on sizing; the first global route of run 19
  (the same planner on the RTL before the readies moved) stopped on 104
  overflows, and only the stage's fresh route has a second try.

The figures of this section come from the run records named: engine run
10 on the flow of commit 2e51cdf (its views committed at 8d9971d), top run
20 on the flow of commit ab6362a with the port-buffer stage of 40f393f,
and the function items on the RTL and bench of 434e90d. CI (`.ci/run`,
empty `HOME`, fresh clone) passed on 082eb42 (1,265 s); the later
commits change a failing case's expected message and the README.

## Release 1.0 figures

These are the figures of release 1.0, on the RTL before the mends. Release 1.0's top swap stage
(`flow/top_swap.tcl`) names cells of top run 12, which the new layout does
not have; it stays in the tree, outside the build and CI, and runs at
commit aefde52.

In release 1.0 both levels are **signed off** by the sign-off command (`signoff run`, in
full, both modes, SS, TT and FF, nothing pending), the project's flat
timing of the top with its four engines passes all six sessions, and every
own check passes:

- The engine, back-end run 7 after its ECO and hold-buffer recovery stages
  (flow of commit b74b1f3): `SIGNOFF PASS tgen_engine: 30 passed` (record
  run; `--release`: 31 passed), setup +8.5 ps, hold +3.8 ps, 46.9 mW in the
  workload run, utilization 59.8%; its hand-off views are those of
  `views/tgen_engine/` at commit aefde52.
- The top, run 12 with its ECO stage and its swap stage, on that engine
  (flow of commit b74b1f3): `SIGNOFF PASS tgen_top: 30 passed` (record
  run; `--release`: see Release 1.0), with setup +23.9 ps at SS, hold
  +9.8 ps at FF, static drop 1.86% (VDD) and 1.90% (VSS), clock slew
  41.6 ps, no routing or DRC violation, 228.1 mW in the workload run; its
  figures are in the sign-off record (`runs/signoff.csv`) and its views in
  `views/tgen_top/`.
- Flat timing (`make flat-timing`, every driven net of both levels
  extracted): 6 of 6 sessions pass; functional setup at SS +6.4 ps (engine
  3's TX outputs into the tx3 ports), hold at FF +1.1 ps (engine 2's event
  output into the event log).
- Own checks: engine layout 6 of 6, top layout 8 of 8, notch 7 of 7;
  gate-level scan flush and reset checks at both levels; each check's
  `-fails` case fails as it must.

The top's ECO stage (`runs/top_route.rst`, section Run 12, ECO stage with
new cells and a new route) swaps cells on paths under 40 ps to SLVT of the
same layout, adds one clock delay step at engines 1 and 3 (useful skew for
the port feeds into the upper engines), enlarges the one AXI leaf buffer
whose net broke the clock slew limit, repairs hold to 10 ps, and routes the
whole block again with a halo round the notch, where the first route had
left one M6 via 0.071 um from the notch's obstruction.

Flat timing was closed without a new top wire (`runs/top_route.rst`,
section Run 12, engine ECO and top swap stage): its port budgets count from
the top's own registers as sign-off does; the engine's ECO stage swaps
1,474 cells of its TX output, TX-ready and return paths to SLVT of the same
layout; and the top's swap stage moves engines 1 and 3 about 12 ps later by
two clock buffers from SLVT to LVT.

The engine's hold-buffer recovery stage (`runs/engine_route.rst`, section
Run 7, hold-buffer recovery stage) closed its utilization check: hold slack
and delay of every hold buffer come from one session for each corner and
mode, and 1,998 of the 6,345 buffers went where the paths through them keep
12 ps; the engine was routed again with the same abstract, so the top's
stages up to its ECO stage keep their inputs, and everything after them
reads the engine's hand-off.

Open, each a listed weakness with its figure:

- Flat hold at FF passes by 1.1 ps only, and flat setup at SS by 6.4 ps;
  the engine's timing views carry no derate on the engine's own paths, so
  the top's sign-off reads these port paths 13 to 18 ps better than flat
  timing does.
- The top carries 7,451 hold buffers, 5,891 of them (run 12's count) in
  chains that no end needs (`make hold-buffers-top`), the cost of the 22 ps
  hold aim before routing. The engine's recovery stage has no counterpart
  at the top, where a new route takes about two hours.
- The recovery stage's comment on detailed routing says that the router
  keeps the other wires; the run shows it takes up the whole block again
  (`runs/engine_route.rst`). The comment stays as run, so that the stage's
  inputs and the signed-off database match.
- `make signoff` from a clean checkout was resumed three times from its
  build folder, across two sessions, and its engine part ran before the
  address fix below, so no single wall time from an empty folder is
  measured (stages summed: `runs/clean_build.rst`).

`make signoff` from a clean checkout with an empty build folder
(`runs/clean_build.rst`, on the flow of commit 1bc13c1) ended with exit
status 0: SIGNOFF PASS at both levels (31 passed each), every own check and
gate-level run passing and every `-fails` case failing, on engine and top
databases equal byte for byte to the released ones. It found three faults
of the build, now fixed: the engine's hand-off abstract rule did not build
the abstract it is compared with (2ccda77); the top's repair stage had two
outcomes from run to run (inferred cause: OpenROAD's mirroring step follows
memory addresses), so OpenROAD now runs with address-space randomization
off (724a3ca); the top's ECO stage read the engine's TT view without naming
it (7719fd2). The stages sum to 2 h 17 min for the engine and 4 h 14 min
for the top, sign-off to 24 and 60 min, and the own checks to 65 min.

Closed: the RTL of both levels at full size (frozen, plan section RTL
freeze); the testbench and reference model; the constraints of both modes;
both levels from RTL to GDS and views at SIGNOFF PASS; flat timing of the
top; the own layout, notch, scan-flush and reset checks at both levels; the
hold-buffer report by class; the release target and its checked manifest.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Line rate, every link | 256 Gb/s | 256 Gb/s | bench `+test=workload`, `runs/bench.rst` |
| Replay latency, NAK to first replayed flit | at most 7 cycles | 5 cycles | bench `+test=replay`, `+test=protocol`, `runs/bench.rst` |
| Bench at both levels | every run passes | 12 of 12 | `runs/bench.rst` |
| Coverage, top (engine) | 90% of lines and branches | 99.7% and 98.4% (100% and 98.1%) | `runs/bench.rst` |
| Mutants caught, top | 26 of 30 and 14 of 20 | 30 of 30 and 19 of 20; the survivor proved equivalent at the ports (`make formal`) | `runs/bench.rst` |
| Engine setup, SS, TT and FF, both modes, sign-off | no violation | +8.5 ps | engine run 7 after its recovery stage, sign-off, `runs/engine_route.rst` |
| Engine hold, SS, TT and FF, sign-off | no violation | +3.8 ps | engine run 7 after its recovery stage, sign-off |
| Engine static IR drop | within the limit | pass | engine run 7 after its recovery stage, sign-off |
| Engine DRC, LVS (metal traced to pins) | clean | 0 violations, pass | engine run 7 after its recovery stage, sign-off |
| Engine slew | at most 320 ps | pass | engine run 7 after its recovery stage, sign-off |
| Engine instances | 23,000 planned, corrected to 24,726 | 24,721 cells synthesized; 4,347 hold buffers after the recovery stage (6,345 before) | engine run 7, `make hold-buffers` |
| Engine die | at most 15,800 um2 | 15,781 um2 (97.092 x 162.54 um) | engine run 7 sign-off |
| Engine utilization, own check | at most 60.1% (the 54% start and 24% growth) | 59.8% | engine run 7 after its recovery stage, `make check-engine-layout` |
| Engine power, workload run | | 46.9 mW | engine run 7 after its recovery stage, sign-off |
| SLVT share | at most 28% of cells | 5.9% (engine) | engine run 7 after its recovery stage, `make check-engine-layout` |
| Top setup at SS, TT and FF, both modes, sign-off | no violation | +23.9 ps (SS) | top run 12 on the engine's recovery stage, sign-off, `runs/top_route.rst` |
| Top power, workload run | | 228.1 mW (each engine at its own 46.9 mW) | top run 12 on the engine's recovery stage, sign-off, `runs/top_route.rst` |
| Top DRC | clean | 0 violations | top run 12 on the engine's recovery stage, sign-off, `runs/top_route.rst` |
| Top hold at SS, TT and FF, sign-off | no violation | +30.1, +18.7, +9.8 ps | top run 12 on the engine's recovery stage, sign-off, `runs/top_route.rst` |
| Top static IR drop, VDD and VSS | at most 2.5% | 1.86%, 1.90% | top run 12 on the engine's recovery stage, sign-off, `runs/top_route.rst` |
| Top slew; clock slew | at most 320 ps; at most 60 ps | pass; 41.6 ps | top run 12 on the engine's recovery stage, sign-off, `runs/top_route.rst` |
| Top routing | no violation | 0 (detailed routing of the ECO stage, 0 left) | top run 12 on the engine's recovery stage, sign-off, `runs/top_route.rst` |
| Top instances (own logic) | 16,000 planned, corrected to 23,660 | 23,657 cells synthesized, 39,164 placed cells with taps, tree and buffers | top run 12 after its ECO stage |
| Top die | L, notch a quarter wide and half high; at most 101,400 um2 | 292.248 x 346.68 um, 101,317 um2 | top run 12 sign-off (goals) |
| Channels between engines | at most 12 um | 9.966 to 10.020 um | `make check-top-notch`, top run 12 after its ECO stage |
| Top scan chains | 8, each through the four engines | 8 chains of 3,250 to 3,255 flops, 26,024 flushed in order, 8 lockup latches | `make top-scan-flush`, top run 12 on the engine's recovery stage |
| SLVT share, top | at most 28% of cells | 1.4% | `make check-top-layout`, top run 12 on the engine's recovery stage |
| Flat timing of the top, both levels extracted | every session passes | 6 of 6 pass; setup +6.4 ps (func SS), hold +1.1 ps (FF) | `make flat-timing`, top run 12 on engine run 7 after its recovery stage |
| Withdrawn 256x128 macro | absent, and fails the build | synthesis and floorplan stop on it; absent from the routed engine | `make withdrawn-macro-check`, `make check-engine-layout` |

The commit of each figure is the one that adds its run record under `runs/`:
the figures of both levels' sign-off, flat timing and own checks come from
the commit that adds the sections "Run 7, hold-buffer recovery stage" of
`runs/engine_route.rst` and "Run 12 on the engine's recovery stage" of
`runs/top_route.rst`, on the flow of commit b74b1f3; the engine's instance
count is from commit cca0245, and the top's channel figures from commit
17a592c (run 12 after its ECO stage, whose layout the swap stage keeps).

## Release 1.0

Release 1.0 holds engine back-end run 7 after its hold-buffer recovery
stage and top run 12 after its swap stage on that engine. `make release
RELEASE_ENGINE_RUN="engine run 7 (recovery)" RELEASE_TOP_RUN="top run 12
(on engine recovery)"` builds it into `build/release/` (24 files: GDS,
netlist, LEF, Liberty and SPEF at SS, TT and FF, and the SDC of each mode
for both levels), and its manifest is committed as `views/manifest.txt`.
It replaces the build of commit c25abdf (engine run 7 after its ECO stage,
whose utilization check failed). No delivered file names the withdrawn
`fakeram_256x128`.

| Bar | Result |
|---|---|
| `signoff run signoff/tgen_engine.toml --release` | SIGNOFF PASS, 31 passed |
| `signoff run signoff/tgen_top.toml --release` | SIGNOFF PASS, 31 passed |
| Committed views equal the ones just built (`rebuilt`) | 5 of 5 at each level |
| Scan flush and reset check at both levels (`make gatesim`) | pass: 26,024 flops in 8 chains in order at the top, 5,293 in the engine; reset checks pass; the four `-fails` cases fail |
| Engine layout check | 6 of 6 (utilization 59.8%) |
| Top layout and notch checks | 8 of 8, 7 of 7 |
| Flat timing (`make flat-timing`) | 6 of 6 sessions pass |
| `make signoff` from a clean checkout with an empty build folder | exit status 0: SIGNOFF PASS at both levels (31 passed each) on databases equal byte for byte to the released ones; own checks and gate-level runs pass; three build faults found and fixed; resumed three times, so no single wall time (`runs/clean_build.rst`) |

The figures are those of the Status section. The stages ran on four
threads and detailed routing on eight. Each release-mode run wrote to a
folder of its own (`--out`), so that the top's levels check read the
engine's record run.

## Release 1.1 flow

The flow of release 1.1, which the runs on the mended RTL use, keeps the
floorplans of release 1.0 and takes out hold cells at their causes. Engine
run 8 below was built with it on the RTL before the mends. Release 1.0's scan chains were stitched by
placement before the clock tree, so most scan steps crossed clock leaves or
clock-gate groups and took hold cells for the skew; the chains are now
stitched again at the tree stage in the tree's order, and hold repair may
use the platform's delay cells (`doc/flow.rst`, section Scan chains). Each
level has a hold margin M (12 ps engine, 10 ps top), derived in the plan
(section Hold margins) from the shift measured from estimates to extraction.
The hold-cell report (`make hold-cells`, `doc/checks.rst`) counts every
cell added for hold by class and those that no end needs to keep M.

| Figure | Release 1.0 | Release 1.1 | Run, commit |
|---|---|---|---|
| Engine hold cells (hold-cell report) | 4,347, 316.9 um2 | 1,013, 103.3 um2 | engine run 8, f1d7ca8 |
| Engine hold cells before scan inputs | 3,470, 253.0 um2 | 428, 43.7 um2 | engine run 8, f1d7ca8 |
| Engine cell area, sign-off | 4,671.5 um2 | 4,457.1 um2 (-214.4) | engine run 8 sign-off |
| Engine power, workload run | 46.9 mW | 46.1 mW (-0.7) | engine run 8 sign-off |
| Engine SLVT cells | 1,859 (5.9%) | 1,751 (6.2%) | engine run 8 sign-off |
| Engine sign-off setup / hold | +8.5 / +3.8 ps | +15.0 / +7.7 ps | engine run 8 sign-off |
| Engine sign-off | SIGNOFF PASS, 30 passed (record); 31 (`--release`) | SIGNOFF PASS, 30 passed (record); 31 (`--release`, own folder) | engine run 8, f1d7ca8 |
| Top hold cells (hold-cell report) | 7,465, 545.4 um2 (4,106 needless at 10 ps) | 2,651 hold buffers by the final stage's count (hold-cell report not run) | top run 20, 40f393f |
| Top cell area, power, margins | 5,264.9 um2, 228.1 mW, +23.9 / +9.8 ps, flat +6.4 / +1.1 ps | 4,966.3 um2; flow +43.6 / +5.0 ps; flat +32.4 / +2.4 ps | top run 20 sign-off |

Closed in release 1.1 so far:

- Engine run 8 (`runs/engine_route.rst`, section Run 8): SIGNOFF PASS,
  30 passed, with 1,013 hold cells against 4,347, 428 of them before scan
  inputs against 3,470, and more setup and hold margin than release 1.0.
- The delivered mode SDCs name their reference pins (one per corner)
  and read with the kit, netlists and views alone; `make
  release-sdc-check` gave equal port slacks at every level, mode and
  corner on release 1.0's databases (`doc/integration.rst`, section Port
  budgets).

Open in release 1.1:

- A recovery stage for the top's needless hold cells (`make top-recover`,
  judged flat) removed 5,034 of release 1.0's 7,457 and routed clean, but
  flat hold then missed by 13 ps at FF, since its selection leaves out how
  much faster the kept cells get; the final stage reads the ECO database
  and the recovery stage was not run on top run 20 (`runs/top_route.rst`,
  section Recovery stage trial).
- The engine's timing views now carry the top's on-chip variation in their
  setup and hold arcs, but `make view-agreement` fails: on release 1.0's
  databases 66 setup paths per mode through the TX outputs of engines 1
  and 3 read 3.0 to 5.0 ps better than flat timing (limit 3 ps). Hold
  launched at engine outputs and setup through outputs with more than
  600 ohm of engine wire are left to flat timing. The views' clock-entry
  offset is fitted on top run 12's clock slews and must be fitted again on
  release 1.1's top.
- The engine's hold-cell report is counted by class only: its timed part
  reads the top in flat sessions, and flat timing of run 8's engine in
  release 1.0's top misses setup by 28.9 ps at `tx3_data[235]`, so the
  needless count at M waits for release 1.1's top.
- The platform's Liberty as the flow reads it still has the clock gates'
  GCLK condition, so the flow's own shift-mode timing leaves the gated
  engine flops out where it does not hold the gates' SE pins at 0; only
  the release's SDC generation reads sign-off's form of that Liberty.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, with the SRAM, clock-gate and synchronizer wrappers |
| `model/` | the reference model, the Murphi models of the replay protocol, our models of the SRAM macros |
| `tb/` | the self-checking top-level testbench |
| `constraints/` | SDC for each level and mode, and the flow's own SDC |
| `flow/` | one Yosys or OpenROAD script per stage, the run-time platform script and the own checks |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `designs/` | the design descriptions that sign-off reads |
| `doc/` | the plan, the interface specification, the review table, the flow and floorplan notes |
| `runs/` | the table of runs, a record of each run that decided something, and pictures |
| `tests/cases/` | inputs that the own checks must reject |

## Tools

The project needs the machine's `signoff` command (the sign-off of record:
only SIGNOFF PASS counts), Yosys with read_slang, OpenROAD and OpenSTA,
Verilator 5, Icarus Verilog, KLayout, `setarch` (util-linux; OpenROAD runs
with address-space randomization off), and the installed ASAP7 platform under
`$FLOW_HOME/platforms/asap7`. `make model` also needs `rumur` (Debian).

## Use

    make test          # the CI checks: see below
    make engine-views  # the engine to routed views, GDS with make engine-gds
    make top-gds       # the top to GDS, on the engine's views and GDS
    make top-views     # the top's hand-off views: LEF, netlist, SDC, Liberty and SPEF per corner
    make signoff       # both levels to GDS, the sign-off command at each level, and the own checks
    make checks checks-fail    # own layout checks and flat timing, and their bad inputs
    make gatesim       # gate-level scan flush and four-state reset check at both levels
    make model         # the replay protocol models (outside CI, about 2 minutes)
    make formal formal-fails   # formal proofs beside the bench (SymbiYosys) and the bench's
                               # counter preload test, and their bad inputs
    make hold-buffers  # hold buffers of both final databases by endpoint class (release 1.0's count)
    make hold-cells    # every cell added for hold by class, and those no end needs at the margin M
    make view-agreement        # engine port paths through the timing views against flat timing
    make release-sdc-check     # delivered SDCs against the committed ones, port by port
    make release       # hand-off views of both levels into one folder with a checked manifest
    make clock-skew    # clock insertion and skew over both levels, flat, per corner

The test command, which `.ci/run` calls, is `make test`. It builds the
run-time platform, checks that the withdrawn macro stops synthesis and the
floorplan, takes the engine through global placement and holds it to its
constraints and floorplan targets, runs `signoff run --early` on both levels,
and runs `signoff run --only lock,design,bench,coverage,mutants` on both
levels.

The own checks measure what the sign-off command does not: the SLVT share,
utilization growth, routing layers, the withdrawn macro and the 23 SRAMs,
the top's channels and notch, flat timing of the top with its engines read
flat (`doc/checks.rst`), and the scan flush and reset check in gate-level
simulation (`doc/gate_simulation.rst`). Each is seen to fail on a bad input
made from a good database.

The build folder is `build/`. Every result is rebuilt from the committed
files, and a stage reruns when the content of its inputs changes.
