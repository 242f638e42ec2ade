# sugarbird-EQ

sugarbird-EQ is the uplink MIMO equalizer of a 64-antenna radio-unit baseband chip. It solves each resource element for eight layers with three conjugate-gradient iterations, bit-exact to its reference model. It is built in ASAP7 for a 943 ps core clock as eight hardened eq_tile blocks (three lanes each) around a spine of eight 256x128 SRAMs in the top level sugarbird_eq.

![eq_tile after routing](runs/img/eq_tile_routed.png)

The routed tile (run signoff-tile-5), metal 2 to 6 from its GDS. The top after detailed placement is in `runs/img/sugarbird_eq_placed.png`: tiles in the two outer rows (lower row mirrored to face the spine), SRAM pairs under each column, and the top's own cells in the spine.

The design is not signed off. The tile is routed, streamed to GDS and run through every sign-off group and is SIGNOFF PASS (run signoff-tile-5). The top is routed with three markers left; its repair round stopped in the router (run eco-top-2), so it has no GDS or sign-off run yet, and its misses come from its clock tree, which the flow now balances (trial run cts-top-7, not yet routed).

## Targets and results

Sign-off figures are from `signoff run` at SS (0.63 V, 100 C) and FF with 5% derates, extracted parasitics and propagated clocks. Flow figures name their stage. SRAM arcs come from the kit's typical-only model and are estimates.

| Figure | Target | Measured | Commit and run |
|---|---|---|---|
| worst setup slack, eq_tile, func and shift, SS and FF | not negative | +10.7 ps (func, SS) | 20c3470, run signoff-tile-5 |
| worst hold slack, eq_tile, both modes and corners | not negative | +5.8 ps (FF) | 20c3470, run signoff-tile-5 |
| clock skew / latency / clock-pin slew, eq_tile | skew at most 80 ps; slew at most 60 ps | 53.8 ps / 270.4 ps / 50.3 ps | 20c3470, run signoff-tile-5 |
| port skew, eq_tile | within 5% of the period or 30 ps | 23.6 ps | 20c3470, run signoff-tile-5 |
| static IR drop, eq_tile | at most 0.75% | 0.32% (2.24 mV, VSS) | 20c3470, run signoff-tile-5 |
| power, eq_tile, test=mf | reported | 12.74 mW | 20c3470, run signoff-tile-5 |
| placed cells and utilization, eq_tile | about 27,000; 58% at the start | 30,108 with clock, hold and port buffers; 61.4% routed | 20c3470, run signoff-tile-5 |
| router markers, DRC and LVS, eq_tile | none | none at sign-off (13,634 DRC markers in classes that stock blocks break too, not judged; the router's own count after the repair round is 1, an M5 spacing between the clk and scan_out[3] pins, which sign-off's routing check and DRC pass) | 20c3470, runs eco-tile-5 and signoff-tile-5 |
| sign-off verdict, eq_tile | SIGNOFF PASS | SIGNOFF PASS | 20c3470, run signoff-tile-5 |
| worst setup / hold slack, sugarbird_eq after its tree (flow, slow and fast corners, placement parasitics) | not negative | -153.0 ps / -118.9 ps | 9e1fd16, run cts-top-6 |
| global-route overflow, sugarbird_eq | none | none on any layer, 18.1% of tracks | 9e1fd16, run groute-top-1 |
| routing markers and extracted slack, sugarbird_eq (flow, before its repair round) | none; not negative | 3 Metal Spacing markers after 30 rounds; setup -143.6 ps, hold -88.4 ps | 02c39e1, run route-top-1 |
| repair round, sugarbird_eq (flow estimates) | not negative | setup -116.6 ps after sizing, hold +5.0 ps after 2,884 buffers; rerouting stopped on DRT-1231 in its third pass, nothing saved | 7e7777c, run eco-top-2 |
| register clock arrivals at the top, 5th to 95th percentile (tree stage, estimated) | within the 100 ps skew target | 549 to 690 ps as routed; 623 to 655 ps with the balanced tree (not routed) | 9e1fd16, run cts-top-6; 0d7d6fa, run cts-top-7 |
| sign-off verdict, sugarbird_eq | SIGNOFF PASS | not run (the repair round left no database, so there is no GDS) | none |
| element interval × LANES | at most 448 cycles | 144 × 3 = 432 | top bench test=workload, in every CI run |
| fusion-loop latency | at most 32 cycles | 30 cycles in every one of 817 loops over the 12 top runs | scripts/sim.mk check-fusion-latency on the RTL at e4eee22 |
| register-file cell area | reported | 929.8 µm² | 20c3470, scripts/checks.mk on the routed tile (run signoff-tile-5) |
| register-file worst read / write slack | reported, not negative | setup SS +76.5 / +341.7 ps, FF +437.1 / +633.2 ps; hold SS +122.5 / +46.6 ps, FF +54.7 / +17.7 ps | 20c3470, scripts/checks.mk on the routed tile, run signoff-tile-5 |
| clock skew across levels | at most 100 ps | not measured (flat timing needs the routed top) | none |
| tile clock pins against their targets at the top | reported | six tiles within 41 ps, tile 4 +63 ps, tile 7 +76 ps as routed; -18.1 to +38.9 ps with the balanced tree (not routed) | 9e1fd16, run cts-top-6; 0d7d6fa, run cts-top-7 |
| SLVT share of cells | at most 25% | 0%: routed tile 9,189 LVT and 20,919 RVT; top 0 of 50,360 after floorplan | 20c3470, scripts/checks.mk |
| static IR drop, sugarbird_eq | at most 2.25% | not run | none |
| cells of the top's own logic (sign-off size check) | at most 54,000 (1.5 × 36,000) | 48,433 (plan estimate 18,000) | 258238c, run synth-top-4 |
| die of sugarbird_eq | derived from the tile | 517.698 × 227.070 µm | run place-top-1 |
| benches on RTL, both levels | pass | top 12 runs, tile 9 runs | 9cd3291, `.ci/run` in a clean clone with an empty HOME (19 min 38 s, beside a top placement run) |
| coverage, both levels | 90% of lines and branches | 100% and 100% at both levels (three exclusions at the top) | 341cc69, signoff --only coverage |
| mutants, both levels | 26 of 30 and 14 of 20 caught | tile 30 of 30 and 20 of 20; top 28 of 30 and 20 of 20 | e4eee22, signoff --only mutants |
| scan shift through every chain | every chain flushes | tile: 4 chains of 838 and 839 stages on the final netlist; top: 37 chains on its placed netlist | 20c3470, scripts/sim.mk; the top's final netlist not yet run |
| four-state reset simulation | no control output unknown after reset | pass: tile on its final netlist, top on its placed netlist | 20c3470, scripts/sim.mk; the top's final netlist not yet run |

