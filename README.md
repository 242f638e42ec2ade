# sugarbird-EQ

sugarbird-EQ is the uplink MIMO equalizer of a 64-antenna radio-unit baseband chip. It solves each resource element for eight layers with three conjugate-gradient iterations, bit-exact to its reference model. It is built in ASAP7 for a 943 ps core clock as eight hardened eq_tile blocks (three lanes each) around a spine of eight 256x128 SRAMs in the top level sugarbird_eq.

![eq_tile after routing](runs/img/eq_tile_routed.png)

The routed tile (run signoff-tile-11, 112f8e9; run signoff-tile-12 signed off the same layout again), metal 2 to 6 from its GDS.

![sugarbird_eq after routing](runs/img/sugarbird_eq_routed.png)

The final top on the RTL of 9c9cfb0 (run signoff-top-11, cf5af89; routed in run route-top-10 at the configuration of d389471), metal 2 to 7 from its GDS: tiles in the two outer rows, the lower row mirrored to face the spine, SRAM pairs under each column, and the top's own cells in the spine. The placed top, its cells coloured by unit (red u_recursion, yellow u_adder_tree and the column hubs, teal the SRAM feeders and u_chan_in, blue-grey u_sample_in, u_result_out, u_scheduler and u_regs, purple the bus stages), is in `runs/img/sugarbird_eq_placed.png`.

Both levels are SIGNOFF PASS. The RTL is frozen at 9c9cfb0, which admits an element completed shortly before a free slot start at that slot (review case C-10, top bench sequence spaced_samples at three and four lanes). The tile, whose RTL did not change, is SIGNOFF PASS in every group (run signoff-tile-12: setup +8.9 ps, hold +6.5 ps). The top on the RTL of 9c9cfb0 is placed at a density of 0.45 (run place-top-17), routed to 10 markers in 67 min at 45.3 GB (run route-top-10), repaired on its extraction (run eco-top-8: 128 cells, +5.1 ps setup, +4.1 ps hold), mended where the router left three scan-enable access vias 14 nm from a VSS via stack (flow/scripts/access_vias.py, run access-top-1), and given LVT twins for 203 RVT cells on paths under 30 ps of setup (flow/scripts/vt_swap.tcl, run vt-top-1); sign-off of that layout is SIGNOFF PASS in 29 groups (run signoff-top-11, recorded: setup +19.0 ps at SS, hold +4.1 ps at FF, IR 2.04%, 179.55 mW). The hand-off SDCs of both levels are written from sign-off's own write-out of the constraints it judged and read back in plain sta within 0.01 ps of it (`make handoff-sdc`). What is open is listed under Status.

## Targets and results

Sign-off figures are from `signoff run` at SS (0.63 V, 100 C) and FF with 5% derates, extracted parasitics and propagated clocks. Flow figures name their stage. SRAM arcs come from the kit's typical-only model and are estimates.

