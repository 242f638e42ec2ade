run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,result
synth-vt-slvt,eq_tile,synthesis,,,,,,4666,38762,SLVT 35.8% of cells; over the 25% limit
synth-vt,eq_tile,synthesis,,,,,,4650,38770,LVT and RVT only; kept
synth-top-1,sugarbird_eq,synthesis,,,,,,16400,134021,own cells (SRAM area left out); eq_recursion 95263 of them
place-chains,eq_tile,global placement,,,,,,,,failed: SCAN_CHAINS named the clock and not its port; no flop on a chain
place-supply,eq_tile,global placement,,,,,,,,failed: 15398 supply pins of placer buffers on no net; global_connect added
place-grid,eq_tile,global placement,,,,,,,,failed: check_power_grid on unlegalized cells (PSM-0069); grid shapes only before legalization
place-scan-en,eq_tile,detailed placement,-1602.1,-2348366.2,-7.3,,,5318,,LANES = 4; scan_en timed at 943 ps through a chain of 32 buffers
place-1,eq_tile,detailed placement,-273.8,-34385.7,-7.3,,,5318,44910,LANES = 4; scan_en at the shift period; repair_design only; ideal clocks
place-2,eq_tile,detailed placement,25.2,0.0,-9.5,,,3838,28133,LANES = 3 RTL; repair_design only; ideal clocks; 58% of a 115.4 x 57.8 um core
place-top-0,sugarbird_eq,global placement,,,,,,,133243,stopped by hand after 35 min in timing-driven repair: netlist and tile views out of date
place-3,eq_tile,detailed placement,10.4,0.0,-7.3,,,3867,28270,later LANES = 3 RTL; repair_design only; ideal clocks; 58% of a 116.2 x 57.8 um core; views written from it
synth-top-2,sugarbird_eq,synthesis,,,,,,7374,53301,own cells (SRAM area left out) after the recursion unit's rework; eq_recursion 18428
place-4,eq_tile,detailed placement,38.1,0.0,-7.3,,,3868,28260,cef1f1b RTL from a clean build folder; repair_design only; ideal clocks; 57.6% of a 116.3 x 57.8 um core; views written from it
synth-top-3,sugarbird_eq,synthesis,,,,,,,52556,96e609e RTL (the sample buffer as four shift chains); 52312 cells by the size check (at most 54000); eq_recursion 21335
place-top-1,sugarbird_eq,detailed placement,-381.1,-101738.0,-7.4,,,77405,70162,96e609e RTL; repair_design only; ideal clocks; 819 failing endpoints (476 in eq_recursion); area and cells with the 16 macros
place-top-2,sugarbird_eq,detailed placement,-219.0,-58559.8,-7.4,,,77431,70340,96e609e RTL; place-top-1 followed by repair_timing for setup (35 min); 693 failing endpoints, 385 in eq_recursion; the port and reset paths unchanged
place-top-3,sugarbird_eq,detailed placement,-244.5,-65303.8,-7.4,,,77409,,5960445 RTL; repair_timing at placement; scan ports beside their tiles; 658 failing endpoints; outside eq_recursion only res_tready (-151.7) and the reset into res_tvalid (-62.2) and the admission into the result buffer (-52.2)
place-top-4,sugarbird_eq,detailed placement,-326.7,-63484.0,-7.4,,,77312,69260,49c97cf RTL with the reservation from a flop; outside eq_recursion only the pair stage of the adder tree (-114.2) and the results port (-16.0)
place-5,eq_tile,detailed placement,38.1,0.0,-7.3,,,3868,28260,0d478b7 RTL; f61ec66 flow with repair_timing at placement (nothing to repair); views for place-top-5
synth-top-4,sugarbird_eq,synthesis,,,,,,,50376,258238c RTL; 48433 cells by the size check (at most 54000); eq_recursion 19299
place-top-5,sugarbird_eq,detailed placement,2.3,0.0,-7.4,,,77073,65499,258238c RTL and f61ec66 flow on the views of place-5; before repair_timing -87.2 ps at 154 endpoints; area and cells with the 16 macros
cts-tile-1,eq_tile,clock tree,12.6,0.0,8.8,,,4121,,40ffcfe flow on place-5; 2179 hold buffers; both corners in one session
groute-tile-1,eq_tile,global route,7.6,0.0,7.4,,,4122,,40ffcfe flow; 21 hold buffers; overflow not printed (global_route without -verbose)
route-tile-1,eq_tile,detailed route,,,,,0,,,failed: clean after 39 rounds (78 min) but filler placement stopped (DPL-0050 no RVT fillers) and the routed database was not saved
cts-top-1,sugarbird_eq,clock tree,-2147.6,,,,,,,stopped by hand: trial on the placed tile's views; macros joined behind clock gates; tile clock pin of 886 fF
cts-top-2,sugarbird_eq,clock tree,-157.1,,-138.1,,,,,stopped by hand before repair: macro nodes by arrival and 0.5 ps/um; tile clocks up to 91 ps of wire late
cts-top-3,sugarbird_eq,clock tree,,,,,,,,failed: arrivals read before the timer was updated (no clock arrives at an SRAM pin)
cts-top-4,sugarbird_eq,clock tree,-292.0,,-179.4,,,,,stopped by hand before repair: tiles left on the net; the tree builder ignored their insertion delay
cts-top-5,sugarbird_eq,clock tree,-128.5,,-97.8,,,,,failed: hold repair reached its buffer limit (RSZ-0060) after 13419 buffers; tiles on buffered feeds
cts-top-6,sugarbird_eq,clock tree,-153.0,,-118.9,,,,,9e1fd16 flow; BUFx4 roots; 13417 hold buffers kept at the buffer limit; bus edge registers 180 ps late
groute-top-1,sugarbird_eq,global route,-178.2,-46826.4,,0,,,,9e1fd16 flow; no overflow on any layer (18.1% of tracks); first run stopped by hand in hold repair after 25 min
signoff-tile-1,eq_tile,sign-off,2.5,,5.8,,15737,4097,30099,6e761b6 flow; SIGNOFF FAIL: 11355 router markers from patches that extraction dropped; 8 unbuffered ports; rtl on merged registers; 2 M2 wires missing from the GDS
eco-tile-1,eq_tile,repair round,,,,,314,,,stopped by hand: 364 port buffers; rerouting 1193 nets stalled at 314 markers after three rounds
signoff-tile-2,eq_tile,sign-off,2.5,,5.8,,0,4097,30099,eb1bc5c flow; SIGNOFF OPEN once its stale pending rows were removed: port_buffers (8 ports) alone
route-top-1,sugarbird_eq,detailed route,-143.6,,-88.4,,3,,,02c39e1 flow; 30 rounds in 149 min; 782321 um of wire; repair round stopped on a configuration variable that its make did not have
cts-top-7,sugarbird_eq,clock tree (trial; stopped before repair),-135.4,-12666.9,-149.8,,,,,trial C of the balanced tree: 427 buffers in 245 groups; register arrivals 623 to 655 ps (5th to 95th percentile) against 549 to 690; not routed
cts-top-7e,sugarbird_eq,clock tree (trial; stopped before repair),-116.6,-13481.7,-129.4,,,,,trial E: as cts-top-7 with BUFx8 root buffers; 241 balancing buffers; register arrivals 551 to 578 ps (5th to 95th percentile); tiles 4 and 7 82 and 94 ps late
eco-tile-2,eq_tile,repair round,7.3,,4.5,,313,,,stopped by hand: 9 port buffers and 5 hold buffers; rerouting 333 nets held at 313 markers in rounds 1 and 2; the routed tile before the round shows 277 such markers to the router's bare check (drt::check_drc), which sign-off leaves out
eco-top-1,sugarbird_eq,repair round,-143.6,,-88.4,,,,,stopped by hand in the first round of rerouting (4645 markers at 90%): 2884 hold buffers and 89 port buffers; 8388 nets to route again with 30 rounds allowed
eco-top-2,sugarbird_eq,repair round,-116.6,-42768.0,5.0,,949,,,7e7777c flow; estimates after repair; 2884 hold and 89 port buffers; 8388 nets rerouted; stopped by the router (DRT-1231 on a scan-enable pin) in its third pass; no database saved
signoff-tile-3,eq_tile,sign-off (stopped by hand),-36.6,,,,,,,7e7777c flow with ECO_HOLD_MARGIN 5: port_buffers passed; setup -36.6 ps on scan_in[3] paths through 5 hold buffers that the repair round added; stopped after slack, electrical, routing, lvs and clocks had run
eco-tile-3,eq_tile,repair round,7.3,,4.5,,,,,stopped by hand: the port buffers went in before hold repair, which read their new nets with no parasitics and added 4 hold buffers to scan_in[3]'s path
eco-tile-4,eq_tile,repair round,7.3,,4.5,,2,,,43dc02a flow: 9 port buffers after repair; 322 nets rerouted in 6 rounds; 2 router markers (M5 spacing between the clk and scan_out pins) that sign-off's routing check and DRC pass
signoff-tile-4,eq_tile,sign-off,-17.3,,5.8,,0,4098,,43dc02a flow; SIGNOFF FAIL: setup -17.3 ps on the rst_n path (the flow read +7.8 ps) and a stale pending row; port_buffers passed; drc and lvs clean
eco-tile-5,eq_tile,repair round,33.3,,4.5,,1,,,20c3470 flow: setup repaired within 40 ps (43 cells resized, 40 to LVT); 9 port buffers; 429 nets rerouted in 6 rounds; 1 router marker (M5 spacing between the clk and scan_out[3] pins) that sign-off's routing check and DRC pass
signoff-tile-5,eq_tile,sign-off,10.7,,5.8,,0,4098,30108,20c3470 flow; SIGNOFF PASS in every group; IR 0.32%; power 12.74 mW; skew 53.8 ps
place-top-6,sugarbird_eq,detailed placement,1.2,0.0,-7.4,,,77062,65230,5286988 flow on the tile's final views (signoff-tile-5); ideal clocks; area and cells with the 16 macros
cts-top-8,sugarbird_eq,clock tree,-35.8,-72.9,-75.0,,,78519,,5286988 flow: balanced tree (289 buffers) and macro feeds; before repair -182.3/-154.4; 2801 hold buffers in one call left the smp_tdata port paths; register arrivals 613 to 643 ps (5th to 95th percentile)
groute-top-2,sugarbird_eq,global route,-116.7,-1516.5,-84.9,0,,78550,71171,5286988 flow; no overflow (18.15% of tracks); setup repair reached -80.4 ps before the incremental route; 9 pins over the slew limit
route-top-2,sugarbird_eq,detailed route,,,,,8,,,6437b84 flow; 12 rounds in 122 min at 14 threads (peak 40.5 GB); 787403 um of wire; 8 Metal Spacing markers (5 M3 between VSS and signals; 3 M5/M7 between port pins at the south edge)
eco-top-3,sugarbird_eq,repair round,-9.4,,5.0,,,,,4a6c94a flow; estimates after repair; 6 slew buffers; 32 cells resized; 1826 hold buffers; 87 port buffers; 5629 nets to route again; DRT-1231 at 70% of the first pass and the retry began; killed by the out-of-memory killer (26.9 GB) when a sign-off run started beside it; no database saved
signoff-top-1,sugarbird_eq,sign-off,-82.8,,-30.9,,0,,,1cca499 config on the routed top before its repair round (route-top-2; -D layout=5_3_fill); SIGNOFF FAIL: gatesim (power-up state) and ir (2.79%) failed before their pending rows existed; drc failed only on a stale row; open: routing (5 M3), slack, clocks (slew 131 ps), electrical; lvs clean; power 177.1 mW (estimate)
signoff-top-2,sugarbird_eq,sign-off,-82.8,,-30.9,,0,,,b47d5d1 config on the routed top before its repair round; SIGNOFF OPEN: routing, slack, clocks, electrical, gatesim and ir open with their pending rows; 23 passed, drc among them
ir-top-1,sugarbird_eq,static drop probe,,,,,,,,probe on a copy of the routed top (route-top-2) with an M8 and M9 strap of each supply every 12.5 um: VDD 2.00% and VSS 1.99% against 2.79% with sign-off's own IR scripts; not a sign-off run
gatesim-top-1,sugarbird_eq,sign-off (design bench and gatesim only),,,,,,,,dde1832 bench on the routed top before its repair round (-D layout=5_3_fill): bench 16 of 16; gatesim passes on the synthesized and routed netlists from all ones and three random starts; SIGNOFF FAIL only on the stale gatesim pending row (removed)
eco-tile-6,eq_tile,repair round,33.3,,4.5,,1,,,df901c1 flow at 12 threads (eco.tcl of 4a6c94a: slew repair first; hold repair repeated while it gains): slew repair found nothing and hold needed no call; 43 cells resized; 9 port buffers; 429 nets rerouted; 1 router marker; netlist; LEF; Liberty at three corners and insertion delay byte for byte those of eco-tile-5; GDS streamed again by stream.py
eco-top-4,sugarbird_eq,repair round,-9.4,,5.0,,4138,,,4a6c94a flow alone at 14 threads (3 h 15 min; 28.5 GB): repair as in eco-top-3; detailed routing restarted twice after DRT-1231 and stalled at 4138 markers (about 1500 within 25 um of the west edge among 739 cells of which 532 are hold buffers); then the grid stage of b2ad06c
signoff-tile-6,eq_tile,sign-off,10.7,,5.8,,0,4098,30108,25556eb flow (tile of eco-tile-6; GDS by stream.py with one top cell); SIGNOFF PASS in every group; the same figures as signoff-tile-5
signoff-top-3,sugarbird_eq,sign-off,-1454.8,,-115.3,,5,10306,,25556eb on the final top (eco-top-4 and the grid stage); SIGNOFF FAIL: drc on a stale row and levels on a tile run that the concurrent tile sign-off had emptied (its power 76.2 mW and IR not valid for the same reason); open: routing (2 shorts; 3 M3 spacing); lvs (the 2 shorts); slack; clocks; electrical; gatesim 24 of 24
ir-top-2,sugarbird_eq,sign-off (power and ir only),,,,,,,,25556eb on the final top after signoff-tile-6: power 178 mW (SRAMs at 4 mW; estimate); static drop 2.00% VDD and 1.99% VSS against 2.25%; SIGNOFF PARTIAL
signoff-top-4,sugarbird_eq,sign-off,-1454.8,,-115.3,,5,10306,,25556eb on the final top alone after signoff-tile-6; SIGNOFF OPEN: 24 passed (drc; ir 2.00%/1.99%; power 178.12 mW; gatesim 24 of 24; levels); open: routing (2 shorts and 3 M3 spacing at the west edge); lvs (the 2 shorts); slack; clocks; electrical
rtl-adder-path-1,sugarbird_eq,detailed placement,2.0,0.0,-7.4,,,77294,,72bc84a RTL (sum for q a cycle ahead; the sum register on the beat bank's gated clock) at 4 threads; ideal clocks; 883.6 ps into tree_entry and 872.6 ps into entry_sum; area with the 16 macros
rtl-adder-path-2,sugarbird_eq,detailed placement,0.9,0.0,-7.4,,,77207,,5678e45 RTL at 4 threads; ideal clocks; tree into the operand registers 504.1 ps (was 881.2 in place-top-6); worst path now the adder tree's second stage (885.5 ps); area with the 16 macros
est-top-1,sugarbird_eq,parasitic comparison,-116.7,,-84.9,,,,,global-route estimate of groute-top-2 against the extraction of route-top-2 (-82.8 setup; -36.6 hold): clock 93.6 ps late at slow with 41 ps between groups; 620 of the 795 hold misses under 5 ps already on the estimate; 175 hidden by clock skew (147 scan SI pins); fitted layer RC halves the error but hides 14 of the 32 setup failures it saw; not adopted
eco-tile-7,eq_tile,repair round,15.8,,4.1,,1,,,2837511 flow at 4 threads (1 h 36 min; 10.5 GB): repair and routing as in eco-tile-6 and the same database byte for byte; rejected by the guard (router markers 0 to 1); saved as 6_eco_rejected.odb
eco-tile-8,eq_tile,repair round,7.3,,4.5,,0,,,2837511 flow with ECO_PORT_BUFFERS=0 and ECO_SETUP_MARGIN=0: no repair needed; fresh extraction equal to the input's; guard passed
eco-tile-9,eq_tile,repair round,7.3,,4.5,,0,,,as eco-tile-8 with ECO_SLACK_LOSS=-1: guard failed as it should; side database and comparison report written
cts-top-9,sugarbird_eq,clock tree (trial on place-top-6),-51.9,,-4.6,,,,,bede52d hooks in scratch runs on the old RTL's placement: port registers -14.3 to +30.0 ps (SS) and -14.4 to +22.3 ps (FF) of the mean (was -16.1 to +62.7; 47 over); 972 hold cells on port nets (was 1369); 6526 HB4xp67 in all (was 10935 BUFx2); tile pins -7.5 to +3.9 ps in trial B
place-top-7,sugarbird_eq,detailed placement,0.9,0.0,-7.4,,,77207,,d346e19 build (RTL of 5678e45; grid every 12.5 um) at 14 threads; ideal clocks; area with the 16 macros
rtl-adder-path-3,sugarbird_eq,detailed placement,0.9,0.0,-7.4,,,77207,,dd07ff8 RTL (as rtl-adder-path-2) at 3 threads; ideal clocks; the same figures; tree second stage 885.5 ps (+0.9) and the p read into the operand registers 800.7 ps (+91.3); area with the 16 macros
rtl-adder-path-4,sugarbird_eq,detailed placement,1.8,0.0,-7.4,,,77249,,9ea04b2 RTL (layer 0's sum for q and the energies in carry-save form; p read by selects a cycle ahead) at 3 threads; ideal clocks; tree_data 828.0 ps (+58.1); tree_entry 718.6 ps; p read 556.4 ps; worst path the hubs into the pair registers (884.2 ps); area with the 16 macros
cts-top-10,sugarbird_eq,clock tree,-49.6,,8.3,,,78391,,bede52d hooks: before repair -166.1/-103.0; 8329 HB4xp67; 936 hold cells on port nets; setup left on the res_tready path into the result data gate (3 endpoints); port registers -59.7 to +35.5 ps (SS; 21 res_tdata over) and -28.4 to +41.0 (FF); tile pins -9.9 to +5.2 ps
rtl-adder-path-5,sugarbird_eq,detailed placement,3.9,0.0,-7.3,,,77255,,4e7f2e4 RTL (every tree sum in carry-save form after the first stage) at 3 threads; ideal clocks; tree second stage 729.7 ps (+144.7); p read 615.0 ps (+273.6); worst path the scale pair's rounding step in the recursion unit (887.7 ps); area with the 16 macros
groute-top-3,sugarbird_eq,global route,-127.8,-2178.8,-41.2,0,,78427,64665,no overflow (18.35% of tracks; 907788 um); repair reached -54.7 ps before the incremental route; worst path with 96 ps of clock skew on global-route parasitics (see est-top-1); up to 360 ps slew on 25 pins
eco-tile-10,eq_tile,repair round,15.8,,4.1,,1,,,c72426c flow (guard) at 12 threads: 43 cells resized; 9 port buffers; 429 nets rerouted in one attempt; 1 marker within the tile's limit of 1; compare report passed (setup 7.3 to 15.8 ps; hold 4.5 to 4.1 ps); netlist; LEF; Liberty and insertion delay byte for byte those of eco-tile-6
signoff-tile-7,eq_tile,sign-off,10.7,,5.8,,0,4098,,c72426c flow (tile of eco-tile-10); SIGNOFF PASS: 27 passed; goals (die_area_um2 7098.2 against 7100) passed; the same figures as signoff-tile-6
place-6,eq_tile,detailed placement,38.1,0.0,-7.3,,,3868,,8815444 flow from an empty build folder at 12 threads; ideal clocks; the figures of run place-5
cts-tile-2,eq_tile,clock tree,12.6,,8.8,,,4121,,8815444 flow at 12 threads (rebuild)
groute-tile-2,eq_tile,global route,6.5,0.0,6.0,0,,4122,,8815444 flow at 12 threads (rebuild); no overflow; 32.45% of tracks
route-tile-2,eq_tile,detailed routing,,,,,0,,,8815444 flow at 12 threads (rebuild): 64 rounds in 119 min; 2 markers from round 6 to 63; none left; 12.7 GB; extracted setup +6.5 ps and hold +1.9 ps (eco-tile-10's input: +7.3 and +4.5)
eco-tile-11,eq_tile,repair round,5.4,,2.4,,332,,,8815444 flow at 12 threads (rebuild): 49 cells resized; 9 port buffers; 626 nets rerouted; attempt 1 stopped on DRT-1231; attempt 2 left 332 markers (269 on the register file's gated clock nets against the rails); rejected by the guard; no 6_final.odb
place-top-8,sugarbird_eq,detailed placement,1.2,0.0,-7.4,,,77245,,scratch: RTL of 27a9bac with the result data registers named res_tdata (same logic); flow of 8815444 on the rebuilt tile's tree-stage views at 3 threads; ideal clocks
cts-top-11,sugarbird_eq,clock tree (trial),-62.9,-62.9,7.1,,,78432,,5ed206d flow (scratch) on place-top-8: stopped twice in delay_root before 88da243 and 5ed206d; before repair -147.0/-100.4; 2 root buffers; tile pins -7.4 to +6.7 ps; 7958 hold cells; 931 on input port trees; one miss left (scan_in[32] through a HB4xp67 on 19 fF)
eco-tile-12,eq_tile,repair round (trial),,,,,331,,,8815444 flow with ECO_DROUTE_END_ITER=30 on the command line (copy of the build folder; 12 threads): attempt 1 as eco-tile-11; attempt 2 held at 332 to 331 markers from pass 5 to 31; stopped after 80 min as not converging
groute-top-4,sugarbird_eq,global route (trial; not finished),-527.0,-72718.3,,0,,,,5ed206d flow (scratch) on cts-top-11: no overflow; 21.23% of tracks; repair_design 509 buffers in 323 nets; repair_timing started at -527.0 ps on 801 endpoints (u_adder_tree/field_partial[218]) where a probe's global route of the same database read -653.4 ps before any repair (+205.1 ps at that endpoint; slow corner); stopped by the end of the pass
eco-tile-13,eq_tile,repair round (trial),0.2,,1.9,,6,,,working tree after 4644b56 on the routed database of eco-tile-11 (12 threads): tree rules at the kit spacing on M1 and M2; unchanged cells locked; 47 resized; 9 port buffers; 98 nets rerouted; attempt 1 stopped on DRT-1231; attempt 2 319 to 6 markers in 6 passes; rejected (6 markers; setup 6.5 to 0.2 ps through the new scan_out[2] buffer)
place-7,eq_tile,detailed placement,24.0,0.0,3.5,,,3895,,db89c02 flow from synthesis at 12 threads: 375 port buffers placed before repair_design; ideal clocks; 0 ports without a buffer
cts-tile-3,eq_tile,clock tree,7.1,,8.4,,,4121,,db89c02 flow at 12 threads; before repair -13.4/-40.9 ps
groute-tile-3,eq_tile,global route,6.1,0.0,8.3,0,,4126,,db89c02 flow at 12 threads; no overflow; 32.32% of tracks
route-tile-3,eq_tile,detailed routing,,,,,0,,,db89c02 flow at 12 threads: 8 rounds in 62 min (beside two top probes); no marker left; 12.5 GB; extracted setup +14.6 ps and hold +6.5 ps
eco-tile-14,eq_tile,repair round,14.6,,6.5,,1,,,db89c02 flow at 12 threads: 22 cells resized (VT); no port buffer needed; 43 nets rerouted in one attempt (132 to 1 marker in 14 passes; 23 min); 1 marker (M5 spacing of the clk pin and scan_out[1]); guard passed; 6_final.odb written
signoff-tile-8,eq_tile,sign-off,8.9,,6.5,,0,4101,30149,db89c02 build from synthesis (12 threads) and signoff run --record -j 4: SIGNOFF PASS; 27 groups passed; skew 54.6 ps; latency 269.4 ps; clock slew 48.8 ps (TT); port skew 24.5 ps; IR 0.32%; 12.74 mW; 13508 stock DRC markers
place-top-9,sugarbird_eq,detailed placement,2.0,0.0,11.2,,,77249,,125c349 flow at 14 threads on the views of signoff-tile-8: density 0.35; port buffers from placement; 0 ports without a buffer; ideal clocks
cts-top-12,sugarbird_eq,clock tree,-33.4,-100.3,6.4,,,78545,,125c349 flow at 14 threads: before repair -140.3/-83.7; 8646 hold cells; 845 on input port trees (382 of 550 ports take two); mean register arrival 471.7 ps; misses: scan_in[32] (flow only) and five res_tready paths
groute-top-5,sugarbird_eq,global route (trial; stopped in repair),-328.1,-74430.1,,0,,,,global_route.tcl of 42689ad by hand on cts-top-12 (14 threads): repair_design on the placement estimate first (2 slew violations; 3 buffers); no overflow after extra iterations; 21.62% of tracks; 1059786 um; 810 endpoints missing setup before repair (u_recursion/update_step[0][0]); repair_timing stopped after 10 min
place-top-10,sugarbird_eq,detailed placement,-40.4,,11.3,,,77496,,5d43d25 flow at 14 threads: exclusive regions for the feeders in the four SRAM gaps; repair_design 586 buffers (319 slew and 29 capacitance violations); setup repair from -183.1 to -43.3 ps; ideal clocks; not judged at global route
cts-top-13,sugarbird_eq,clock tree (stopped in repair),-305.8,-46561.5,-112.8,,,,,2ac00b5 flow at 14 threads on place-top-10 (feeder regions): before repair; target 602.8 ps and mean register arrival 561.0 ps (cts-top-12: 506.4 and 471.7) with the result unit's gated word nets at 120 to 137 um of average sink wire; regions taken out
place-top-11,sugarbird_eq,detailed placement,0.7,0.0,11.6,,,77244,,working tree after 2ac00b5 (no feeder regions; routability-driven placement; flow bound on scan_in[32] to [35]) at 14 threads on the views of signoff-tile-8: routability inflation 0.49%; repair_design 235 buffers; setup repair -117.4 to +0.5 ps; ideal clocks
cts-top-14,sugarbird_eq,clock tree,-36.2,,4.4,,,,,as place-top-11: before repair -127.6/-99.5; target 556.6 ps; mean register arrival 520.1 ps; 8832 hold cells; input ports with 0/1/2 hold cells 79/39/432; misses: five res_tready paths and two in u_recursion
groute-top-6,sugarbird_eq,global route,-172.6,-9830.8,,0,,78629,,as place-top-11: no overflow (21.62% of tracks; 1058805 um); before repair -272.7 ps on 726 endpoints; repair on the route's estimate to -135.0 ps (20 min); after the incremental route -172.6 ps and 455 pins over the slew limit (up to 759.8 ps); the band below SRAM column 2 at 79 to 99% of its horizontal tracks
place-top-12,sugarbird_eq,detailed placement,-61.7,,11.1,,,77224,,4276efd flow at 14 threads on the views of signoff-tile-9 (SRAM pairs of columns 1 and 2 at the outer ends): routability inflation 0.30%; repair_design 227 buffers; setup repair -196.1 to -61.7 ps with the 50 ps port margin; one miss left: scan_out[35] from a bus edge register in the north-west corner (chain cut by rows); ideal clocks
route-tile-4,eq_tile,detailed routing,,,,,0,,,4276efd flow at 12 threads from the floorplan of signoff-tile-8 (beside the top's build): placement and tree as cts-tile-3; first global route differs (204707 um against 204737); 17 rounds in 44 min; no marker left; 12.3 GB; extracted setup +7.1 ps and hold +6.4 ps
eco-tile-15,eq_tile,repair round,14.0,,6.4,,0,,,as route-tile-4: 27 cells resized; no port buffer needed; one attempt (125 to 0 markers in 3 passes; 20 min); guard passed
signoff-tile-9,eq_tile,sign-off,11.9,,6.4,,0,4101,30151,as route-tile-4 and signoff run --record -j 4: SIGNOFF PASS; 27 groups passed; skew 55.3 ps; latency 269.2 ps; clock slew 53.1 ps (TT); port skew 24.2 ps; IR 0.32%; 12.74 mW; 13393 stock DRC markers; own checks pass
cts-top-15,sugarbird_eq,clock tree,-14.0,,8.6,,,,,4276efd flow at 14 threads on place-top-12: before repair -150.6/-209.0; mean register arrival 530.2 ps; 8840 hold cells; input ports with 0/1/2 hold cells 93/80/377; one miss: res_tready into a result data clock gate
groute-top-7,sugarbird_eq,global route,-174.2,-10097.1,-184.1,0,,78628,,as cts-top-15: no overflow after 23 extra iterations (21.04%; 1030004 um); before repair -583.9 ps (a scan link across the die; flow only) and -326.7 ps (hub 2 into the adder tree); repair to -174.0 ps (25 min); after the incremental route -174.2 ps on tile 3 into hub 3 (tile 3's clock feed: two BUFx12 191 um apart; 660.2 ps at the pin against 304.3 at the tree); 313 slew and 11 capacitance violations
place-top-13,sugarbird_eq,detailed placement,2.0,0.0,11.1,,,77227,,81af5f9 flow at 14 threads on the views of signoff-tile-9: scan chains by columns; repair_design with a 30% margin (267 slew and 4 capacitance violations; 210 buffers); setup repair -40.9 to +1.5 ps; ideal clocks with the 50 ps port margin
cts-top-16,sugarbird_eq,clock tree,-10.4,,6.9,,,,,81af5f9 flow with the feed builder of 41aa97c: before repair -141.9/-139.7; tile pins within 7.0 ps of their targets; mean register arrival 520.7 ps; 8537 hold cells; input ports with 0/1/2/3 hold cells 91/12/443/4; misses: res_tready into a result data clock gate and u_result_out/head[1]
groute-top-8,sugarbird_eq,global route,-101.5,-1386.2,-78.4,0,,78607,,as cts-top-16: no overflow after 14 extra iterations (20.54%; 1007183 um); before repair -191.9 ps on 486 endpoints (u_recursion/scale_sum[0][41] into update_step[0][27] with 149 ps of clock skew on the router's estimate); repair 12 min; after the incremental route -101.5 ps (res_tdata outputs; recursion -84.4 ps) and 108 slew violations
route-top-5,sugarbird_eq,detailed route,-25.9,,-91.4,,5,,,as groute-top-8 at 14 threads: 12 rounds in 1 h 58 min; peak 33.9 GB; 5 Metal Spacing markers; figures from the flow's extraction (compare_parasitics); estimate minus extracted setup median -9.4 ps at slow; clock arrival estimate 90.4 ps late (group medians spread 42.8 ps)
signoff-top-route5,sugarbird_eq,sign-off before repair (partial),-44.5,,-92.9,,,,,layout 5_3_fill of route-top-5; --only slack clocks electrical corners parasitics routing levels placement; setup res_tready into slice 0's gate (9 endpoints); hold SS/TT/FF -78.7/-84.2/-92.9 on 296/372/661 endpoints; 81 slew pins over at SS (worst 594 ps)
route-tile-5,eq_tile,detailed routing,7.1,,6.4,,0,,,9421ae7 flow at 12 threads from synthesis on a new machine (make tile; 37 min to views): the same figures as route-tile-4 (HPWL 119236.0 um; first global route 204707 um); 18 rounds in 17 min 49 s; 12.6 GB
eco-tile-16,eq_tile,repair round,14.0,,6.4,,0,,,as route-tile-5: 27 cells resized; one attempt (125 to 0 markers in 3 passes; 8 min); guard passed
signoff-tile-10,eq_tile,sign-off,11.9,,6.4,,0,4101,30151,as route-tile-5 and signoff run --record -j 2: SIGNOFF PASS; 27 groups passed; every recorded figure as signoff-tile-9
place-top-14,sugarbird_eq,detailed placement (scratch),,,,,,,,9fdab11 flow at 3 threads on views of the placed tile of route-tile-5 (not of record): DPL-0036 on 65 cells (42 port buffers and 22 u_regs cells) that the region over the whole channel shut out; 47 with those ports' first cells as members; with the strip alone it legalized
place-top-15,sugarbird_eq,detailed placement,0.6,0.0,12.5,,,77342,,9421ae7 flow at 14 threads on the views of signoff-tile-10 (result region on the spine strip): repair_design 358 slew and 5 capacitance violations (55 buffers); data slices at x 230 to 252 um in the strip; ideal clocks
cts-top-17,sugarbird_eq,clock tree,-38.4,-209.2,-10.9,,,,,as place-top-15: before repair -157.9/-97.8; target 577.4 ps; 7856 hold endpoints and 667 hold buffers; worst setup u_recursion/update_step into column 0's hub through two wire buffers
groute-top-9,sugarbird_eq,global route,-316.6,-52682.4,-573.1,0,,78752,,as cts-top-17: no overflow after 35 extra iterations (22.60%; 1106281 um); before repair -605.3 ps on 1077 endpoints; cells pushed out of the strip into the band under the spine with nets routed round by the die's south edge (cfg_clk leaf 411 um of guides for 100 um); stopped; region moved to the channel's east half
place-top-16,sugarbird_eq,detailed placement,1.7,0.0,11.6,,,77259,,working tree after 9421ae7 (result region in the channel's east half) at 14 threads on the views of signoff-tile-10: repair_design 203 slew and 4 capacitance violations (9 buffers); data slices at x 259.6 to 260.0 um beside their ports; 401 cells in the band under the spine
cts-top-18,sugarbird_eq,clock tree,-14.1,-32.1,-10.7,,,78592,,as place-top-16: before repair -194.6/-92.6; 7299 hold endpoints and 419 hold buffers; hold repair left a u_recursion scan input at -10.7 ps
groute-top-10,sugarbird_eq,global route,-284.3,-5178.0,-235.3,0,,78673,,as cts-top-18: no overflow after 18 extra iterations (21.72%; 1061908 um); before repair -383.9 ps on 778 endpoints; setup on one hub gate (479 ps); hold through a macro-branch clock net split by the tree's long-wire buffers in the band under the spine; with the clock nets at 0.095 fF/um (scratch probe) -287.7/-110.8 ps; routed for measurement only
route-top-6,sugarbird_eq,detailed route,-256.1,,-253.7,,7,,,as groute-top-10 at 14 threads (for measurement): 12 rounds in 52 min 44 s; peak 30.3 GB; 918916 um; 7 Metal Spacing markers; figures from the flow's extraction (compare_parasitics); the tree stage's clock estimate 57.5 ps early (group medians 88.7 ps apart) and 1968 endpoints under the 5 ps hold margin against 3 on that estimate; clock nets extract at 0.152 fF/um
signoff-top-route6,sugarbird_eq,sign-off before repair (partial),-256.1,,-254.6,,,,,layout 5_3_fill of route-top-6; --only slack clocks electrical corners parasitics routing levels placement; setup tile 6 into hub 2 (85 endpoints); hold -248.3/-254.6/-253.7 at SS/TT/FF on 482/992/1710 endpoints; 184 slew and 8 capacitance pins over at SS; port skew 350.8 ps; clock-pin slew 261.8 ps at TT; 4 M3 spacing errors
cts-top-19,sugarbird_eq,clock tree,-1.1,,5.0,,,78601,,b79b191 config (CTS_CLOCK_WIRE_RC 0.0224 0.152) from synthesis at 12 threads beside CI (placement as place-top-16): before repair -196.2/-123.5; 135 late groups with feeds of their own; 7401 hold endpoints and 149 hold buffers
groute-top-11,sugarbird_eq,global route,-122.5,-2276.5,-137.2,0,,,,as cts-top-19: no overflow after 13 extra iterations (20.87%; 1022100 um); before repair -214.4 ps on 816 endpoints; setup u_recursion scale_sum into update_step; hold into u_result_out place 1 layer 5 through a feed behind the tree's long-wire buffer wire13712; router's estimate (clock about 55 ps late on extraction); not routed
route-top-7,sugarbird_eq,detailed route,-101.5,,-111.7,,3,,,as groute-top-11 at 14 threads (for measurement; stage scripts called directly): 12 rounds in 43 min 34 s; peak 32.5 GB; 891555 um; 3 Metal Spacing markers; figures from the flow's extraction (compare_parasitics); 1466 endpoints under the 5 ps hold margin; tree stage's clock 21.7 ps late at the median with group medians 152.9 ps apart (u_bus_east_lo 104.6 ps later on extraction)
cts-top-20,sugarbird_eq,clock tree,-17.3,-58.1,-15.0,,,78483,,5e741a4 from synthesis at 14 threads: gate clusters of 4 within 40 um (236.8 um before); clock measured after legalisation (first legalisation after the tree 10.6 um against 60.3 um); before repair -181.5/-91.3; 143 late groups fed after the macros joined
groute-top-12,sugarbird_eq,global route,-99.2,-1614.3,-2.4,0,,78810,,5e741a4 global route (no overflow; 20.89%; 1021792 um; -211.0/-159.0 on the router's estimate) then 59417bf's stage on the router's estimate with the clock at 0.152 fF/um: balance in 3 passes (groups 588.8-732.9 to 682.9-725.5 ps; 1289 buffers added and 11 removed); setup repair; hold repair (1765 cells in all); without the balance -188.9/-2.5 (scratch); setup misses are derate on clock branches that share only the port
route-top-8,sugarbird_eq,detailed route,-111.8,,-53.1,,6,,,59417bf at 14 threads: 13 rounds in 48 min 44 s; peak 30.1 GB; 895257 um; 6 Metal Spacing markers; figures on the flow's extraction; the router's estimate with the clock at 0.152 fF/um had read -99.2/+3.8 (group medians 60.7 ps apart against extraction)
eco-top-5,sugarbird_eq,repair round,-122.4,,-23.8,,1107,,,59417bf: slew 32 buffers; setup -111.8 to -86.3; hold 1263 endpoints and 1202 insertions to +5.0 on extraction; 1236 cells added and 2598 nets rerouted; DRT-1231 twice; 1107 markers after 6 passes; rejected by its own check (1 h 4 min; peak 28.5 GB)
signoff-top-5,sugarbird_eq,sign-off before repair,-111.8,,-53.1,,,,,layout 5_3_fill of route-top-8 streamed as for the final top; full run at -j 14 in 17 min (not recorded): SIGNOFF FAIL; failed ir (2.55%/3.10%) lvs (stale pending row; LVS clean) record; open routing (3 M3 spacing) slack clocks (clock-pin slew 144.8 ps; port skew 49.6 ps) electrical (124 slew pins)
cts-top-21,sugarbird_eq,clock tree (probe),-20.2,,-15.2,,,,,scratch from the placement of route-top-8 with CTS_FEED_TREE=registers (late register groups fed from the register tree only; 10 threads): before repair -154.5/-102.3; 150 late groups fed
groute-top-13,sugarbird_eq,global route (probe),-334.6,,8.8,,,,,scratch as cts-top-21 at 14 threads: router's estimate -322.0/-130.4; balance groups 674.8-746.7 ps; after repair and reroute -334.6/+8.8 on tile 6 into hub 2 (4 endpoints below -200; not read); u_recursion scale_sum into update_step -35.0 ps (-99.2 in groute-top-12)
route-tile-6,eq_tile,detailed route,14.6,,6.5,,0,,,87b27c9 from synthesis on a new machine at 12 threads: placement and tree as route-tile-5 to the digit; first global route 204737 um (204707 in route-tile-5); 40 rounds in 21 min 4 s; peak 12.3 GB; figures on the flow's extraction
eco-tile-17,eq_tile,repair round,14.6,,6.5,,1,,,as route-tile-6: 22 cells resized and none added; 43 nets routed again in one attempt (132 6 4 1 ... 1 markers); one router marker left that sign-off does not count (10 min)
signoff-tile-11,eq_tile,sign-off,8.9,,6.5,,0,4101.1,,87b27c9 rebuilt from synthesis on a new machine (route-tile-6 at 12 threads: DR 40 rounds 21 min 12.3 GB; repair round 22 resized; placement as route-tile-5 but first global route 204737 um against 204707): SIGNOFF PASS 27 groups; skew 54.6 ps; clock-pin slew 48.8 ps; port skew 24.5 ps; IR 0.32%
cts-top-22,sugarbird_eq,clock tree,-14.1,,7.5,,,78507,,7b0dea6 from synthesis on the tile of signoff-tile-11 with CTS_FEED_TREE=registers at 14 threads: 196 late groups fed; before repair -185.1/-80.9; 1483 hold buffers; 1 of 555 input ports with a hold cell
groute-top-14,sugarbird_eq,global route,,,,overflow,,,,as cts-top-22: extra iterations from 05:47 still running at 75 of 100 at 06:58 (about 85 s each) and stopped; a scratch copy stopped after 3 extra iterations read 223 overflows all over SRAM column 2 and the band below it (x 333-374 um; clock feeds from register-tree leaves on M6)
cts-top-23,sugarbird_eq,clock tree,1.2,,5.3,,,78535,,placement of cts-top-22 with CTS_FEED_TREE empty (the configuration of 5c309cc) at 14 threads in a second folder: 143 late groups fed; before repair -188.8/-84.1; 238 hold buffers; 1 of 555 input ports with a hold cell (377 with two in cts-top-15)
groute-top-15,sugarbird_eq,global route,-147.1,-1060.4,10.0,0,,78835,,as cts-top-23: no overflow after 17 extra iterations (21.60%; 1056547 um); -382.0 before and -74.3/-151.8 after the stage's repair; after the balance -147.1/-95.0; two repair rounds (1670 and 22 cells) end at -147.1/+10.0 on the router's estimate with the clock at the extracted figure; 125 slew pins on nets along the band under the SRAMs routed at about five times their half perimeter
route-top-9,sugarbird_eq,detailed route,-138.9,,-21.6,,1,,,as groute-top-15 at 14 threads: 13 rounds in 45 min 10 s; peak 30.3 GB; 910601 um; 1 marker; figures on the flow's extraction; estimate with the clock at the extracted figure 20.0 ps late (group medians 35.1 ps apart); 367 hold endpoints under 5 ps
eco-top-6,sugarbird_eq,repair round,-136.6,,0.9,,452,,,as route-top-9: slew 7 buffers; 25 setup endpoints not gained; hold 368 endpoints and 362 insertions to +5.0; 370 cells added and 777 nets rerouted; DRT-1231 once; 452 markers from pass 3 to 20; rejected by its own check (37 min; peak 28.1 GB)
signoff-top-6,sugarbird_eq,sign-off before repair,-138.9,,-21.6,,0,10445.9,68235,layout 5_3_fill of route-top-9 streamed as for the final top; full run at -j 4 in 42 min (not recorded): SIGNOFF FAIL 24 passed; failed routing (stale pending row: routing clean) and record (figures of the older final top); open ir (VSS 3.08%; VDD 2.24% passes) slack clocks (clock-pin slew 137.1 ps; port skew 50.7 ps) electrical (120 slew pins)
est-top-2,sugarbird_eq,estimate probe,-155.3,,9.5,,,,,compare_parasitics view global_route_clock on 5_1_route of route-top-9 with CTS_CLOCK_CAP_SCALE inverting the extracted ratios by net length: clock-net capacitance ratio 1.006 on 0-5 um nets (1.397); median clock +3.7 ps late (+20.0); group medians 35.7 ps apart (35.1); hold endpoints under 5 ps 0 on the estimate against 367 extracted (unchanged); setting left empty
groute-top-16,sugarbird_eq,global route probe,-147.1,,18.6,,,,,5eaa3b1 scratch work tree; route_hold with ROUTE_HOLD_MARGIN=30: 11535 cells in round 1 (1670 at 10 ps), hold reached +18.6 ps on the estimate; not used
route-tile-7,eq_tile,detailed route,14.6,,6.5,,0,,,f8da22f from synthesis on a new machine at 12 threads: first global route 204737 um as route-tile-6; 40 rounds in 23 min 8 s; peak 12.4 GB; figures on the flow's extraction
eco-tile-18,eq_tile,repair round,14.6,,6.5,,1,,,as route-tile-7: 22 cells resized and none added; 43 nets routed again in one attempt; one router marker left that sign-off does not count
signoff-tile-12,eq_tile,sign-off,8.9,,6.5,,0,4101.1,,tile of route-tile-7 (tile RTL and flow unchanged since 87b27c9): SIGNOFF PASS 27 groups with the same figures as signoff-tile-11 (setup +8.859 ps; hold +6.495 ps); bench with the tile test sample_timing (10 runs)
cts-top-24,sugarbird_eq,clock tree,5.2,,1.4,,,,,RTL 9c9cfb0 from synthesis (work tree at 79d5e8b, 14 threads): -144.4/-95.1 ps before repair; 184 buffers and 902 hold buffers
groute-top-17,sugarbird_eq,global route,,,,102,,,,as cts-top-24: stopped in extra iteration 55 of 100 after 45 min; a 3-iteration scratch route left 102 overflow (M2 26 M4 32 M6 38) in the bands of SRAM column 2 where the placement held 1429 cells
place-top-18,sugarbird_eq,global placement probe,,,,,,,,1925e91 and f8f81f9: band blockages stop the placer at its first iteration (GPL-0304, region fixed area counts every blockage); keep-out cells in their place stop it at iteration 689 (GPL-0305), and with routability-driven placement off too; both reverted
logic-top-1,sugarbird_eq,partial sign-off,,,,,,,,RTL 9c9cfb0 on the database of cts-top-24 (signoff --only rtl structure crossings equiv and --only gatesim with -D layout=4_cts; --only size on synth.v): all pass; gatesim 24 of 24; 53134 cells; not a sign-off
place-top-17,sugarbird_eq,global placement probe,-36.0,-906.9,,211,,,,345d5c0 scratch work trees at 4 threads (0.45 at 2); 3-iteration scratch global route on each placement: density 0.35 334 overflow; 0.35 without band rows 338; 0.40 without band rows 333; 0.40 200 (M4 1 M6 3); 0.45 211 (M4 0 M6 0) and -36.0 ps before repair; density 0.45 taken
cts-top-25,sugarbird_eq,clock tree,-9.1,-38.3,7.9,,,78720,,RTL 9c9cfb0 with the configuration of d389471 (density 0.45) from synthesis at 14 threads: before repair -144.7/-88.0; 49 buffers and 1317 hold buffers; worst setup u_result_out data slice 3 clock-gate enable
groute-top-18,sugarbird_eq,global route,-9.6,-9.6,5.5,0,,78832,,as cts-top-25: no overflow after 10 extra iterations (19.48%; 960260 um); -101.7 before and +18.5 setup after the stage's repair; clock balance 299 buffers; router estimate with the clock at the extracted figure -37.7/-30.4 before and -9.6/+5.5 after two repair rounds (688 and 1 cells)
route-top-10,sugarbird_eq,detailed route,-7.5,,-9.1,,10,,,as groute-top-18: 12 rounds in 66 min 41 s at 14 threads; peak 45.3 GB; markers 21522 to 10; figures on the flow's extraction
eco-top-7,sugarbird_eq,repair round,-0.3,,4.8,,2,,,as route-top-10: round rejected (128 cells; 113 markers after 20 passes; +5.1/+4.1 on its extraction); marker round on its database (eco_markers.tcl; 79 nets) rejected with 2 markers (M3 spacing to VSS; cfg_clk and cfg_rst_n pins); no final database
signoff-top-7,sugarbird_eq,sign-off,-7.5,,-9.1,,6,10442.9,68060,routed top of route-top-10 before its repair round (not recorded): SIGNOFF FAIL 24 passed; failed routing (6 M3 spacings) ir and clocks (stale pending rows) record; open slack electrical; IR 2.04%; clock skew 76.0 ps
signoff-top-8,sugarbird_eq,sign-off,-0.3,,,,,,,marker round's rejected database (not recorded): SIGNOFF FAIL 24 passed; failed drc (M2.S.6 285; M3.S.6 2195; V1.M2.EN.2 39619) lvs electrical (stale row) record; open routing slack; slack open on 1 endpoint (-0.28 ps setup); clocks ir electrical pass; LVS fails on 8 M2 shapes missing from the stream; routing check about 35000 markers (30573 M2 min area; 4897 corner spacing M2 to M7) against 6 before the rounds
handoff-sdc-top-1,sugarbird_eq,hand-off SDC,,,,,,,,from the folder of signoff-top-7: 6 files written; all 6 fail the read-back at 0.01 ps (port paths up to 2.10 ps more pessimistic than the project SDC); bad inputs fail as expected
routing-eco-top-7,sugarbird_eq,partial sign-off,,,,,3,,,signoff --only routing on the repair round's rejected database of eco-top-7: 3 M3 spacings to VSS (6 before the round); the marker round brought the markers of signoff-top-8; marker round taken out of the recipe
signoff-top-9,sugarbird_eq,partial sign-off,,,,,,,,repair round's rejected database of eco-top-7 (not recorded; read at 644 s of the run): slack and electrical pass (their pending rows then stale); LVS gatesim equiv bench coverage pass; routing clocks ir drc not ended when recorded
eco-top-8,sugarbird_eq,repair round,5.1,,4.1,,113,,,a117132 flow on route-top-10 at 14 threads: 128 cells added; 260 nets routed again; DRT-1231 once; 113 router markers reported and not judged at the top; database byte-equal to eco-top-7's
access-top-1,sugarbird_eq,access-via stage,5.1,,4.1,,0,,,flow/scripts/access_vias.py on eco-top-8: 3 V2 vias within the M3 spacing of VSS stacks; 2 columns moved; 1 VSS stack narrowed to 5 cuts on V2 and V3; signoff --only routing probes: 1 cut short (first version) then no marker
signoff-top-10,sugarbird_eq,sign-off,5.1,,4.1,,0,10456.0,68188,a117132 final top before the threshold swap (recorded): SIGNOFF PASS 29 groups; IR 2.04%; skew 76.8 ps; flat timing then read setup -9.0 ps out of tile 6
vt-top-1,sugarbird_eq,threshold swap,19.0,,4.1,,,,,flow/scripts/vt_swap.tcl: 45 endpoints under 30 ps; 203 RVT cells to LVT; none taken back for hold; first version's own extraction dropped the router's patches (not kept)
signoff-top-11,sugarbird_eq,sign-off,19.0,,4.1,,0,10456.0,68188,cf5af89 final top (recorded): SIGNOFF PASS 29 groups; hold +14.1/+9.5/+4.1 at SS/TT/FF; IR 2.04%; 179.55 mW; skew 76.8 ps; port skew 43.4 ps
handoff-sdc-top-2,sugarbird_eq,hand-off SDC,,,,,,,,from sign-off's effective.sdc of signoff-top-11: 6 files; all read back within 0.001 ps; 2 bad inputs fail as expected
handoff-sdc-tile-2,eq_tile,hand-off SDC,,,,,,,,from sign-off's effective.sdc of signoff-tile-12: 6 files; all read back within 0.01 ps; 2 bad inputs fail as expected
flat-top-2,sugarbird_eq,flat timing,3.5,,-0.1,,,,,scripts/checks.mk on signoff-top-11 and signoff-tile-12: func passes at slow and fast; shift fast hold -0.1 ps on bus_out_hi_data[113] against a budget from a tile register; boundary skew at most 79.8 ps