Runs are listed in `runs/runs.csv`, each run that decided something has a record in `runs/`, and `runs/signoff.csv` holds the figures that `signoff run --record` wrote.

## Status

RTL freeze is declared at commit 258238c (doc/plan.rst, RTL freeze): a later RTL change needs a reason from a sign-off report, a review finding or a failing test.

Closed: the specification (`doc/`), the bit-exact reference model and its generated cases, the RTL of every unit at full size, both testbenches with their mutants and full coverage, the constraints for both modes, and the flow from synthesis to GDS and hand-off views at the tile. The tile is SIGNOFF PASS (run signoff-tile-5, every group) and passes the project's floorplan, four-state, register-file, outline and Vt checks on its final layout.

Open, with figures in `signoff/pending`:

- sugarbird_eq: detailed routing left 3 markers (run route-top-1). Its repair round sized cells, added 2,884 hold buffers and 89 port buffers, and stopped in its third pass of rerouting when the router found a scan-enable pin with no access point (DRT-1231, run eco-top-2); the router saves nothing then, so the top has no GDS, views or sign-off run in this pass. The round now removes the wires of the nets the router names and routes again; that path has not yet run. Both slack misses come from the tree: the worst setup path launches 177 ps after it is captured, and the worst hold path is the other way round. The tree builder balances its 69 clock gates' subtrees against the register tree only coarsely (gated groups 470 to 630 ps, ungated leaves 549 to 669 ps after routing). The flow now balances the groups after the tree and feeds every macro through buffers; at the tree stage that narrows the registers' arrivals to 623 to 655 ps (5th to 95th percentile, trial C of run cts-top-7), and leaves a clock-gate enable that crosses the die (-135.4 ps before repair) and the west bus edge (-149.8 ps hold before repair) as the worst paths. The top's next pass starts from its tree. Its static IR run, flat timing across the levels, skew across levels and its final-netlist simulations wait for that pass.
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
