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

<img src="runs/tgen_top_route.png" width="300" alt="routed top level"> <img src="runs/tgen_engine_route.png" width="130" alt="routed engine">

The routed top of top run 7 (engines as blocks, the notch in the
north-east corner) and the routed engine of back-end run 6
(`runs/top_route.rst`, `runs/engine_route.rst`).

## Status

The design is **not signed off**. The RTL of both levels is frozen (see the
plan, section RTL freeze). Figures below are from commit d913dee and the
runs named in the table.

Closed: the RTL of both levels at full size, with the fixes of the design
review's second reading; the testbench and reference model (all twelve runs
pass at both levels, coverage 99.5% of lines and 98.2% of branches at the
top, the mutant bars met); the replay protocol models; the constraints of
both modes; both levels from RTL to GDS with hand-off views (engine
back-end run 6, top run 7); the top's scan stitching (8 chains through the
four engines, flushed at gate level on the final netlists), clock trees,
routing without violations, and its layout checks (channels, notch, layers,
SLVT, the 23 SRAMs).

Open, each with its figure in `signoff/pending`:

- Engine: slew on one net (the template hold register's select, 108 loads)
  reaches 347 ps at FF against the SDC's 320 ps. A trial with a fanout limit
  at global routing removed it; it joins the flow with the next engine run,
  which rebuilds the top.
- Top (run 7, full sign-off run in both modes at SS, TT and FF, SIGNOFF
  OPEN with 23 checks passed): hold misses
  after extraction (-8.5 ps at SS, -30.9 ps at TT, -43.1 ps at FF on 152 of
  10,360 endpoints; setup met at +6.1 ps), though hold met on the global routes; static IR drop of
  29.6% on VDD, all of it in the rows of the channels between the engines
  (cause not yet confirmed); slew over 320 ps on 23 pins at SS; no
  port buffers (612 ports); one clock pin at 173 ps of slew at TT; the
  engines' scan inputs, rewired by stitching, differ from the RTL in the
  equivalence and RTL checks. DRC passed on the 210 windows that sign-off
  draws; the fault check does not apply to the top.
- Flat timing of the top in sta fails: 2,298 drivers find no parasitics
  (not yet diagnosed), and it reads hold at -58.6 ps (SS) and -63.7 ps (FF)
  and setup at -5.3 ps (SS) on one reset path into an engine.
- No ECO stage that reroutes works yet: on a routed database, detailed
  routing rerouted the whole block. The top's eco stage makes only changes
  that need no routing (net names).
- The top's `levels` check cannot pass while the engine's run is OPEN.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Line rate, every link | 256 Gb/s | 256 Gb/s | bench `+test=workload`, `runs/bench.rst` |
| Replay latency, NAK to first replayed flit | at most 7 cycles | 5 cycles | bench `+test=replay`, `+test=protocol`, `runs/bench.rst` |
| Bench at both levels | every run passes | 12 of 12 | `runs/bench.rst` |
| Coverage, top (engine) | 90% of lines and branches | 99.5% and 98.2% (99.6% and 97.6%) | `runs/bench.rst` |
| Mutants caught, top | 26 of 30 and 14 of 20 | 30 of 30 and 19 of 20 | `runs/bench.rst` |
| Engine setup at SS, extracted, both modes | no violation | +7.1 ps | engine run 6 sign-off, `runs/engine_route.rst` |
| Engine hold at SS and FF, extracted | no violation | +17.3 ps, +2.1 ps | engine run 6 sign-off |
| Engine static IR drop | at most 0.5% | 0.35% | engine run 6 sign-off |
| Engine DRC, LVS (metal traced to pins) | clean | 0 violations, pass | engine run 6 sign-off |
| Engine slew | at most 320 ps | 347 ps on one net | engine run 6 sign-off, pending |
| Engine instances | about 23,000 planned, 46,000 ceiling | 24,748 synthesized, 30,695 routed | engine run 6 |
| Engine die | | 97.092 x 162.54 um | engine run 6 |
| Engine utilization | 54% start | 59.2% routed (own bound 60.1%) | `make check-engine-layout`, engine run 6 |
| SLVT share | at most 28% of cells | 0.8% (engine) | `make check-engine-layout`, engine run 6 |
| Top setup and hold after the clock tree, estimated | no violation | +8.4 ps; +12.5 ps (SS), +6.0 ps (FF) | top run 7, `runs/top_route.rst` |
| Top setup and hold at global routing, estimated | no violation | +8.1 ps; +13.8 ps (SS), +9.3 ps (FF) | top run 7 |
| Top setup at SS, sign-off | no violation | +6.1 ps | top run 7 sign-off, `runs/top_route.rst` |
| Top power, workload run | | 223.8 mW | top run 7 sign-off |
| Top DRC (210 of 1,050 windows, as sign-off samples) | clean | pass | top run 7 sign-off |
| Top hold at SS, TT and FF, sign-off | no violation | -8.5, -30.9, -43.1 ps | top run 7 sign-off, pending |
| Top static IR drop, VDD and VSS | at most 2.5% | 29.6%, 3.6% | top run 7 sign-off, pending |
| Top slew | at most 320 ps | 374.8 ps, 23 pins at SS | top run 7 sign-off, pending |
| Top routing | no violation | 0 after 14 passes | top run 7 |
| Top instances (own logic) | about 16,000 planned, 32,000 ceiling | 23,664 synthesized, 31,386 routed | top run 7 |
| Top die | L, notch a quarter wide and half high | 292.248 x 346.68 um | top run 7 |
| Channels between engines | at most 12 um | 9.966 to 10.020 um | `make check-top-notch`, top run 7 |
| Top scan chains | 8, each through the four engines | 8 chains, 26,024 flops flushed in order, 16 lockup latches | `make top-scan-flush`, top run 7 |
| SLVT share, top | at most 28% of cells | 1.0% | `make check-top-layout`, top run 7 |
| Withdrawn 256x128 macro | absent, and fails the build | synthesis and floorplan stop on it; absent from the routed engine | `make withdrawn-macro-check`, `make check-engine-layout` |

The commit of each figure is the one that adds its run record under `runs/`.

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
Verilator 5, Icarus Verilog, KLayout, and the installed ASAP7 platform under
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