| Figure | Target | Measured | Commit and run |
|---|---|---|---|
| worst setup slack, eq_tile, func and shift, SS and FF | not negative | +8.9 ps (func, SS; bus_in_valid into the bus's first clock gate; +11.9 ps in runs signoff-tile-9 and signoff-tile-10) | run signoff-tile-12 (tile rebuilt at f8da22f on this machine; figures equal to signoff-tile-11, 112f8e9) |
| worst hold slack, eq_tile, both modes and corners | not negative | +6.5 ps (FF) | run signoff-tile-12 (tile rebuilt at f8da22f on this machine; figures equal to signoff-tile-11, 112f8e9) |
| clock skew / latency / clock-pin slew, eq_tile | skew at most 80 ps; slew at most 60 ps | 54.6 ps / 269.4 ps / 48.8 ps | run signoff-tile-12 (tile rebuilt at f8da22f on this machine; figures equal to signoff-tile-11, 112f8e9) |
| port skew, eq_tile | within 5% of the period or 30 ps | 24.5 ps (SS) | run signoff-tile-12 (tile rebuilt at f8da22f on this machine; figures equal to signoff-tile-11, 112f8e9) |
| static IR drop, eq_tile | at most 0.75% | 0.32% (2.23 mV, VDD); 0.30% on VSS | run signoff-tile-12 (tile rebuilt at f8da22f on this machine; figures equal to signoff-tile-11, 112f8e9) |
| power, eq_tile, test=mf | reported | 12.74 mW | run signoff-tile-12 (tile rebuilt at f8da22f on this machine; figures equal to signoff-tile-11, 112f8e9) |
| placed cells and utilization, eq_tile | about 27,000; 58% at the start | 30,151 with clock, hold and 375 port buffers; 58% placed, 61.4% routed | 4276efd, runs place-7 and signoff-tile-9 |
| router markers, DRC and LVS, eq_tile | none | none at sign-off (13,508 DRC markers in 15 rules that stock blocks break too, not judged); one in the router's own count after the repair round, which sign-off's routing check does not count; LVS clean | run signoff-tile-12 (tile rebuilt at f8da22f on this machine; figures equal to signoff-tile-11, 112f8e9) |
| sign-off verdict, eq_tile | SIGNOFF PASS | SIGNOFF PASS, 27 groups passed, from a rebuild from synthesis on a new machine (run signoff-tile-11; its global route differs from run route-tile-5, so its figures are its own; earlier rebuilds: runs signoff-tile-10, 9421ae7, and signoff-tile-9, 4276efd) | run signoff-tile-12 (tile rebuilt at f8da22f on this machine; figures equal to signoff-tile-11, 112f8e9) |
| worst setup / hold slack, sugarbird_eq after its tree (flow, slow and fast corners, placement parasitics) | not negative | -9.1 ps / +7.9 ps (before repair -144.7 / -88.0 ps; 1,317 hold buffers; the worst setup path ends at result data slice 3's clock-gate enable) | d389471, run cts-top-25 |
| input ports with hold cells at the tree stage, sugarbird_eq | one cell or none per bit | 1 of 555 input ports with one hold cell, none with two (run cts-top-15: 93, 80 and 377 ports with 0, 1 and 2) | 5c309cc (configuration), run cts-top-23 (count from a scratch script on its database) |
| global-route overflow, sugarbird_eq | none | none on any layer after 10 extra iterations, 19.48% of tracks, 960,260 µm (at density 0.35 not converged after 55, run groute-top-17) | d389471, run groute-top-18 |
| worst setup / hold slack, sugarbird_eq before detailed routing (flow, the router's estimate with the clock nets at the extracted figure, after the clock balance and two rounds of slew, setup and hold repair) | not negative | -9.6 ps / +5.5 ps (-37.7 / -30.4 ps before the rounds; 689 cells) | d389471, run groute-top-18 |
| routing markers and extracted slack, sugarbird_eq (flow, before its repair round) | none; not negative | 10 markers after 12 rounds (66 min 41 s, peak 45.3 GB); setup -7.5 ps, hold -9.1 ps | d389471, run route-top-10 |
| repair round, access vias and threshold swap, sugarbird_eq (flow) | not negative | repair round: 128 cells added (127 hold buffers), 260 nets routed again, +5.1 / +4.1 ps on its extraction (113 router markers, reported and not judged at the top: sign-off's routing check counts 3 in its database); access vias: 2 columns moved and one VSS stack's V2 and V3 narrowed to 5 cuts; threshold swap: 203 RVT cells to LVT, +19.0 / +4.1 ps | cf5af89, runs eco-top-8, access-top-1 and vt-top-1 (runs/eco-top-8.rst) |
| register clock arrivals at the top, 5th to 95th percentile (tree stage, estimated) | within the 100 ps skew target | 613 to 643 ps (603 to 694 ps earliest to latest) with the balanced tree, against 549 to 690 ps as routed in the first pass | 5286988, run cts-top-8; 9e1fd16, run cts-top-6 |
| worst setup / hold slack, sugarbird_eq at sign-off | not negative | setup +19.0 ps (func, SS; tile 7 into column hub 3), +156.0 ps (TT), +221.7 ps (FF); hold +14.1 ps (SS), +9.5 ps (TT), +4.1 ps (FF; column hub 2 into an SRAM row register, an estimate on the SRAM's typical-only view); shift passes with more | cf5af89, run signoff-top-11 |
| electrical, sugarbird_eq | no slew over 320 ps; a buffer at every port | no pin over its slew or capacitance limit (worst slew 307 ps at SS, g_column[1].u_hub/_2337_/Y); a buffer at every port | cf5af89, run signoff-top-11 |
| routing, DRC and LVS, sugarbird_eq | none | routing check: no marker, no open, no short; DRC: no marker beyond the stock rules in 240 of 1,196 windows (231,790 stock markers, not judged); LVS clean (metal and vias traced to the cells' pins; SRAMs and tiles as their LEF pins) | cf5af89, run signoff-top-11 |
| clocks, sugarbird_eq | sign-off's clock bars: clock-pin slew at most 60 ps at TT, port skew within 47.15 ps | pass: skew 76.8 ps, latency 530.4 ps (SS), clock-pin slew 45.4 ps, port skew 43.4 ps | cf5af89, run signoff-top-11 |
| sign-off verdict, sugarbird_eq | SIGNOFF PASS | SIGNOFF PASS, 29 groups passed (frozen, antenna, rebuilt, faults and record not applicable); figures recorded in runs/signoff.csv. The same layout before the threshold swap was SIGNOFF PASS at +5.1 ps setup (run signoff-top-10) | cf5af89, run signoff-top-11 |
| element interval × LANES | at most 448 cycles | 144 × 3 = 432; 96 × 4 = 384 on a copy of the RTL with LANES set to 4; the same with beats spaced one every four (three lanes) or two (four lanes) cycles | top bench test=workload and the spaced-samples sequence of test=drain, in every CI run (scripts/sim.mk check-four-lanes for four lanes) |
| fusion-loop latency | at most 32 cycles | 30 cycles in every one of 953 loops over the 12 top runs at three lanes, with the review's bound checker; 30 cycles in 953 loops on a copy of the RTL with LANES set to 4 | scripts/sim.mk check-fusion-latency on the RTL of 9c9cfb0 |
| register-file cell area | reported | 929.8 µm² | 4276efd, scripts/checks.mk on the routed tile of run signoff-tile-9 |
| register-file worst read / write slack | reported, not negative | setup SS +71.6 / +338.1 ps, FF +432.7 / +631.8 ps; hold SS +121.5 / +43.9 ps, FF +53.3 / +16.4 ps | 4276efd, scripts/checks.mk on the routed tile of run signoff-tile-9 |
| clock skew across levels | at most 100 ps | final top with the tile of run signoff-tile-12: within each tile 59.7 ps (slow) and 32.6 ps (fast); across the eight tile boundaries 49.3 to 79.8 ps (slow) and 36.1 to 56.3 ps (fast) | cf5af89, scripts/checks.mk flat timing on the layouts of runs signoff-top-11 and signoff-tile-12 |
| flat timing across levels (own check, tiles' netlists and parasitics) | not negative | setup +3.5 ps (func, slow), hold +6.3 ps (func, slow) and +2.3 ps (func, fast); miss: hold -0.1 ps in shift, fast, on output bus_out_hi_data[113], against a budget taken from a tile register (row flat_timing) | cf5af89, scripts/checks.mk on the layouts of runs signoff-top-11 and signoff-tile-12 |
| tile clock pins against their targets at the top | reported | -19.7 to +45.6 ps at the tree stage (tile 7 +45.6, tile 4 +32.4); the tiles' registers clock 555 to 596 ps after clk on average (flat timing, func, slow) | 5286988, run cts-top-8; flat timing as above |
| SLVT share of cells | at most 25% | 0%: routed tile 9,540 LVT and 20,611 RVT (4276efd, run signoff-tile-9); final top 23,031 LVT and 45,157 RVT (cf5af89, run signoff-top-11) | scripts/checks.mk on the final layouts |
| static IR drop, sugarbird_eq | at most 2.25% | 2.04% (14.3 mV, VSS), 1.96% on VDD, with the floorplan's M8 and M9 mesh every 12.5 µm, each tile at its own power, bump feed points (estimate: SRAMs at 4 mW) | cf5af89, run signoff-top-11 |
| power, sugarbird_eq | reported | 179.55 mW with each tile at its own 12.74 mW and each SRAM at 4 mW (estimate); leakage 1.086 mW | cf5af89, run signoff-top-11 |
| cells of the top's own logic (sign-off size check) | at most 54,000 (1.5 × 36,000) | 53,134 synthesized on the RTL of 9c9cfb0, size check passes (signoff --only size); 50,360 with scan flops on the RTL of 1cca499, where the size check passed (plan estimate 18,000) | 79d5e8b, run cts-top-24 (synthesis); 1cca499, run signoff-top-1 |
| die of sugarbird_eq | derived from the tile | 517.698 × 227.070 µm | run place-top-1 |
| benches on RTL, both levels | pass | top 12 runs at three lanes and 12 at four; tile 10 runs | 9c9cfb0, signoff --only lock,design,bench,coverage,mutants (top) and run signoff-tile-12 (tile); scripts/sim.mk check-four-lanes |
| coverage, both levels | 90% of lines and branches | 100% and 100% at both levels (top 1,300 lines and 390 branches, three exclusions; tile 313 lines and 58 branches) | 9c9cfb0, signoff --only lock,design,bench,coverage,mutants -j 2 (top) and run signoff-tile-12 (tile) |
| mutants, both levels | 26 of 30 and 14 of 20 caught | tile 30 of 30 and 20 of 20; top 28 of 30 and 20 of 20 | 9c9cfb0, signoff --only lock,design,bench,coverage,mutants -j 2 (top) and run signoff-tile-12 (tile) |
| scan shift through every chain | every chain flushes | tile: 4 chains of 838 and 839 stages on the netlist of run signoff-tile-12; top: 37 chains of 89 to 3,185 stages (12,817 scan flops) on the netlist of run signoff-top-11 | cf5af89, scripts/sim.mk |
| four-state reset simulation | no control output unknown after reset | pass at both levels: top on the netlist of run signoff-top-11 (7 control outputs known from cycle 24), tile on that of run signoff-tile-12 | cf5af89, scripts/sim.mk |
| bench runs on the netlists (gatesim; DR-1 to DR-4 and DR-8 among them) | pass | top 24 of 24 on the synthesized and final netlists from all ones and three random starts (run signoff-top-11); tile pass (run signoff-tile-12) | cf5af89, run signoff-top-11 |

Runs are listed in `runs/runs.csv`, each run that decided something has a record in `runs/`, and `runs/signoff.csv` holds the figures that `signoff run --record` wrote.

## Status

RTL freeze is declared at commit 9c9cfb0 (doc/plan.rst, RTL freeze). It moved there from 07375a8 for a failing test: the top bench's spaced-samples sequence found an element completed less than 35 cycles before a free slot start admitted up to two slots later (review case C-10), and the scheduler now admits it once its load has begun, with the sample buffer kept as 32 addressed words. Before that it moved from 258238c and then from 5678e45 because sign-off of the routed top missed setup by 82.8 ps on 913 ps of logic from the adder tree into the recursion unit, which sizing cannot close (run rtl-adder-path), and because res_tready missed setup into the result data clock gate after the tree (runs cts-top-10 and groute-top-3, flow reports): a later RTL change needs a reason from a sign-off report, a review finding or a failing test.

Closed: the specification (`doc/`), the bit-exact reference model and its generated cases, the RTL of every unit at full size, both testbenches with their mutants and full coverage, the constraints for both modes, and the flow from synthesis to GDS and hand-off views at both levels (`make top`). The tile, rebuilt with the committed flow, is SIGNOFF PASS (run signoff-tile-12, every group, with the bench's sample_timing test of the tile's sample rule; runs signoff-tile-11 to signoff-tile-8 from synthesis before it), and its hand-off SDCs of both modes at the three corners read back in plain sta within 0.01 ps of sign-off's slack (run handoff-sdc-tile-1, and again on the folder of run signoff-tile-12) and passes the project's floorplan, scan shift, four-state, register-file, outline and Vt checks on its final layout. A rebuild is not the same layout byte for byte (the first global route's layer assignment differed in run signoff-tile-9), so each rebuild takes its own sign-off. Its repair round had stalled at 332 router markers on the clock tree's doubled spacing against the rails (runs eco-tile-11 to eco-tile-13); it now routes the tree's M1 and M2 stubs at the kit's spacing, which sign-off's routing check also applies, locks every cell it does not change, and finds the port buffers already placed. The top on the RTL of 9c9cfb0, built with the committed flow from synthesis (configuration of d389471, 14 threads), is SIGNOFF PASS in 29 groups (run signoff-top-11, figures recorded; runs/eco-top-8.rst), its hand-off SDCs of both modes at the three corners read back within 0.01 ps of sign-off's constraints, and it passes the project's floorplan, scan shift (37 chains of 89 to 3,185 stages), four-state, outline, Vt and bump checks on its final layout. The design review of the carry-save adder tree and the p selects (doc/design_review.rst, cases C-1 to C-9) and of the sample load across the admission (C-10) holds at three and four lanes, each case with its assertion in the checker that the fusion-loop probe binds to eq_recursion, and case C-6, the timing of the new paths, holds on the routed top (run signoff-top-11).

Open, with figures in `signoff/pending` where a check has judged them:

- Flat timing of the final top with the tile's netlist and parasitics (scripts/checks.mk, row flat_timing) misses hold by 0.1 ps in shift at the fast corner on output bus_out_hi_data[113], where sign-off reads +16.1 ps: the flat run takes that output's budget from the register nearest the mean arrival over the tiles' registers as well (a tile register arriving at 306.7 ps), not from the top's own reference, which is what the hand-off SDCs deliver. Its other figures pass: setup +3.5 ps (func, slow; -9.0 ps before the threshold swap, which the swap was added for), hold +2.3 ps (func, fast), skew across each tile boundary at most 79.8 ps.
- At the top the router's own count after the repair round's incremental route (113 markers, 76 of them shorts) does not describe the database that the round saves: sign-off's routing check of that database found 3 markers, and the DEF shows the reported shorts' nets on separate tracks. Why the router reports them was not found; the top's round is judged on slack only (ECO_MARKER_LIMIT = report, flow/stages.mk) and the layout by sign-off. The router also leaves one pin spacing at the die's south edge (cfg_clk against cfg_rst_n on M7) that sign-off's routing check and DRC pass.
- The access-via stage narrowed one VSS stack's V2 and V3 arrays from seven cuts to five (east edge, x = 510.8 µm), where no move of the scan-enable pin's via kept the rules; sign-off's IR passes with it (2.04%).
- Detailed routing of the top peaked at 45.3 GB of the machine's 47 GB with 14 threads (run route-top-10).
- flow/scripts/eco_markers.tcl, a marker round that broke the layout (runs eco-top-7 and signoff-top-8), stays in the tree as run at 7022690 and 4c05b27, outside the build and CI.
- The comment on PLACE_DENSITY in flow/sugarbird_eq/config.mk names the density probe place-top-15; its run is place-top-17 (renamed after the build started; the file is left as built so that its stages stand).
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
make handoff-sdc              # hand-off SDCs of both levels from their sign-off folders, read back in sta
make bench                    # top and tile testbenches on RTL
make synth LEVEL=eq_tile      # synthesis of one level (eq_tile or sugarbird_eq)
make check-floorplan          # floorplan and scan check of both placed levels, with its damaged cases
make early                    # early sign-off of the placed tile and the synthesized top
make pictures                 # layout pictures of both placed levels into runs/img
```

Stages follow the content of their inputs, so a fresh checkout over a kept build folder rebuilds only what changed. `build/` may be a link to a folder elsewhere. Each level runs synthesis, scan, floorplan, placement, clock tree, global and detailed routing, fill and a repair round on the extracted parasitics; at the top two more stages follow it, one that moves pin access vias the router left within the M3 spacing of a supply via stack (flow/scripts/access_vias.py) and one that gives RVT cells on paths within 30 ps of a setup miss their LVT twins (flow/scripts/vt_swap.tcl); the top also balances its clock again and repairs setup and hold after global routing, on the router's estimate with the clock nets at their extracted capacitance (flow/scripts/route_hold.tcl and route_balance.tcl). Detailed routing repeats exactly only at the same thread count, so `make tile` and `make top` run with the counts of the builds of record (12 for the tile, 14 for the top); the top's last build through global route (runs place-top-7 to groute-top-3, lost with the build folder) ran every stage with 14, and the top built to GDS before it (run eco-top-4) ran its stages up to detailed placement with 4. The hand-off views of a level are its GDS, abstract LEF, Liberty at the slow, typical and fast corners (each written in a session of its own, from the functional SDC without the clock's driving cell), final netlist and SPEF for each corner (ASAP7 has one set of RC rules, so the three are the same extraction); the SDC of each mode and corner is written after sign-off from sign-off's reading of the level (`make handoff-sdc`, doc/integration.rst, Constraints).

## Tools

- `signoff`, the installed sign-off command, which the project needs and does not provide
- OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform
- Yosys with its built-in read_slang
- Verilator and Icarus Verilog
- KLayout, for the GDS
- Python 3 with pytest (CI installs pytest)
