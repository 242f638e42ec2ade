# sugarbird-EQ

sugarbird-EQ is the uplink MIMO equalizer of a 64-antenna radio-unit baseband chip. It solves each resource element for eight layers with three conjugate-gradient iterations, bit-exact to its reference model. It is built in ASAP7 for a 943 ps core clock as eight hardened eq_tile blocks (three lanes each) around a spine of eight 256x128 SRAMs in the top level sugarbird_eq.

![eq_tile after routing](runs/img/eq_tile_routed.png)

The routed tile (run signoff-tile-11, 112f8e9; run signoff-tile-12 signed off the same layout again), metal 2 to 6 from its GDS.

![sugarbird_eq after routing](runs/img/sugarbird_eq_routed.png)

The last routed top (run route-top-9 before fill, configuration of 5c309cc, RTL of 07375a8, before the present freeze), its cells coloured by unit: tiles (light grey) in the two outer rows, the lower row mirrored to face the spine, SRAM pairs under each column, and the top's own cells in the spine (red u_recursion, yellow u_adder_tree and the column hubs, teal the SRAM feeders and u_chan_in, blue-grey u_sample_in, u_result_out, u_scheduler and u_regs, purple the bus stages). The placed top is in `runs/img/sugarbird_eq_placed.png`.

The design is not signed off. The RTL is frozen at 9c9cfb0, which admits an element completed shortly before a free slot start at that slot (review case C-10, top bench sequence spaced_samples at three and four lanes), and the hand-off SDCs are now written from sign-off's reading of each level (`make handoff-sdc`). The tile, whose RTL did not change, is SIGNOFF PASS in every group, rebuilt from synthesis on this machine (run signoff-tile-12, the same figures as run signoff-tile-11: setup +8.9 ps, hold +6.5 ps), and its hand-off SDCs read back in plain sta within 0.01 ps of sign-off. The top on the RTL of 9c9cfb0 has no routed layout: after its tree (+5.2 ps setup, +1.4 ps hold, run cts-top-24) its global route did not converge in the bands of SRAM column 2, where placement put 1,429 cells (run groute-top-17), and placement blockages over the bands stopped the global placer (run place-top-18, reverted), so it was not signed off in this pass and has no hand-off SDCs. Everything below about the routed top is from the RTL of 07375a8. That top was built again from synthesis on that tile (records runs/groute-top-14.rst, runs/route-top-9.rst and runs/signoff-top-6.rst). Feeding late register groups from the register tree only kept its global route from converging over SRAM column 2 (run groute-top-14), so that setting is off again (5c309cc). Built without it, the tree leaves a hold cell on one of 555 input ports (377 took two in run cts-top-15), the global route has no overflow, and the top routes to one marker in 45 min at 30.3 GB (run route-top-9), reading -138.9 ps setup and -21.6 ps hold on extraction with 367 hold endpoints under 5 ps (1,262 in run route-top-8). Its repair round met hold with 362 buffers and 370 cells in all (1,236 in run eco-top-5), but its rerouting stalled at 452 router markers from its third pass on and its own check rejected it (run eco-top-6). Sign-off of the routed top before that round (run signoff-top-6, not recorded) is SIGNOFF FAIL with 24 checks passing, LVS, DRC, routing, gatesim, equivalence and levels among them: it fails on the routing row that is now stale (removed) and on the record of the older final top, and is open on slack (setup -138.9 ps, hold -5.3 ps at SS and -21.6 ps at FF), clocks (clock-pin slew 137.1 ps, port skew 50.7 ps), electrical (120 slew pins) and IR on VSS (3.08%; VDD 2.24% passes). The setup and slew misses sit on nets that the global route takes along the band between the lower tile row and the SRAMs at about five times their length, which repair on the placement estimate does not see. What is open is listed under Status.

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
| worst setup / hold slack, sugarbird_eq after its tree (flow, slow and fast corners, placement parasitics) | not negative | RTL of 9c9cfb0: +5.2 ps / +1.4 ps (before repair -144.4 / -95.1 ps; 902 hold buffers). RTL of 07375a8: +1.2 ps / +5.3 ps (238 hold buffers) | 79d5e8b, run cts-top-24; 5c309cc, run cts-top-23 |
| input ports with hold cells at the tree stage, sugarbird_eq | one cell or none per bit | 1 of 555 input ports with one hold cell, none with two (run cts-top-15: 93, 80 and 377 ports with 0, 1 and 2) | 5c309cc (configuration), run cts-top-23 (count from a scratch script on its database) |
| global-route overflow, sugarbird_eq | none | RTL of 9c9cfb0: not converged after 55 of 100 extra iterations (stopped); a short route left 102 overflow in the bands of SRAM column 2 (run groute-top-17). RTL of 07375a8: none on any layer after 17 extra iterations, 21.60% of tracks; setup -74.3 ps, hold -151.8 ps on the router's estimate after the stage's setup repair (with the register-tree feeds of 7b0dea6 still overflowed after 75 iterations, run groute-top-14) | 79d5e8b, run groute-top-17; 5c309cc, run groute-top-15 |
| worst setup / hold slack, sugarbird_eq before detailed routing (flow, the router's estimate with the clock nets at the extracted figure, after the clock balance and two rounds of slew, setup and hold repair) | not negative | -147.1 ps / +10.0 ps (tile 6 into column hub 2; 87 endpoints, TNS -1,060.4 ps) | 5c309cc, run groute-top-15 |
| routing markers and extracted slack, sugarbird_eq (flow, before its repair round) | none; not negative | 1 marker after 13 rounds (45 min 10 s, 30.3 GB); setup -138.9 ps, hold -21.6 ps | 5c309cc, run route-top-9 |
| repair round, sugarbird_eq (flow) | not negative; no marker | rejected by its own check: 370 cells added (362 hold buffers for 368 endpoints), 777 nets routed again, stopped once on DRT-1231, then 452 router markers from pass 3 to 20; setup -136.6 ps, hold +0.9 ps on its extraction | 5c309cc, run eco-top-6 |
| register clock arrivals at the top, 5th to 95th percentile (tree stage, estimated) | within the 100 ps skew target | 613 to 643 ps (603 to 694 ps earliest to latest) with the balanced tree, against 549 to 690 ps as routed in the first pass | 5286988, run cts-top-8; 9e1fd16, run cts-top-6 |
| worst setup / hold slack, sugarbird_eq at sign-off, before its repair round | not negative | setup -138.9 ps (func, SS; 25 endpoints, tile 6 into column hub 2); hold -5.3 ps (SS, 8 endpoints), -3.8 ps (TT, 3), -21.6 ps (FF, 181; u_recursion) | 5c309cc (configuration; records b3865a0), run signoff-top-6 (routed top of run route-top-9) |
| worst setup / hold slack, sugarbird_eq at sign-off, final | not negative | setup -1,454.8 ps (func, SS; 74 endpoints, bus_in_lo_data[42] into u_bus_west_lo); hold -80.5 ps (SS), -94.0 ps (TT), -115.3 ps (FF; 224 to 235 endpoints), all through the west edge | 25556eb, runs signoff-top-3 and signoff-top-4 |
| electrical, sugarbird_eq, before its repair round | no slew over 320 ps; a buffer at every port | 120 pins over at SS (worst 1.03 ns), 63 at TT, 59 at FF; no pin over its capacitance limit; a buffer at every port | 5c309cc (configuration; records b3865a0), run signoff-top-6 (routed top of run route-top-9) |
| electrical, sugarbird_eq, final | no slew over 320 ps; a buffer at every port | 162 pins over at SS (worst 1.68 ns), one output over its capacitance limit, all at the west bus edge; a buffer at every port | 25556eb, runs signoff-top-3 and signoff-top-4 |
| DRC, LVS and IR, sugarbird_eq, before its repair round | none; IR at most 2.25% | no DRC marker beyond the stock rules in 240 of 1,196 windows (223,184 stock markers, not judged); LVS clean (metal and vias traced to the cells' pins; the SRAMs as black boxes); routing clean; IR 2.24% (VDD) and 3.08% (VSS), an estimate on the SRAMs' stated power | 5c309cc (configuration; records b3865a0), run signoff-top-6 (routed top of run route-top-9) |
| DRC and LVS, sugarbird_eq | none | final top: no marker beyond the stock rules in 240 of 1,196 windows (231,561 stock markers, not judged); LVS finds 2 shorts at the west edge (VDD to a bus clock net, VSS to a signal), which routing also reports with 3 M3 spacing errors. Before the repair round: no DRC marker beyond the stock rules and LVS clean (run signoff-top-1) | 25556eb, runs signoff-top-3 and signoff-top-4 |
| clocks, sugarbird_eq, before its repair round | clock-pin slew at most 60 ps at TT; port skew within 47.15 ps | clock-pin slew 137.1 ps (56 of 12,814 pins); port skew 50.7 ps at FF (1 of 832 port registers) | 5c309cc (configuration; records b3865a0), run signoff-top-6 (routed top of run route-top-9) |
| sign-off verdict, sugarbird_eq | SIGNOFF PASS | routed top before its repair round: SIGNOFF FAIL, 24 passed; failed routing (its pending row is stale: nothing fails under it, row removed) and record (figures of the older final top in runs/signoff.csv); open ir, slack, clocks, electrical (run signoff-top-6, not recorded). Last final top: SIGNOFF OPEN (run signoff-top-4, 25556eb) | 5c309cc (configuration; records b3865a0), run signoff-top-6 (routed top of run route-top-9); 25556eb, run signoff-top-4 |
| element interval × LANES | at most 448 cycles | 144 × 3 = 432; 96 × 4 = 384 on a copy of the RTL with LANES set to 4; the same with beats spaced one every four (three lanes) or two (four lanes) cycles | top bench test=workload and the spaced-samples sequence of test=drain, in every CI run (scripts/sim.mk check-four-lanes for four lanes) |
| fusion-loop latency | at most 32 cycles | 30 cycles in every one of 953 loops over the 12 top runs at three lanes, with the review's bound checker; 30 cycles in 953 loops on a copy of the RTL with LANES set to 4 | scripts/sim.mk check-fusion-latency on the RTL of 9c9cfb0 |
| register-file cell area | reported | 929.8 µm² | 4276efd, scripts/checks.mk on the routed tile of run signoff-tile-9 |
| register-file worst read / write slack | reported, not negative | setup SS +71.6 / +338.1 ps, FF +432.7 / +631.8 ps; hold SS +121.5 / +43.9 ps, FF +53.3 / +16.4 ps | 4276efd, scripts/checks.mk on the routed tile of run signoff-tile-9 |
| clock skew across levels | at most 100 ps | final top: within each tile 59.7 ps (slow) and 33.6 ps (fast); across seven tile boundaries 34.8 to 86.5 ps, across tile 4's 140.3 ps (slow), at the west bus edge registers whose clock net the rerouting shorted to VDD; before the repair round at most 87.5 ps (layout of run signoff-top-1) | 6c27d72, scripts/checks.mk flat timing on the layout of run signoff-top-3 |
| tile clock pins against their targets at the top | reported | -19.7 to +45.6 ps at the tree stage (tile 7 +45.6, tile 4 +32.4); the tiles' registers clock 555 to 596 ps after clk on average (flat timing, func, slow) | 5286988, run cts-top-8; flat timing as above |
| SLVT share of cells | at most 25% | 0%: routed tile 9,540 LVT and 20,611 RVT (4276efd, run signoff-tile-9); last final top 20,373 LVT and 52,717 RVT (25556eb, run signoff-top-3) | scripts/checks.mk on the final layouts |
| static IR drop, sugarbird_eq | at most 2.25% | 2.24% on VDD, 3.08% on VSS with the floorplan's M8 and M9 mesh every 12.5 µm, each tile at its own power, bump feed points (estimate: SRAMs at 4 mW); both worst points at the ends of rows beside an SRAM among clock pads. Before: 2.00% and 1.99% with the same mesh added after routing (run ir-top-2, 25556eb) | 5c309cc (configuration), run signoff-top-6 (routed top of run route-top-9) |
| power, sugarbird_eq | reported | 183.65 mW with each tile at its own 12.74 mW and each SRAM at 4 mW (estimate) | 5c309cc (configuration), run signoff-top-6 (routed top of run route-top-9) |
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

Closed: the specification (`doc/`), the bit-exact reference model and its generated cases, the RTL of every unit at full size, both testbenches with their mutants and full coverage, the constraints for both modes, and the flow from synthesis to GDS and hand-off views at both levels (`make top`; the top's layout is not yet clean). The tile, rebuilt with the committed flow, is SIGNOFF PASS (run signoff-tile-12, every group, with the bench's sample_timing test of the tile's sample rule; runs signoff-tile-11 to signoff-tile-8 from synthesis before it), and its hand-off SDCs of both modes at the three corners read back in plain sta within 0.01 ps of sign-off's slack (run handoff-sdc-tile-1, and again on the folder of run signoff-tile-12) and passes the project's floorplan, scan shift, four-state, register-file, outline and Vt checks on its final layout. A rebuild is not the same layout byte for byte (the first global route's layer assignment differed in run signoff-tile-9), so each rebuild takes its own sign-off. Its repair round had stalled at 332 router markers on the clock tree's doubled spacing against the rails (runs eco-tile-11 to eco-tile-13); it now routes the tree's M1 and M2 stubs at the kit's spacing, which sign-off's routing check also applies, locks every cell it does not change, and finds the port buffers already placed. Gatesim passes at the top on both netlists from every start (runs gatesim-top-1 and signoff-top-4), and static IR drop at the top met its 2.25% share in run ir-top-2 (the mesh then added after routing); the current build misses it on VSS (open, below). The design review of the carry-save adder tree and the p selects (doc/design_review.rst, cases C-1 to C-9) and of the sample load across the admission (C-10) holds at three and four lanes, each case with its assertion in the checker that the fusion-loop probe binds to eq_recursion; case C-6, the timing of the new paths, stays open until the top is routed.

Open, with figures in `signoff/pending` where sign-off has judged them:

- sugarbird_eq on the RTL of 9c9cfb0 (records runs/groute-top-16.rst and runs/groute-top-17.rst): the new sample buffer (32 addressed words read through a 64-bit multiplexer of 32 words) takes the top's own logic from about 50,400 to 53,134 cells at synthesis, within the size check's bar of 54,000 (signoff --only size passes). After the tree the top reads -144.4 ps setup and -95.1 ps hold before repair and +5.2 ps and +1.4 ps after it, with 902 hold buffers (run cts-top-24). Its global route was still in its extra iterations after 55 of 100 and 45 minutes and was stopped; a short route of the same database left 102 overflow (M2 26, M4 32, M6 38), 64 of its 67 regions in the bands below and above SRAM column 2, where placement put 633 cells of column hub 2, 401 of the adder tree and 212 of tile 2's feeder into the lower band (run groute-top-17). Soft, hard or partial blockages over the bands make the global placer count them into the result-port region's fixed area and stop at its first iteration (GPL-0304), and fixed keep-out cells in their place stop it later (GPL-0305), so both changes were reverted (run place-top-18). A hold margin of 30 ps in the stage after global routing took 11,535 cells for +18.6 ps on the estimate and is not used (probe groute-top-16). The adder tree itself lies on both sides of SRAM column 2 (about 3,500 cells west of it and 2,100 east), so its own nets cross the column through the bands. Next: keep the adder tree on one side of the column and the hub and tree cells out of the bands by a region of their own, or move SRAM column 2, judged at global route; the die may not grow (outline goal 117,560 um2). The rows of `signoff/pending` and the top's figures in the table are from the routed top of the RTL of 07375a8.
- sugarbird_eq, this pass (records runs/groute-top-14.rst, runs/route-top-9.rst and runs/signoff-top-6.rst; configuration of 5c309cc): the routed top of run route-top-9 misses setup by 138.9 ps (tile 6 into column hub 2, 25 endpoints) and hold by 5.3 ps at SS and 21.6 ps at FF (181 endpoints, u_recursion), with 120 slew pins over at SS, clock-pin slew 137.1 ps at TT (56 pins), port skew 50.7 ps at FF (one port register, u_core_rst_sync/q) and VSS drop 3.08% (run signoff-top-6). Found in this pass: (1) the worst setup paths and every slew pin over its limit lie on nets of two to four pins along the 11 µm band between the lower tile row and the SRAMs, which the global route takes mostly on M2 and M3 at about five times their half perimeter (53 to 75 µm spans, 360 to 400 µm of guides); slew, setup and hold repair after global routing judge the nets they change on the placement estimate, so a second round of it (commit 14ee916) changed nothing (runs/route-top-9.rst). (2) The router's clock estimate after the balance still runs 20.0 ps late with the group medians 35.1 ps apart (60.7 ps in run route-top-8), and the clock nets' estimated capacitance is 1.40 times the extracted on nets under 5 µm, 1.22 on 5 to 20 µm and about 1.05 to 1.09 above (the balance's pad chains), as in run route-top-8. Scaled by length (CTS_CLOCK_CAP_SCALE, probe est-top-2) the estimate's median clock comes within 3.7 ps of the extraction's, but the group medians stay 35.7 ps apart and the short nets' wire delay 1.42 times the extracted, so the next thing to compare is their resistance; the setting stays empty. (3) The repair round's rerouting stalls at a fixed count from its third pass (452 markers, 277 of them shorts between signal nets on M2 and M3 over the spine), and a full reroute of its database from the guides stopped on DRT-1231 at the same register pin as the round's first attempt (a scratch probe). (4) Both IR worst points lie at the ends of rows cut by an SRAM, among the clock pads. Next: keep the band's traffic off M2 and M3 or out of the band (placement of the adder tree against the hubs, or layer assignment for those nets), compare the short clock nets' resistance, find what stalls the round's rerouting, and keep the clock pads off the rows' ends beside the SRAMs.
- sugarbird_eq, the pass before (records runs/groute-top-12.rst and runs/route-top-8.rst): the routed top of run route-top-8 misses setup by 111.8 ps (u_recursion scale_sum into update_step, 56 endpoints) and hold by 53.1 ps (u_chan_in write data into the SRAM feeders, 84 to 775 endpoints), with 124 slew pins over at SS, clock-pin slew 144.8 ps at TT (65 pins; the worst on a 99.7 um leaf of a gated subtree of u_recursion), port skew 49.6 ps at FF against 47.15 ps, 3 M3 spacing errors and IR 2.55% (VDD) and 3.10% (VSS) at clock buffers in the spine (run signoff-top-5). Its repair round (run eco-top-5) needed 1,202 hold insertions, because the router's estimate with the clock at the extracted figure, balanced on, parted from the extraction by group (medians 60.7 ps apart against 15.8 ps on run route-top-7; u_chan_in 58.9 ps, not traced); its rerouting of 2,598 nets stopped twice on DRT-1231 and ended at 1,107 markers spread over the spine. Next: give the gate tree's groups and the register groups a common clock path, so that the derates are credited back (a probe with the late register groups fed from the register tree only, CTS_FEED_TREE = registers, took that path class from -99.2 to -35.0 ps on the router's estimate, with tile 6 into hub 2 at -334.6 ps not yet read; runs cts-top-21 and groute-top-13, 60d4ea8); find where the router's clock estimate parts from the extraction after the balance; then route, repair with tens of cells, and sign off.
- sugarbird_eq, two passes before (records runs/groute-top-9.rst, runs/groute-top-10.rst and runs/route-top-6.rst): the result region in the channel's east half keeps the data slices beside their ports, but the top of run groute-top-10 misses by far. On its extraction (run route-top-6; partial sign-off run signoff-top-route6, not a sign-off) setup is -256.1 ps (a hub gate behind tile 6, 85 endpoints), hold -248.3 to -254.6 ps on 482 to 1,710 endpoints, 184 slew pins over at SS, port skew 350.8 ps and clock-pin slew 261.8 ps at TT, and 4 M3 spacing errors. The hold misses come from the tree stage's clock estimate (0.095 fF/µm against 0.152 extracted), now corrected; the build with the new figure (runs cts-top-19, groute-top-11 and route-top-7) reads -101.5 ps setup and -111.7 ps hold on extraction, and its worst hold path at global route again runs through a feed behind one of the tree's long-wire buffers. Also found and not yet fixed: the tree stage's clock-net repair split a macro-branch net with two long-wire buffers in the 3 µm band under the spine, and the balance fed hub 3's leaf from it (640 ps at that register against 176 ps at the tile port; run groute-top-10); 401 cells stand in that band. Neither estimate of the global-route stage matches the extraction's clock (the router's is 54.6 ps late, with the clock nets at 0.095 fF/µm 52.2 ps early), so detailed routing is judged on the tree stage's estimate with the corrected figure until a global-route estimate is shown to agree.
- Before this pass, sugarbird_eq on the RTL of 07375a8, on the signed-off tile's views, was built through global route. Runs groute-top-5 to groute-top-7 traced the loss between the placement estimate and the global route's to the spine's layout: with the SRAM pairs centred, the 79 µm between the pairs of columns 1 and 2 held a third of the recursion unit, whose nets, with the result unit's, crossed SRAM column 2 through the 11 µm bands above and below it (only M6 runs horizontally over an SRAM), which the router filled to 79–99% of their horizontal tracks (run groute-top-6: -272.7 ps before repair, -172.6 ps after the stage). The feeder regions tried in run place-top-10 made placement and the tree worse (runs place-top-10 and cts-top-13) and are out again. The pairs of columns 1 and 2 now stand at the outer ends of their columns, which gives the centre 149 µm and puts the recursion unit in one block (run place-top-12); after the tree the top reads -14.0 ps setup (one res_tready path) and +8.6 ps hold with 8,840 hold cells, of which input ports take 0, 1 or 2 (93, 80 and 377 ports; run cts-top-15). Its global route (run groute-top-7) still ends at -174.2 ps setup, -184.1 ps hold and 313 slew violations on the router's estimate, from three causes found in it: tile 3's clock feed had one 191 µm span (a feed-builder bug, fixed in 41aa97c), the column hubs' long nets to the adder tree were left unbuffered by placement's repair (which now keeps a 30% margin, 81af5f9), and the row data of column 2's feeders now runs under its SRAMs to the tile's pins. Built again with both fixes and the column scan order (runs place-top-13, cts-top-16, groute-top-8), the top places at +2.0 ps, reads -10.4 ps setup and +6.9 ps hold after the tree (res_tready and one result-unit path; every tile clock pin within 7 ps of its target), and global-routes with no overflow over 1,007,183 µm, with -191.9 ps on 486 endpoints before repair against -583.9 ps on 794 before. Its worst path carries 149 ps of clock skew on the router's estimate, which takes the layers' wire capacitance (0.17 fF/µm) for the tree that was balanced on the extracted 0.095 fF/µm; after the stage's repair it reads -101.5 ps setup (the res_tdata outputs, then the recursion unit at -84.4 ps), -78.4 ps hold and 108 slew violations (run groute-top-7: -174.2 ps, -184.1 ps and 313). Input ports still take two hold cells each in most cases (443 of 550). The tile-to-hub paths keep only a few ps at placement: the hub adds the two tiles' sums before its register, behind a tile port with 421 ps of clock-to-output. The flow also takes 50 ps off each core port budget until the tree is built, since the derates on both clock paths cost about a tenth of the ~520 ps mean register arrival, and cuts the top's scan chains west to east (chain 35 had ended 520 µm from its pin; run place-top-12). Detailed routing waits for a global route within a few ps.

The items below describe the last top built to GDS (runs eco-top-4 and signoff-top-4, RTL of 258238c) and stay open until the top is built again:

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
