# sugarbird-EQ

sugarbird-EQ is the uplink MIMO equalizer of a 64-antenna radio-unit baseband chip. It solves each resource element for eight layers with three conjugate-gradient iterations, bit-exact to its reference model. It is built in ASAP7 for a 943 ps core clock as eight hardened eq_tile blocks (three lanes each) around a spine of eight 256x128 SRAMs in the top level sugarbird_eq.

![eq_tile after routing](runs/img/eq_tile_routed.png)

The routed tile (run signoff-tile-11, 112f8e9; run signoff-tile-12 signed off the same layout again), metal 2 to 6 from its GDS.

![sugarbird_eq after routing](runs/img/sugarbird_eq_routed.png)

The routed top on the RTL of 9c9cfb0 before its repair round (run route-top-10 after fill, configuration of d389471), metal 2 to 7 from its GDS: tiles in the two outer rows, the lower row mirrored to face the spine, SRAM pairs under each column, and the top's own cells in the spine. The placed top, its cells coloured by unit (red u_recursion, yellow u_adder_tree and the column hubs, teal the SRAM feeders and u_chan_in, blue-grey u_sample_in, u_result_out, u_scheduler and u_regs, purple the bus stages), is in `runs/img/sugarbird_eq_placed.png`.

The design is not signed off. The RTL is frozen at 9c9cfb0, which admits an element completed shortly before a free slot start at that slot (review case C-10, top bench sequence spaced_samples at three and four lanes), and the hand-off SDCs are written from sign-off's reading of each level (`make handoff-sdc`). The tile, whose RTL did not change, is SIGNOFF PASS in every group (run signoff-tile-12: setup +8.9 ps, hold +6.5 ps), and its hand-off SDCs read back in plain sta within 0.01 ps of sign-off. The top on the RTL of 9c9cfb0 is placed at a density of 0.45 (0.35 before), which keeps the recursion unit west of SRAM column 2 (run place-top-17); its global route converges with no overflow after 10 extra iterations (run groute-top-18), and it routes to 10 markers in 67 min at 45.3 GB (run route-top-10). Sign-off of that routed top before its repair round (run signoff-top-7, not recorded) is SIGNOFF FAIL with 24 checks passing, LVS, DRC, clocks (skew 76.0 ps, clock-pin slew 45.4 ps, port skew 42.8 ps), IR (2.04%), gatesim, equivalence and levels among them; it fails on routing (6 M3 spacings to VSS), on two stale pending rows (clocks and IR, now removed) and on the record of the older final top, and is open on slack (setup -7.5 ps on 2 endpoints, hold -9.1 ps at FF on 60) and electrical (4 slew pins). The repair round met setup and hold (+5.1 and +4.1 ps on its extraction) but left 113 router markers over SRAM column 2, and a marker round after it left 2 (one M3 spacing to VSS and one pin spacing at the die edge; -0.3 ps setup, +4.8 ps hold) but broke the layout in sign-off's DRC, so the flow has no final database this pass; sign-off's routing check counts only 3 M3 spacings to VSS in the repair round's own database (runs eco-top-7 and routing-eco-top-7, runs/route-top-10.rst). Sign-off of the marker round's rejected database (run signoff-top-8, not recorded) is SIGNOFF FAIL: it reads setup -0.28 ps on one endpoint and passes hold, clocks and IR, but its GDS misses 8 M2 shapes (LVS), DRC finds corner spacings on M2 and M3 and V1 enclosures by M2 by the thousand, and its routing check about 35,000 markers, which the routed top before the rounds does not have. The top's hand-off SDCs were written from the folder of run signoff-top-7; their port paths read up to 2.1 ps more pessimistic than the project SDC, so the read-back check at 0.01 ps fails on all six (run handoff-sdc-top-1). What is open is listed under Status.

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
| repair round and marker round, sugarbird_eq (flow) | not negative; no marker | repair round rejected by its own check: 128 cells added (127 hold buffers), 260 nets routed again, 113 router markers after 20 passes (+5.1 / +4.1 ps on its extraction); the marker round on its database rejected too: 79 nets given new global routes and routed again, 2 markers (-0.3 / +4.8 ps) | d389471 and the commits after it (flow/scripts/eco_markers.tcl), run eco-top-7 |
| register clock arrivals at the top, 5th to 95th percentile (tree stage, estimated) | within the 100 ps skew target | 613 to 643 ps (603 to 694 ps earliest to latest) with the balanced tree, against 549 to 690 ps as routed in the first pass | 5286988, run cts-top-8; 9e1fd16, run cts-top-6 |
| worst setup / hold slack, sugarbird_eq at sign-off, before its repair round | not negative | setup -7.5 ps (func, SS; 2 endpoints, tile 6 into column hub 2); hold +7.4 ps (SS), +8.2 ps (TT), -9.1 ps (FF; 60 endpoints, SRAM address and data registers into the SRAMs, an estimate on the SRAM's typical-only view) | d389471 (configuration), run signoff-top-7 (routed top of run route-top-10) |
| worst setup / hold slack, sugarbird_eq at sign-off, final | not negative | setup -1,454.8 ps (func, SS; 74 endpoints, bus_in_lo_data[42] into u_bus_west_lo); hold -80.5 ps (SS), -94.0 ps (TT), -115.3 ps (FF; 224 to 235 endpoints), all through the west edge | 25556eb, runs signoff-top-3 and signoff-top-4 |
| electrical, sugarbird_eq, before its repair round | no slew over 320 ps; a buffer at every port | 4 pins over at SS (worst g_column[3].u_hub/_4130_/B, 471.1 ps); no pin over its capacitance limit; a buffer at every port | d389471 (configuration), run signoff-top-7 (routed top of run route-top-10) |
| electrical, sugarbird_eq, final | no slew over 320 ps; a buffer at every port | 162 pins over at SS (worst 1.68 ns), one output over its capacitance limit, all at the west bus edge; a buffer at every port | 25556eb, runs signoff-top-3 and signoff-top-4 |
| DRC, LVS and IR, sugarbird_eq, before its repair round | none; IR at most 2.25% | no DRC marker beyond the stock rules in 240 of 1,196 windows (231,768 stock markers, not judged); LVS clean (metal and vias traced to the cells' pins; the SRAMs as black boxes); routing: 6 M3 spacings between a signal and VSS; IR 2.04% (14.3 mV), an estimate on the SRAMs' stated power | d389471 (configuration), run signoff-top-7 (routed top of run route-top-10) |
| DRC and LVS, sugarbird_eq | none | final top: no marker beyond the stock rules in 240 of 1,196 windows (231,561 stock markers, not judged); LVS finds 2 shorts at the west edge (VDD to a bus clock net, VSS to a signal), which routing also reports with 3 M3 spacing errors. Before the repair round: no DRC marker beyond the stock rules and LVS clean (run signoff-top-1) | 25556eb, runs signoff-top-3 and signoff-top-4 |
| clocks, sugarbird_eq, before its repair round | sign-off's clock bars: clock-pin slew at most 60 ps at TT, port skew within 47.15 ps | pass: skew 76.0 ps, latency 530.1 ps (SS), clock-pin slew 45.4 ps, port skew 42.8 ps | d389471 (configuration), run signoff-top-7 (routed top of run route-top-10) |
| sign-off verdict, sugarbird_eq | SIGNOFF PASS | routed top before its repair round: SIGNOFF FAIL, 24 passed; failed routing (6 M3 spacings), clocks and ir (stale pending rows: nothing failed under them, rows removed) and record (figures of the older final top in runs/signoff.csv); open slack, electrical (run signoff-top-7, not recorded). Last final top: SIGNOFF OPEN (run signoff-top-4, 25556eb) | d389471 (configuration), run signoff-top-7; 25556eb, run signoff-top-4 |
| element interval × LANES | at most 448 cycles | 144 × 3 = 432; 96 × 4 = 384 on a copy of the RTL with LANES set to 4; the same with beats spaced one every four (three lanes) or two (four lanes) cycles | top bench test=workload and the spaced-samples sequence of test=drain, in every CI run (scripts/sim.mk check-four-lanes for four lanes) |
| fusion-loop latency | at most 32 cycles | 30 cycles in every one of 953 loops over the 12 top runs at three lanes, with the review's bound checker; 30 cycles in 953 loops on a copy of the RTL with LANES set to 4 | scripts/sim.mk check-fusion-latency on the RTL of 9c9cfb0 |
| register-file cell area | reported | 929.8 µm² | 4276efd, scripts/checks.mk on the routed tile of run signoff-tile-9 |
| register-file worst read / write slack | reported, not negative | setup SS +71.6 / +338.1 ps, FF +432.7 / +631.8 ps; hold SS +121.5 / +43.9 ps, FF +53.3 / +16.4 ps | 4276efd, scripts/checks.mk on the routed tile of run signoff-tile-9 |
| clock skew across levels | at most 100 ps | final top: within each tile 59.7 ps (slow) and 33.6 ps (fast); across seven tile boundaries 34.8 to 86.5 ps, across tile 4's 140.3 ps (slow), at the west bus edge registers whose clock net the rerouting shorted to VDD; before the repair round at most 87.5 ps (layout of run signoff-top-1) | 6c27d72, scripts/checks.mk flat timing on the layout of run signoff-top-3 |
| tile clock pins against their targets at the top | reported | -19.7 to +45.6 ps at the tree stage (tile 7 +45.6, tile 4 +32.4); the tiles' registers clock 555 to 596 ps after clk on average (flat timing, func, slow) | 5286988, run cts-top-8; flat timing as above |
| SLVT share of cells | at most 25% | 0%: routed tile 9,540 LVT and 20,611 RVT (4276efd, run signoff-tile-9); last final top 20,373 LVT and 52,717 RVT (25556eb, run signoff-top-3) | scripts/checks.mk on the final layouts |
| static IR drop, sugarbird_eq | at most 2.25% | 2.04% (14.3 mV) with the floorplan's M8 and M9 mesh every 12.5 µm, each tile at its own power, bump feed points (estimate: SRAMs at 4 mW) | d389471 (configuration), run signoff-top-7 (routed top of run route-top-10) |
| power, sugarbird_eq | reported | 179.55 mW with each tile at its own 12.74 mW and each SRAM at 4 mW (estimate) | d389471 (configuration), run signoff-top-7 (routed top of run route-top-10) |
| cells of the top's own logic (sign-off size check) | at most 54,000 (1.5 × 36,000) | 53,134 synthesized on the RTL of 9c9cfb0, size check passes (signoff --only size); 50,360 with scan flops on the RTL of 1cca499, where the size check passed (plan estimate 18,000) | 79d5e8b, run cts-top-24 (synthesis); 1cca499, run signoff-top-1 |
| die of sugarbird_eq | derived from the tile | 517.698 × 227.070 µm | run place-top-1 |
| benches on RTL, both levels | pass | top 12 runs at three lanes and 12 at four; tile 10 runs | 9c9cfb0, signoff --only lock,design,bench,coverage,mutants (top) and run signoff-tile-12 (tile); scripts/sim.mk check-four-lanes |
| coverage, both levels | 90% of lines and branches | 100% and 100% at both levels (top 1,300 lines and 390 branches, three exclusions; tile 313 lines and 58 branches) | 9c9cfb0, signoff --only lock,design,bench,coverage,mutants -j 2 (top) and run signoff-tile-12 (tile) |
| mutants, both levels | 26 of 30 and 14 of 20 caught | tile 30 of 30 and 20 of 20; top 28 of 30 and 20 of 20 | 9c9cfb0, signoff --only lock,design,bench,coverage,mutants -j 2 (top) and run signoff-tile-12 (tile) |
| scan shift through every chain | every chain flushes | tile: 4 chains of 838 and 839 stages on the netlist of run signoff-tile-9 (4276efd); top: 37 chains of 89 to 3,086 stages (12,433 scan flops) on the netlist of run signoff-top-3 (25556eb) | scripts/sim.mk |
| four-state reset simulation | no control output unknown after reset | pass at both levels: tile on the netlist of run signoff-tile-9 (4276efd), top on that of run signoff-top-3 (25556eb) | scripts/sim.mk |
| bench runs on the netlists (gatesim; DR-1 to DR-4 and DR-8 among them) | pass | RTL of 9c9cfb0: top 24 of 24 on the synthesized netlist and that of the tree stage (run logic-top-1, with equiv, rtl, structure and crossings passing there; not a sign-off), tile pass (run signoff-tile-12). Before: tile pass (runs signoff-tile-5 and signoff-tile-6); top: every run passes on the synthesized and final netlists from all ones and three random starts (24 of 24), with the bench judging nothing before the resets have acted | 79d5e8b, run logic-top-1 (database of run cts-top-24); 25556eb, run signoff-top-4 |

Runs are listed in `runs/runs.csv`, each run that decided something has a record in `runs/`, and `runs/signoff.csv` holds the figures that `signoff run --record` wrote.

## Status

RTL freeze is declared at commit 9c9cfb0 (doc/plan.rst, RTL freeze). It moved there from 07375a8 for a failing test: the top bench's spaced-samples sequence found an element completed less than 35 cycles before a free slot start admitted up to two slots later (review case C-10), and the scheduler now admits it once its load has begun, with the sample buffer kept as 32 addressed words. Before that it moved from 258238c and then from 5678e45 because sign-off of the routed top missed setup by 82.8 ps on 913 ps of logic from the adder tree into the recursion unit, which sizing cannot close (run rtl-adder-path), and because res_tready missed setup into the result data clock gate after the tree (runs cts-top-10 and groute-top-3, flow reports): a later RTL change needs a reason from a sign-off report, a review finding or a failing test.

Closed: the specification (`doc/`), the bit-exact reference model and its generated cases, the RTL of every unit at full size, both testbenches with their mutants and full coverage, the constraints for both modes, and the flow from synthesis to GDS and hand-off views at both levels (`make top`; the top's layout is not yet clean). The tile, rebuilt with the committed flow, is SIGNOFF PASS (run signoff-tile-12, every group, with the bench's sample_timing test of the tile's sample rule; runs signoff-tile-11 to signoff-tile-8 from synthesis before it), and its hand-off SDCs of both modes at the three corners read back in plain sta within 0.01 ps of sign-off's slack (run handoff-sdc-tile-1, and again on the folder of run signoff-tile-12) and passes the project's floorplan, scan shift, four-state, register-file, outline and Vt checks on its final layout. A rebuild is not the same layout byte for byte (the first global route's layer assignment differed in run signoff-tile-9), so each rebuild takes its own sign-off. Its repair round had stalled at 332 router markers on the clock tree's doubled spacing against the rails (runs eco-tile-11 to eco-tile-13); it now routes the tree's M1 and M2 stubs at the kit's spacing, which sign-off's routing check also applies, locks every cell it does not change, and finds the port buffers already placed. Gatesim passes at the top on both netlists from every start (runs gatesim-top-1 and signoff-top-4), and static IR drop at the top meets its 2.25% share (2.04% in run signoff-top-7). The design review of the carry-save adder tree and the p selects (doc/design_review.rst, cases C-1 to C-9) and of the sample load across the admission (C-10) holds at three and four lanes, each case with its assertion in the checker that the fusion-loop probe binds to eq_recursion; case C-6, the timing of the new paths, stays open until the top is routed.

Open, with figures in `signoff/pending` where sign-off has judged them:

- sugarbird_eq on the RTL of 9c9cfb0 (records runs/place-top-17.rst, runs/route-top-10.rst and runs/groute-top-17.rst; configuration of d389471): the new sample buffer takes the top's own logic to 53,134 cells, within the size check's bar of 54,000. At a placement density of 0.35 the recursion unit and adder tree spilled east of SRAM column 2 and the global route did not converge (run groute-top-17); at 0.45 it converges after 10 extra iterations and the routed top reads -7.5 ps setup and -9.1 ps hold on extraction (-138.9 and -21.6 ps on the RTL of 07375a8, run route-top-9). Open: (1) the repair round meets setup and hold with 128 cells, but its rerouting leaves 113 router markers over SRAM column 2, where the incremental global route lays the nets it changed over the SRAMs' M6, and the marker round after it (flow/scripts/eco_markers.tcl) leaves 2: one M3 spacing between net12105 and VSS at the east edge and one pin spacing at the die's south edge between cfg_clk and cfg_rst_n on M7, which detailed routing also left and sign-off's routing check did not count in run signoff-top-7. So the flow has no final database; the next step is a repair round whose result sign-off's routing check passes (the 3 M3 spacings to VSS), with a marker limit that counts what sign-off counts, and pins of cfg_clk and cfg_rst_n set further apart. (2) Sign-off of the routed top before the round fails on 6 M3 spacings to VSS and is open on slack and 4 slew pins (run signoff-top-7). (3) Detailed routing peaked at 45.3 GB of the machine's 47 GB with 14 threads. (4) The rows of `signoff/pending` name this build, except flat_timing, which is from the last final top and was not run again. (5) Sign-off of the marker round's rejected database (run signoff-top-8) passes electrical and hold and misses setup by 0.28 ps on one endpoint, but 8 M2 shapes of its database are missing from its GDS, where the stream warned of joined short-edged paths, and sign-off's routing check finds about 35,000 markers in it (30,573 M2 minimum areas, 4,897 corner spacings on M2 to M7, among them on nets that neither round touched), where it found 6 on the routed top before the rounds; the repair round's own database reads only 3 M3 spacings to VSS in that check (probe routing-eco-top-7), so the marker round brought them; it is out of the flow again and flow/scripts/eco_markers.tcl stays in the tree as run at 7022690 and 4c05b27, outside the build and CI. The repair round's database (+5.1 / +4.1 ps, rejected by its own check for router markers that sign-off mostly does not count) is the candidate for the final top. Its sign-off (run signoff-top-9, started at 05:20 with -j 14 on a GDS streamed from it, not recorded) had, when this was written, passed slack at every mode and corner, electrical, LVS, clocks, IR, gatesim, equivalence, bench and coverage, and failed slack and electrical only on their pending rows, which then name nothing open; routing, DRC and mutants had not ended. (6) The top's hand-off SDCs fail their read-back: every port path reads 0.8 to 2.1 ps more pessimistic than with the project SDC, register paths agree; the common clock path credited against a reference pin is the likely cause, not checked (runs/route-top-10.rst). (7) The comment on PLACE_DENSITY in flow/sugarbird_eq/config.mk names the density probe place-top-15; its run is place-top-17 (renamed after the build started, and the file is left as built so that its stages stand).

The items below describe the last final top (runs eco-top-4 and signoff-top-4, RTL of 258238c) and stay open until the top is built again:

- sugarbird_eq, repair round and final routing: the round ran alone (run eco-top-4, 3 h 15 min, 28.5 GB) and its repair steps did as in run eco-top-3 (-9.4 ps setup, +5.0 ps hold on estimates, 1,826 hold, 6 slew and 87 port buffers), but its rerouting restarted twice after DRT-1231 and stalled at 4,138 router markers, about 1,500 of them within 25 µm of the west edge. There 532 hold buffers stand among 739 cells in a 25 by 20 µm window beside 129 bus edge registers: the bus ports' hold misses (the edge registers clock 70 to 80 ps after the reference of their port budgets) are repaired by long buffer chains at the edge, and the router finds no room for their wires. Sign-off of the final top (runs signoff-top-3 and signoff-top-4) therefore reads 2 shorts (LVS and routing), 3 M3 spacing errors, setup -1,454.8 ps and hold -115.3 ps on the west bus paths, 162 slew pins and a port skew of 142 ps there, besides the clock-pin slew below; DRC finds no marker beyond the stock rules in its windows, and every functional check passes, gatesim from all four starts among them. The routed top before the round was better (run signoff-top-2: setup -82.8 ps, hold -30.9 ps, LVS clean). The next pass must give the bus edge registers earlier clocks or delay cells so that their hold needs few cells, spread those cells, and route again; the repair round should also save its database when routing stops.
- sugarbird_eq, clocks: clock-pin slew 131.1 ps at TT against 60 ps on 14 pins (the east bus edge registers hang on an upper BUFx4 across a long wire, and leaf clusters of up to 24 registers read 72 to 80 ps at SS); the tree needs smaller clusters and a leaf buffer at the die edge.
- Run signoff-top-3 was started beside the tile's own run, which empties its folder first, so the top's levels, power and IR checks found no tile run (power 76.2 mW with every tile at 0 mW); run signoff-top-4 repeats it alone. The IR of record with the tiles' power is 2.00% (VDD) and 1.99% (VSS), from the grid stage's denser M8 and M9 mesh (runs ir-top-1 and ir-top-2).
- Own checks on the final layouts (scripts/sim.mk and scripts/checks.mk on the netlists and parasitics of runs signoff-tile-6 and signoff-top-3): scan shift (37 chains at the top), four-state, fusion loop, floorplan, outline, Vt, register file and bump feed points pass; flat timing misses the same west bus setup and hold figures as sign-off and reads 140.3 ps of skew across tile 4's boundary at the shorted bus clock net (row flat_timing).
- The setup path that the routed top missed before the round (u_adder_tree into u_recursion, 913 ps of logic, -82.8 ps; -9.4 ps on the round's estimates after sizing) is hidden behind the west bus paths in the final top. The RTL of 07375a8 splits it (run rtl-adder-path), which is measured after routing only once the top is built again.
- sugarbird_eq, clock tree: balancing narrows the top's register arrivals to 613 to 643 ps (5th to 95th percentile), but the macros' feeds load the upper tree so that 127 groups stay more than 8 ps late, and one call of hold repair after the tree leaves the port paths; a second call fixes them (a scratch probe on the tree's database), and the repair round now calls it again while it gains.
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

Stages follow the content of their inputs, so a fresh checkout over a kept build folder rebuilds only what changed. `build/` may be a link to a folder elsewhere. Each level runs synthesis, scan, floorplan, placement, clock tree, global and detailed routing, fill and a repair round on the extracted parasitics; the top also balances its clock again and repairs setup and hold after global routing, on the router's estimate with the clock nets at their extracted capacitance (flow/scripts/route_hold.tcl and route_balance.tcl). Detailed routing repeats exactly only at the same thread count, so `make tile` and `make top` run with the counts of the builds of record (12 for the tile, 14 for the top); the top's last build through global route (runs place-top-7 to groute-top-3, lost with the build folder) ran every stage with 14, and the top built to GDS before it (run eco-top-4) ran its stages up to detailed placement with 4. The hand-off views of a level are its GDS, abstract LEF, Liberty at the slow, typical and fast corners (each written in a session of its own, from the functional SDC without the clock's driving cell), final netlist and SPEF for each corner (ASAP7 has one set of RC rules, so the three are the same extraction); the SDC of each mode and corner is written after sign-off from sign-off's reading of the level (`make handoff-sdc`, doc/integration.rst, Constraints).

## Tools

- `signoff`, the installed sign-off command, which the project needs and does not provide
- OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform
- Yosys with its built-in read_slang
- Verilator and Icarus Verilog
- KLayout, for the GDS
- Python 3 with pytest (CI installs pytest)
