# sugarbird-EQ

sugarbird-EQ is the uplink MIMO equalizer of a 64-antenna radio-unit baseband chip. It solves each resource element for eight layers with three conjugate-gradient iterations, bit-exact to its reference model. It is built in ASAP7 for a 943 ps core clock as eight hardened eq_tile blocks (three lanes each) around a spine of eight 256x128 SRAMs in the top level sugarbird_eq.

![sugarbird_eq after placement](runs/img/sugarbird_eq_placed.png)

The top after detailed placement: tiles in the two outer rows (lower row mirrored to face the spine), SRAM pairs under each column, and the top's own cells in the spine (red the recursion unit, yellow the adder tree and column hubs, teal the feeders and channel port, lavender the sample and result buffers, scheduler and registers). The tile is in `runs/img/eq_tile_placed.png` (blue the lanes, orange the register file, green the lane sum and energy, purple the bus stages and row buffer).

The design is not signed off. Both levels are synthesized, floorplanned, given a power grid and scan flops, and placed; no clock tree, routing or GDS exists yet.

## Targets and results

Timing figures are at the slow corner (SS, 0.63 V, 100 C) with 5% derates, 28 ps setup uncertainty, placement parasitics and ideal clocks. SRAM arcs come from the kit's typical-only model and are estimates.

| Figure | Target | Measured | Commit and run |
|---|---|---|---|
| worst setup slack, eq_tile placed, func | no worse than -47 ps (5% of 943 ps) | +38.1 ps | 0d478b7 RTL and f61ec66 flow, run place-5 |
| worst setup slack, sugarbird_eq placed, func | no worse than -47 ps | +2.3 ps (eq_tile by its placed views) | 258238c, run place-top-5 |
| setup and hold at sign-off, modes func and shift, slow and fast corners | met | not run (no clock tree or routing) | none |
| element interval × LANES | at most 448 cycles | 144 × 3 = 432 | 258238c, top bench test=workload |
| element interval at LANES = 4 | at most 112 cycles | 96 | 258238c, top bench built at LANES = 4 by hand, not in CI |
| fusion-loop latency | at most 32 cycles | 30 by the schedule (assertion fusion_loop_in_slot in every top run); not printed by a run | 258238c, doc/tile.rst |
| placed cells of one tile | about 27,000 | 27,400 (28,260 with well taps) | run place-5 |
| cells of the top's own logic (sign-off size check) | at most 54,000 (1.5 × 36,000) | 48,433 (plan estimate 18,000) | 258238c, run synth-top-4 |
| tile utilization | 58% | 58.0% of a 116.262 × 57.780 µm core | run place-5 |
| die of sugarbird_eq | derived from the tile | 517.698 × 227.070 µm | run place-top-1 |
| register-file cell area | reported | 929.1 µm², 6,425 cells (placed) | run place-4 |
| register-file worst read / write slack | reported, not negative | +134.6 / +372.9 ps at the slow corner; fast corner not run | run place-4 |
| clock skew within a tile / across levels | at most 80 / 100 ps | not run (no clock tree) | none |
| SLVT share of cells | at most 25% | 0% (LVT and RVT only) | flow settings, run synth-vt |
| static IR drop, tile / top | at most 0.75% / 2.25% | not run | none |
| benches on RTL, both levels | pass | pass: top 12 runs, tile 9 runs | be0e403, `.ci/run` in a clean clone with an empty HOME (19 min 44 s) |
| mutants, both levels | 26 of 30 and 14 of 20 caught | tile 30 of 30 and 20 of 20; top 28 of 30 and 19 of 20 | be0e403, `.ci/run` in a clean clone |
| sign-off verdict, eq_tile and sugarbird_eq | SIGNOFF PASS | not run in full | none |

Runs are listed in `runs/runs.csv`, and each run that decided something has a record in `runs/`.

## Status

Closed: the specification (`doc/`), the bit-exact reference model and its generated cases, the RTL of every unit at full size, both testbenches with their mutant runs, the constraints for both modes, and the flow through detailed placement at both levels with scan chains, the floorplan check and early sign-off in CI.

Open, with figures in `signoff/pending`:

- Hold and the fast corner, which wait for the clock tree (placed hold slack with ideal clocks is -7.4 ps at the top and -7.3 ps in the tile).
- Clock trees, routing, GDS, the hand-off views and the full sign-off runs of both levels.
- The project's own scripts for scan shift simulation, four-state simulation, flat timing, skew and IR drop.
- Coverage, which is measured from RTL freeze on.
- Three top-level mutants survive, within the bars but without a test yet: a feeder's row_valid stuck at 1 (the tile takes every row fresh in its own cycle, so no port shows it), the core reset's hold count shortened from 15 to 7 cycles (no limit on it is specified), and one bit of the phase compare that decodes alpha_factor_load in eq_recursion (survivor 27, new with the re-pipelined unit).
- The top's own logic is about three times the 18,000 cells of the first estimate (see `doc/plan.rst`, Top logic).

## Commands

```
make ci                       # what CI runs: model tests, benches with mutants, the tile
                              # through global placement with its checks, the top through
                              # pin placement, and early sign-off of both levels
make bench                    # top and tile testbenches on RTL
make synth LEVEL=eq_tile      # synthesis of one level (eq_tile or sugarbird_eq)
make tile                     # eq_tile through detailed placement and its abstract views
make top                      # both levels through detailed placement
make check-floorplan          # floorplan and scan check of both placed levels, with its damaged cases
make early                    # early sign-off of the placed tile and the synthesized top
make pictures                 # layout pictures of both placed levels into runs/img
```

Stages follow the content of their inputs, so a fresh checkout over a kept build folder rebuilds only what changed. `build/` may be a link to a folder elsewhere.

## Tools

- `signoff`, the installed sign-off command, which the project needs and does not provide
- OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform
- Yosys with its built-in read_slang
- Verilator
- Python 3 with pytest (CI installs pytest)
