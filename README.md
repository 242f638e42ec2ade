# sugarbird-EQ

sugarbird-EQ is the uplink MIMO equalizer of a 64-antenna radio-unit baseband chip. It solves each resource element for eight layers with three conjugate-gradient iterations, bit-exact to its reference model. It is built in ASAP7 for a 943 ps core clock as eight hardened eq_tile blocks (three lanes each) around a spine of eight 256x128 SRAMs in the top level sugarbird_eq.

![eq_tile after routing](runs/img/eq_tile_routed.png)

The routed tile (run signoff-tile-2), metal 2 to 6 from its GDS. The top after detailed placement is in `runs/img/sugarbird_eq_placed.png`: tiles in the two outer rows (lower row mirrored to face the spine), SRAM pairs under each column, and the top's own cells in the spine.

The design is not signed off. The tile is routed, streamed to GDS and run through every sign-off group, with one item open. The top is routed with three markers left, and its repair round, GDS and full sign-off run are not done.

## Targets and results

Sign-off figures are from `signoff run` at SS (0.63 V, 100 C) and FF with 5% derates, extracted parasitics and propagated clocks. Flow figures name their stage. SRAM arcs come from the kit's typical-only model and are estimates.

| Figure | Target | Measured | Commit and run |
|---|---|---|---|
| worst setup slack, eq_tile, func and shift, SS and FF | not negative | +2.5 ps (func, SS) | eb1bc5c, run signoff-tile-2 |
| worst hold slack, eq_tile, both modes and corners | not negative | +5.8 ps (FF) | eb1bc5c, run signoff-tile-2 |
| clock skew / latency / clock-pin slew, eq_tile | skew at most 80 ps; slew at most 60 ps | 53.7 ps / 269.9 ps / 50.3 ps | eb1bc5c, run signoff-tile-2 |
| port skew, eq_tile | within 5% of the period or 30 ps | 23.6 ps | eb1bc5c, run signoff-tile-2 |
| static IR drop, eq_tile | at most 0.75% | 0.32% (2.2 mV) | eb1bc5c, run signoff-tile-2 |
| power, eq_tile, test=mf | reported | 12.72 mW | eb1bc5c, run signoff-tile-2 |
| placed cells and utilization, eq_tile | about 27,000; 58% at the start | 30,099 with clock and hold buffers; 61.4% routed | eb1bc5c, run signoff-tile-2 |
| router markers, DRC and LVS, eq_tile | none | none (13,430 DRC markers in classes that stock blocks break too, not judged) | eb1bc5c, run signoff-tile-2 |
| sign-off verdict, eq_tile | SIGNOFF PASS | OPEN: port_buffers alone (8 ports without a buffer) | eb1bc5c, run signoff-tile-2 |
| worst setup / hold slack, sugarbird_eq after its tree (flow, slow and fast corners, placement parasitics) | not negative | -153.0 ps / -118.9 ps | 9e1fd16, run cts-top-6 |
| global-route overflow, sugarbird_eq | none | none on any layer, 18.1% of tracks | 9e1fd16, run groute-top-1 |
| routing markers and extracted slack, sugarbird_eq (flow, before its repair round) | none; not negative | 3 Metal Spacing markers after 30 rounds; setup -143.6 ps, hold -88.4 ps | 02c39e1, run route-top-1 |
| sign-off verdict, sugarbird_eq | SIGNOFF PASS | not run (no repair round or GDS yet) | none |
| element interval × LANES | at most 448 cycles | 144 × 3 = 432 | top bench test=workload, in every CI run |
| fusion-loop latency | at most 32 cycles | 30 cycles in every one of 817 loops over the 12 top runs | scripts/sim.mk check-fusion-latency on the RTL at e4eee22 |
| register-file cell area | reported | 929.8 µm² | eb1bc5c, scripts/checks.mk on the routed tile |
| register-file worst read / write slack | reported, not negative | setup SS +76.6 / +342.4 ps, FF +437.2 / +633.6 ps; hold SS +122.7 / +46.7 ps, FF +54.9 / +17.7 ps | eb1bc5c, scripts/checks.mk on the routed tile, run signoff-tile-2 |
| clock skew across levels | at most 100 ps | not measured (flat timing needs the routed top) | none |
| tile clock pins against their targets at the top | reported | six tiles within 41 ps, tile 4 +63 ps, tile 7 +76 ps | 9e1fd16, run cts-top-6 |
| SLVT share of cells | at most 25% | 0%: routed tile 9,140 LVT and 20,959 RVT; top 0 of 50,360 after floorplan | scripts/checks.mk |
| static IR drop, sugarbird_eq | at most 2.25% | not run | none |
| cells of the top's own logic (sign-off size check) | at most 54,000 (1.5 × 36,000) | 48,433 (plan estimate 18,000) | 258238c, run synth-top-4 |
| die of sugarbird_eq | derived from the tile | 517.698 × 227.070 µm | run place-top-1 |
| benches on RTL, both levels | pass | top 12 runs, tile 9 runs | 3a1727a, `.ci/run` in a clean clone with an empty HOME (19 min 43 s) |
| coverage, both levels | 90% of lines and branches | 100% and 100% at both levels (three exclusions at the top) | 341cc69, signoff --only coverage |
| mutants, both levels | 26 of 30 and 14 of 20 caught | tile 30 of 30 and 20 of 20; top 28 of 30 and 20 of 20 | e4eee22, signoff --only mutants |
| scan shift through every chain | every chain flushes | tile: 4 chains of 838 and 839 stages on the final netlist; top: 37 chains on its placed netlist | eb1bc5c, scripts/sim.mk; the top's final netlist not yet run |
| four-state reset simulation | no control output unknown after reset | pass: tile on its final netlist, top on its placed netlist | eb1bc5c, scripts/sim.mk; the top's final netlist not yet run |

