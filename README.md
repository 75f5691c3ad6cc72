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

<img src="runs/tgen_top_place.png" width="300" alt="placed top level"> <img src="runs/tgen_engine_place.png" width="130" alt="placed engine">

The top after placement (engines as hatched blocks, the notch in the
north-east corner) and one engine after placement, from the runs in
`runs/top_floorplan_placement.rst` and `runs/engine_placement.rst`.

## Status

The design is **not signed off**.

Closed: the RTL of both levels at full size, the testbench and reference
model (all twelve runs pass at both levels, with the mutant bars met), the
replay protocol models, the constraints of both modes, and both levels
through placement on their designed floorplans with setup met at SS before
the clock tree. The sign-off command's early run passes at both levels.

In progress: the engine's back end. Its chains are stitched and its clock
tree built, hold is closed at SS and FF, and global routing has no overflow
with setup at -16.4 ps on one path (`runs/engine_first_route.rst`). Its
detailed routing had not converged when this was written.

Open: scan stitching of the top, the top's clock tree, routing, GDS, hand-off
views from routed databases, and every check that needs them (timing with
extracted parasitics, power, IR drop, DRC, LVS, equivalence, gate-level
simulation, coverage). No full `signoff run` has been made, and each check
not yet run stands in `signoff/pending`. RTL freeze has not been declared.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Line rate, every link | 256 Gb/s | 256 Gb/s | bench `+test=workload`, `runs/bench.rst` |
| Replay latency, NAK to first replayed flit | at most 7 cycles | 5 cycles | bench `+test=replay`, `+test=protocol`, `runs/bench.rst` |
| Bench at both levels | every run passes | 12 of 12 | `runs/bench.rst` |
| Mutants caught, top | 26 of 30 and 14 of 20 | 30 of 30 and 19 of 20 | `doc/verification.rst` |
| Engine setup at SS after placement (ideal clocks) | WNS within 50 ps before the tree | +1.8 ps | two-editor engine, `runs/engine_placement.rst` |
| Top setup at SS after placement (ideal clocks) | WNS within 50 ps before the tree | +22.5 ps | top run 5, `runs/top_floorplan_placement.rst` |
| Engine instances | about 23,000 planned, 46,000 ceiling | 24,044 synthesized, 25,326 placed (2 field editors) | `runs/engine_placement.rst` |
| Top instances (own logic) | about 16,000 planned, 32,000 ceiling | 23,664 synthesized, 25,913 placed | top run 5 |
| SLVT share | at most 28% of cells | 0.1% (engine), 0.0% (top) | placement runs |
| Engine starting utilization | 54% | 54% at the floorplan, 56% placed | engine placement |
| Channels between engines | at most 12 um | 9.97 to 10.00 um | top run 5 |
| Top outline | L, notch a quarter wide and half high | 292.248 x 346.68 um, lower leg 171.18 um inside the core | top run 5 |
| Withdrawn 256x128 macro | absent, and fails the build | synthesis and floorplan stop on it | `make withdrawn-macro-check` |
| Setup at SS, hold at SS and FF, both modes, extracted | no violation | not run (no routed level yet) | |
| Static IR drop | 0.5% engine, 2.5% top | not run | |
| DRC and LVS | clean | not run | |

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
    make engine-views  # the engine to routed views
    make top-place     # the top through placement, on the engine's views
    make model         # the replay protocol models (outside CI, about 2 minutes)

The test command, which `.ci/run` calls, is `make test`. It builds the
run-time platform, checks that the withdrawn macro stops synthesis and the
floorplan, takes the engine through global placement and holds it to its
constraints and floorplan targets, runs `signoff run --early` on both levels,
and runs `signoff run --only lock,design,bench,mutants` on both levels.

The build folder is `build/`. Every result is rebuilt from the committed
files, and a stage reruns when the content of its inputs changes.
