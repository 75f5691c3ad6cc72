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

The routed top of top run 12 after its ECO stage (engines as blocks, the
notch in the north-east corner) and the routed engine of back-end run 6
(`runs/top_route.rst`, `runs/engine_route.rst`).

## Status

The engine is **signed off**: engine back-end run 7 ends `SIGNOFF PASS
tgen_engine: 31 passed` in a full run of `signoff run
signoff/tgen_engine.toml` (both modes, SS, TT and FF), rebuilt from the
committed files on a new machine (commit b496077 flow; sign-off at commit
a626d16, with its hand-off views in `views/tgen_engine/` checked under
`[[rebuilt]]`). The top is **not signed off**: its last routed and
signed-off run is top run 7 (SIGNOFF OPEN), built on engine run 6; top
runs 8 to 11 have not been routed to the end, and run 12 is routed with one
violation left and not yet signed off. The RTL of both levels is frozen (plan, section
RTL freeze).

Closed: the RTL of both levels at full size; the testbench and reference
model; the replay protocol models; the constraints of both modes; the engine
from RTL to GDS and views at SIGNOFF PASS (run 7: fanout limit at global
routing, tree cells locked, a fresh global route for the detailed router,
the reset's minimum input delay, M5 kept off the SRAMs' pins), with its
gate-level scan flush and reset check passing on the rebuilt netlist; the
top from RTL to GDS with views (run 7); flat timing of the top reads every
net of both levels; the hold-buffer report by endpoint class; the release
target and its checked manifest; the integration notes.

Open at the engine (own checks, `runs/engine_route.rst`): utilization
60.7% against the own check's 60.1%, from 6,345 hold buffers (5,376 before
scan inputs, from chains that alternate between gated and ungated flops);
the engine's hold room (+4.7 ps) is less than the 7 to 9 ps by which flat
timing read hold worse at its outputs in top run 7. A trial of the scan
order by clock gate (not in the flow) cut the hold buffers to 4,643 and
utilization to 59.9% on the global routes, but missed setup by 36.3 ps at
the PHY's ready into the output register (`runs/engine_route.rst`).

Open at the top, each with its figure in `signoff/pending` (top run 12):

- slack: setup -21.8 ps at SS on 3 port-feed endpoints into engine 1;
  hold -8.4 ps at FF on 4 endpoints behind a long branch net of the
  register tree. No hold repair after routing.
- clocks: clock slew 61.2 ps at TT on 7 of 4,864 clock pins (at most 60).
- routing: one M6 spacing against the notch's obstruction on its west edge.
- Flat timing fails setup at SS (-67.5 ps, link 1's return feeds inside
  engine 1) and hold at FF (-8.4 ps).
- The sign-off record holds run 7's figures.

Run 7's misses on IR drop, slew, port buffers, equiv, rtl, levels, lvs and
drc are closed in run 12's sign-off.

Top run 8 (flow of commits 60ce2e2 to ea42c2d) addresses every class but
the tree: the top's flops stitched after engine 3 only, a buffer at every
port but the clocks and AXI4-Lite, registers moved off branch nets, branch
nets on M6 and M7, slew repaired to 170 ps, the returns kept off the notch,
the new grid. Its first global route read hold -77.2 / -84.0 ps at SS /
FF, from tree buffers in the column channel that drove the region under
the notch across engine 2. Top run 9 (commit ff75ad5) hangs that region on
a tap of its own (hold +2.4 / -28.6 ps on its first global route), but its
global-route repairs ran past an hour on `scan_en` setup, which the flow's
constraints timed at 1 GHz, and then on 4,637 hold endpoints under the
22 ps aim. There is no post-route hold repair: on the routed engine,
detailed routing after 31 hold buffers rerouted the whole block (1,051,432
violations after its first pass), so hold is repaired before routing.

Top run 10 (commit a9ef381) multicycles `scan_en` and `test_mode` over
the shift clock's 10 ns in the flow's constraints, repairs slew to 170 ps
at placement and hold to the 22 ps aim at the tree. Its global-route stage
took 50 minutes and ended with setup -27.3 ps (a port feed into engine 3)
and hold +46.2 / +11.1 ps at SS / FF, no overflow. Detailed routing went
from 9,782 violations to 29 in nine passes and then stayed at 29 for four
more: 28 of them lie at the notch's inner corner (x 219.2, y
173.3 um), in the strip between the last row and the notch, and one is an
`axi_clk` wire over the `s_axi_wdata[0]` pin on the west edge. Run 10 was
stopped in detailed routing (`runs/top_route.rst`, section run 10), so no
extracted figure of the top exists after run 7. A keep-out at the notch
corner (commit 295b7df: 15.7% of the corner's rows filled at placement,
against 46.6%) failed the legalization check on 77 taps and end caps
inside it and was taken out again.

Top run 12 (commit 9e29ba3) keeps the notch corner free with fixed filler
cells on the free sites within 3.24 um of it, placed after the taps, which
pass the legalization checks. Its detailed routing went from 10,086
violations to 1 in six passes (1 h 26 min in all), with nothing left at the
corner; the one left is an M6 wire 0.071 um from the notch's obstruction on
its west edge (`runs/top_route.rst`, section run 12). At global routing
setup was -62.3 ps (the event log's done flag into the AXI read data, and
port feeds of links 1 and 3) and hold at FF -3.6 ps. After extraction in
the ECO stage: setup -57.3 ps at SS, hold +41.5 / +11.3 / -8.4 ps at SS /
TT / FF (one register behind a long branch net of the register tree). The
ECO stage now mends setup by LVT-to-SLVT swaps of the same layout, with no
wire changed (commit a2197a6), by script, and extracts in a session of
its own so that the router's patches stay in the database it writes
(commit eb6d206); 90 cells swapped, setup -28.5 ps at the final stage.

