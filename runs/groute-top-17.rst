Top on the RTL of 9c9cfb0: global route did not converge (runs cts-top-24, groute-top-17)
========================================================================================

The top was built from synthesis on the RTL of commit 9c9cfb0 (the sample
buffer of 32 addressed words; 53,134 cells of the top's own logic against
about 50,400 before) and the tile of run route-tile-7, 14 threads, in a work
tree at commit 79d5e8b.

Tree stage (run cts-top-24): setup -144.4 ps and hold -95.1 ps before the
stage's repair, +5.2 ps and +1.4 ps after it, with 184 buffers and 902 hold
buffers (238 in run cts-top-23).

Global route (run groute-top-17): the router was still in its extra
iterations after 55 of 100, three quarters of an hour after it started
(run groute-top-15 had no overflow after 17), and the stage was stopped. A
scratch session on the tree stage's database, with the stage's repair and
layer adjustments and three extra iterations, wrote the congestion report::

    Layer   Usage    Overflow
    M2      26.55%         26
    M3      29.67%          0
    M4      23.52%         32
    M5      19.36%          1
    M6      26.18%         38
    M7       2.60%          5
    Total   21.53%        102

Of its 67 regions, 45 lie in the 11 um band between the lower tile row and
the SRAMs of column 2 (x 320 to 360 um, y 60 to 90 um) and 19 in the band
above that column's eastern SRAM (x 360 to 380 um, y 140 to 166 um). The
tree stage's placement had put 1,429 cells into the lower band between x 300
and 400 um: 633 of column hub 2, 401 of the adder tree, 212 of the SRAM
feeder of tile 2 and 137 of the top's own buffers. The same band held the
long two- to four-pin nets of run route-top-9 and the overflow of run
groute-top-14.

Tried: soft placement blockages over the bands of every SRAM column, 15 um
beyond its SRAMs on each side (flow/scripts/sugarbird_eq_macros.tcl, commit
1925e91), so that the global placer leaves the bands to the wires. The
placer counts every blockage into the fixed area of each region, so the
result-port region read 6,862.5 um2 of fixed area in its 250.6 um2 and the
placement stopped at its first iteration::

    [INFO GPL-0019] Utilization:                    -0.410 %
    [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

Hard and partial blockages read the same in a scratch session. Filling the
blockages with 20,800 fixed DECAPx10 cells for global placement instead
(commit f8f81f9) gave the region a fixed area of 0, but the placement then
stopped at iteration 689 with GPL-0305 (overflow 0.195), and again with
routability-driven placement off (iteration 378 and later, a scratch
build). Both changes are reverted, so the committed flow places the top as
in run cts-top-24 and its global route does not converge.

Where the units lie (tree stage's database, cells by unit and 25 um of x):
of the adder tree's 6,629 cells about 3,500 stand west of SRAM column 2
(x 275 to 333 um, 526 of them in the lower band) and about 2,100 east of it
(x 375 to 425 um), so the tree's own nets cross the column, and 927 of
column hub 2's 2,739 cells stand in the 14 um feeder gap between the
column's SRAMs with tile 2's feeder. Only the bands and M6 over the SRAMs
carry horizontal wires across a column.

The top therefore has no routed layout on the RTL of 9c9cfb0. What is left
to try: keep the adder tree on one side of SRAM column 2 and the bands
free by a region for the hub and adder-tree cells, move SRAM column 2
(SRAM_COLUMN_SHIFT) so that the adder tree and hubs 2 and 3 do not trade
across it, or thin the traffic across the band in the RTL. The die may not
grow: the spine height is held by the outline goal of 117,560 um2.