Runs are listed in `runs/runs.csv`, each run that decided something has a record in `runs/`, and `runs/signoff.csv` holds the figures that `signoff run --record` wrote.

## Status

RTL freeze is declared at commit 258238c (doc/plan.rst, RTL freeze): a later RTL change needs a reason from a sign-off report, a review finding or a failing test.

Closed: the specification (`doc/`), the bit-exact reference model and its generated cases, the RTL of every unit at full size, both testbenches with their mutants and full coverage, the constraints for both modes, and the flow from synthesis to GDS and hand-off views at the tile. The tile passes every sign-off group but electrical, and the project's floorplan, scan, four-state, register-file and outline checks on its final layout.

Open, with figures in `signoff/pending`:

- eq_tile: 8 ports meet logic with no buffer between (port_buffers). Buffering them in the repair round stalled the reroute (run eco-tile-1), so the ports get their buffers before routing in the next pass.
- sugarbird_eq: detailed routing left 3 markers (run route-top-1); the repair round, the GDS and the full sign-off run are not done. After its tree the top misses setup by 153 ps in eq_recursion and hold by 119 ps at the west bus edge (run cts-top-6): the edge registers clock about 180 ps after the mean arrival through long leaf wires, and two tiles join their feeds 63 and 76 ps late (run cts-top-6). The top's static IR run, flat timing across the levels and skew across levels wait for its routed database.
- Two top-level mutants survive within the bars: a feeder's row_valid stuck at 1 and one bit of the phase compare behind alpha_factor_load in eq_recursion (survivor 27). A cycle-by-cycle comparison of the original and each mutant over all 12 top runs, in a scratch bench that is not part of the repository, showed no output change, and neither can change an output, since the row register reloads the value it holds and the compare is always true where it is used. The tool could not prove them equivalent.
- The top's own logic is about three times the 18,000 cells of the first estimate (see `doc/plan.rst`, Top logic).

## Commands

```
make ci                       # what CI runs: model tests, benches with mutants, the tile
                              # through global placement with its checks, the top through
                              # pin placement, and early sign-off of both levels
make signoff                  # both levels from this checkout to GDS and hand-off views,
                              # signoff run of each in full (figures recorded), then the
                              # project's own checks; several hours
make tile                     # eq_tile to GDS, views and hand-off files in build/eq_tile/handoff
make top                      # the tile, then sugarbird_eq to GDS and hand-off files
make placed                   # both levels through detailed placement only
make own-checks               # floorplan, scan shift, four-state, fusion-loop, flat timing,
                              # outline, Vt, register-file and bump checks on the final layouts
make bench                    # top and tile testbenches on RTL
make synth LEVEL=eq_tile      # synthesis of one level (eq_tile or sugarbird_eq)
make check-floorplan          # floorplan and scan check of both placed levels, with its damaged cases
make early                    # early sign-off of the placed tile and the synthesized top
make pictures                 # layout pictures of both placed levels into runs/img
```

Stages follow the content of their inputs, so a fresh checkout over a kept build folder rebuilds only what changed. `build/` may be a link to a folder elsewhere. The hand-off views of a level are its GDS, abstract LEF, Liberty at the slow, typical and fast corners (each written in a session of its own, from the functional SDC without the clock's driving cell), final netlist, SPEF for each corner (ASAP7 has one set of RC rules, so the three are the same extraction) and the SDC of each mode.

## Tools

- `signoff`, the installed sign-off command, which the project needs and does not provide
- OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform
- Yosys with its built-in read_slang
- Verilator and Icarus Verilog
- KLayout, for the GDS
- Python 3 with pytest (CI installs pytest)