Sign-off of run 12 (commit eb6d206 flow; `signoff run
signoff/tgen_top.toml -j 8`, `runs/top_route.rst`): lock, size, structure,
design, crossings, placement, grid, equiv, parasitics, electrical (slew and
port buffers), corners, coverage, bench, power, lvs, rtl, macros,
exceptions, constrained, sdc, ir and gatesim pass. Static drop is 1.85%
on VDD and 1.89% on VSS (run 7: 29.6% and 3.6%). Still open, each with its
pending row: slack (setup -21.8 ps at SS on 3 port-feed endpoints into
engine 1; hold -8.4 ps at FF on 4 endpoints behind a long branch net of the
register tree), clocks (clock slew 61.2 ps at TT on 7 of 4,864 clock pins,
against 60), routing (one M6 wire 0.071 um from the notch). drc and levels pass
(the GDS holds engine run 7). The run ends `SIGNOFF FAIL tgen_top`: lvs and
levels fail only on their pending rows, written before the run and removed
since; record fails because the recorded figures are run 7's (cell area,
wire length, setup and hold moved), and run 12 was not recorded, since it
is not signed off. Flat timing
(`make flat-timing`) on the same databases fails setup at SS (-67.5 ps,
TNS -26 ns, link 1's return feeds into registers inside engine 1) and
hold at FF (-8.4 ps); it passes at TT and in shift at SS and TT. Every
driven net of both levels now has extracted wire. The top's own layout,
notch and channel checks pass on run 12 (SLVT 1.2%, row fill 40.1%).

The table below keeps run 7's figures where the text above gives run 12's.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Line rate, every link | 256 Gb/s | 256 Gb/s | bench `+test=workload`, `runs/bench.rst` |
| Replay latency, NAK to first replayed flit | at most 7 cycles | 5 cycles | bench `+test=replay`, `+test=protocol`, `runs/bench.rst` |
| Bench at both levels | every run passes | 12 of 12 | `runs/bench.rst` |
| Coverage, top (engine) | 90% of lines and branches | 99.7% and 98.4% (100% and 98.1%) | `runs/bench.rst` |
| Mutants caught, top | 26 of 30 and 14 of 20 | 30 of 30 and 19 of 20; the survivor proved equivalent at the ports (`make formal`) | `runs/bench.rst` |
| Engine setup, SS, TT and FF, both modes, sign-off | no violation | +0.5 ps | engine run 7 sign-off, `runs/engine_route.rst` |
| Engine hold, SS, TT and FF, sign-off | no violation | +4.7 ps | engine run 7 sign-off |
| Engine static IR drop | within the limit | pass | engine run 7 sign-off |
| Engine DRC, LVS (metal traced to pins) | clean | 0 violations, pass | engine run 7 sign-off |
| Engine slew | at most 320 ps | pass | engine run 7 sign-off |
| Engine instances | 23,000 planned, corrected to 24,726 | 24,721 cells synthesized; 6,345 hold buffers after routing | engine run 7, `make hold-buffers` |
| Engine die | at most 15,800 um2 | 15,781 um2 (97.092 x 162.54 um) | engine run 7 sign-off |
| Engine power, workload run | | 46.7 mW | engine run 7 sign-off |
| SLVT share | at most 28% of cells | 1.1% (engine) | engine run 7 final stage |
| Top setup and hold after the clock tree, estimated | no violation | +8.4 ps; +12.5 ps (SS), +6.0 ps (FF) | top run 7, `runs/top_route.rst` |
| Top setup and hold at global routing, estimated | no violation | +8.1 ps; +13.8 ps (SS), +9.3 ps (FF) | top run 7 |
| Top setup at SS, sign-off | no violation | +6.1 ps | top run 7 sign-off, `runs/top_route.rst` |
| Top power, workload run | | 223.8 mW | top run 7 sign-off |
| Top DRC (210 of 1,050 windows, as sign-off samples) | clean | pass | top run 7 sign-off |
| Top hold at SS, TT and FF, sign-off | no violation | -8.5, -30.9, -43.1 ps | top run 7 sign-off, pending |
| Top static IR drop, VDD and VSS | at most 2.5% | 29.6%, 3.6% | top run 7 sign-off, pending |
| Top slew | at most 320 ps | 374.8 ps, 23 pins at SS | top run 7 sign-off, pending |
| Top routing | no violation | 0 after 14 passes | top run 7 |
| Top instances (own logic) | 16,000 planned, corrected to 23,660 | 23,657 cells synthesized, 31,386 routed | top run 7 |
| Top die | L, notch a quarter wide and half high | 292.248 x 346.68 um | top run 7 |
| Channels between engines | at most 12 um | 9.966 to 10.020 um | `make check-top-notch`, top run 7 |
| Top scan chains | 8, each through the four engines | 8 chains, 26,024 flops flushed in order, 16 lockup latches | `make top-scan-flush`, top run 7 |
| SLVT share, top | at most 28% of cells | 1.0% | `make check-top-layout`, top run 7 |
| Withdrawn 256x128 macro | absent, and fails the build | synthesis and floorplan stop on it; absent from the routed engine | `make withdrawn-macro-check`, `make check-engine-layout` |

The commit of each figure is the one that adds its run record under `runs/`;
the engine's figures are from commits cca0245 and 3cd3854 (repeated by the
rebuild of commit a626d16), the top's from commit d913dee. The engine's own
layout checks and gate-level checks ran on the rebuilt run 7; flat timing
has not been run on engine run 7, since no top is routed on it.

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
    make formal formal-fails   # formal proofs beside the bench (SymbiYosys), and their bad inputs
    make hold-buffers  # hold buffers of both final databases by endpoint class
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
