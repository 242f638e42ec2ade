Tile rebuilt from an empty build folder
=======================================

The machine was replaced and its build folder with it, so ``make tile`` ran
from an empty folder at 12 threads on commit 8815444 (the tile's flow and RTL
are those of run signoff-tile-7). Synthesis, scan, floorplan and placement
gave the figures of the tile of record (placed setup +38.1 ps and hold
-7.3 ps with ideal clocks, 58% utilization, as run place-5). From the clock
tree on the build parts from it: the repair round of record started from
extracted slacks of +7.3 and +4.5 ps (run eco-tile-10), this build's from
+6.5 and +1.9 ps. The tile's stages of record before detailed routing had not
all run at 12 threads, which is the likely cause.

Stage times and memory
----------------------

::

    synthesis and scan                 2 min    (13:43 to 13:45)
    floorplan, grid, pins              1 min
    global and detailed placement      5 min    (to 13:51)   run place-6
    clock tree and its repair          3 min    (to 13:54)   run cts-tile-2
    global route and its repair       11 min    (to 14:05)   run groute-tile-2
    detailed routing                 119 min    (to 16:04)   run route-tile-2, 64 rounds
    fill and extraction                1 min
    repair round                      72 min    (to 17:17)   run eco-tile-11, rejected

Detailed routing peaked at 12.7 GB. It reached 2 markers in round 6 and spent
rounds 7 to 63 on them, ending with none, as in run route-tile-1.

Repair round (run eco-tile-11)
------------------------------

The round resized 49 cells and buffered the 9 ports that sign-off's rule
asks for, then rerouted 626 nets (429 in run eco-tile-10). Its first
routing attempt stopped on a pin without an access point, and the second
left 332 markers::

    eco: routing attempt 1 of 6, markers by pass: 1021, 339
    eco: g_lane\[0\].u_lane/q_two\[3\]$_SDFF_PN0_/SI has no access point; the wires of net2140 are removed
    eco: routing attempt 2 of 6, markers by pass: 1351, 669, 661, 333, 332, 332, 332
    Error: eco.tcl, 236 repair round worse than its input: 332 router markers left, more than the limit of 1
    database saved as build/eq_tile/6_eco_rejected.odb

The guard did what it is for: the stage failed, 6_final.odb was not written,
and the tile has no final database or views in this build. The comparison::

                            input     result
    router markers              0        332
    worst setup (ps)          6.5        5.4
    worst hold (ps)           1.9        2.4

328 of the markers are Metal Spacing and 3 are shorts. 269 of them, 111 on
M1 and 158 on M2, lie between the gated clock nets of the register file
(clknet_0_u_regfile/g_entry[N].entry_clk and the ICG outputs that drive them)
and the VSS or VDD rails, at x = 10.6 to 47.0 um. No cell of u_regfile moved or was resized in the round (349
cells moved, 47 were resized, 9 added), so these nets were not among those
whose wires the round removed. Their wires changed all the same: 29 of the 32
clknet_0 nets of the register file's gates have other wire counts in the
rejected database than in 5_3_fill.odb (132 against 142 segments on
g_entry[0], for example), so the router took them up in its own rip-up of the
regions around the rerouted nets. Each carries a non-default rule of its own
from the tree (CTS_NDR_5 to CTS_NDR_36), and the router did not put them back legally
within its passes. Why the rip-up reached them was not found. The round's
router runs ECO_DROUTE_END_ITER = 6 passes, and detailed routing needed rounds
well past six on this layout.

Not done: views, GDS and sign-off of the rebuilt tile. The tile of record
(run signoff-tile-7) stays the signed-off tile, but a clean rebuild does not
reach it.

More router passes (run eco-tile-12)
------------------------------------

The same round ran again on a copy of the build folder with
``ECO_DROUTE_END_ITER=30`` on the command line (12 threads), to see whether
the markers fall in the router's later, wider passes as they did in detailed
routing. Attempt 1 stopped on the same pin after the same two passes, and
attempt 2 held at 332 and then 331 markers from its fifth pass to its 31st::

    attempt 1: 1021, 339 (DRT-1231 on g_lane[0].u_lane/q_two[3] SI)
    attempt 2: 1351, 669, 661, 333, 332 (passes 5 to 27), 331 (passes 28 to 31)

It was stopped there, after 80 minutes, as not converging. More passes are
therefore not the fix, and the cause lies in what the round gives the router:
the rip-up around the rerouted nets and the gated clock nets with their
non-default rules. The next attempt should keep the register file's clock
nets fixed while the round routes, or take the round's changes without
moving neighbouring cells.
