Top to global route without the feeder regions (runs place-top-11, cts-top-14, groute-top-6)
=============================================================================================

``make -f flow/stages.mk LEVEL=sugarbird_eq THREADS=14`` built the top from
synthesis to global route (5_1_route.odb) on the working tree after 2ac00b5:
the feeder regions of 5d43d25 taken out again (run cts-top-13), placement
routability-driven (GPL_ROUTABILITY = 1), the top's own scan inputs bounded
at the shift period in the flow only, and the tile views of run
signoff-tile-8. It ran from 01:42 to 03:11.

Placement (run place-top-11)
----------------------------

The routability mode did little: the placer's wire-density estimate counts
the tiles and SRAMs as overflowed area (36% of its bins), so no bin of the
spine stood out, and it inflated 0.49% of the cell area before it reverted
to its best iteration::

    [INFO GPL-0042] Number of overflowed tiles: 131520 (36.39%)
    [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.
    [INFO GPL-1012] Total routability artificial inflation: 43.81 (+0.49%)

Detailed placement: repair_design 235 buffers (68 slew and 23 capacitance
violations), setup repair from -117.4 to +0.5 ps; the stage ends at +0.7 ps
setup and +11.6 ps hold with ideal clocks (place-top-9: +2.0 and +11.2).

A probe counted the cells in the four feeder gaps: 1,192 to 1,583 each, of
which 793 to 987 are the two feeders, so at a density of 0.35 the gaps need
no region (record cts-top-13).

Clock tree (run cts-top-14)
---------------------------

Balance target 556.6 ps, mean register arrival 520.1 ps (cts-top-12: 506.4
and 471.7). Before repair -127.6 ps setup, -99.5 ps hold; after it -36.2 ps
and +4.4 ps, with 8,832 hold cells. Input ports with 0, 1 and 2 hold cells:
79, 39 and 432. The scan inputs no longer show. Every setup miss left is on
res_tready (five res_tuser registers, -36.2 to -31.0 ps) or in u_recursion
(-21.2 and -4.3 ps).

The res_tready paths met at placement and miss after the tree because the
port budget counts from the mean register arrival and the derates act on
both clock paths, which share only the root (launch reference at about 1.05
times the mean, capture register at about 0.95 times its own arrival, no
reconvergence credit): about a tenth of the 520 ps. The placement also put
the OR3 that merges the load enable with place_block (five registers that
sit near the scheduler, at x = 164 to 170 um) 90 um west of the result
registers (x = 257 um, in the south channel), so the path runs there and
back::

    res_tready (259, 1) -> portbuf -> u_result_out/_3638_ (259, 72) -> _3659_ (262, 71)
      -> _6091_ (169, 68) -> place9051 (170, 65) -> _6092_ (257, 20) -> res_tuser[4] (257, 20)

Global route (run groute-top-6)
-------------------------------

The router needed 13 extra iterations and ended with no overflow (21.62% of
tracks, 1,058,805 um, 9 min 45 s). Before repair, on its estimate, 726
endpoints missed setup, the worst by -272.7 ps
(u_recursion/scale_carry[0][1] to scale_digits[16]). Setup repair on the
global-route estimate took about 20 minutes this time and ended at -135.0 ps
on 175 endpoints (1,968 resized, 476 buffers); after the incremental route
the stage read -172.6 ps setup (u_recursion/coming_second into entry_sum),
-9,830.8 ps TNS, and 455 pins over the 320 ps slew limit, up to 759.8 ps,
which the slew repair on the placement estimate had not seen (2 violations).

The worst path, read on both estimates of the same database (a probe on
4_cts.odb with the placement estimate; the stage's new report
5_1_setup_before_repair.rpt with the router's)::

                                  placement estimate   global route
    launch clock at the register      681.1 ps            774.0 ps
    capture clock                     564.7 ps            619.0 ps
    data path                         742.4 ps            962.5 ps
    u_recursion/_16908_ (fanout 4)     20.0 fF             37.5 fF
    u_recursion/net8826 (fanout 3)     18.6 fF             30.5 fF
    slack                             +21.1 ps           -272.7 ps

Two things part. The clock nets read about 90 ps later at the launch
register on the router's estimate, which uses the layers' resistance and
capacitance where the tree was balanced on the extracted figure of run
est-top-1 (0.095 fF/um under the tree's double-spacing rule against
0.17 fF/um); extraction after detailed routing decides which is right. The
data nets of u_recursion carry about twice the placement estimate's
capacitance, and their drivers and loads sit 90 to 100 um apart: the unit
is spread over three parts of the spine.

Where the router detoured
-------------------------

A probe global-routed the same tree database again and wrote its guides
(ana/demand.py in the scratch folder sums each layer's guide length in 10 um
bins against its tracks after the flow's layer adjustments). The busiest
bins are the 11 um band below SRAM column 2 (y = 60 to 70 um, x = 290 to
350 um), at 79 to 99% of the horizontal tracks of M2, M4 and M6 together::

    bin x 300-310 y 60-70: H tracks 428 of 433; buffer nets 42%, u_recursion 19%, u_result_out 17%, tile ports 7%
    bin x 330-340 y 60-70: H tracks 419 of 433; buffer nets 38%, u_recursion 24%, u_result_out 13%, g_column 6%

The SRAMs block M1 to M4 and carry their own straps, and over them only M6
runs horizontally, so everything that crosses an SRAM column must pass
through the bands above and below it. The cell area by part of the spine
shows why so much crosses column 2::

    part of the spine           u_recursion  u_adder_tree  u_result_out  hubs
    west end, x 10 to 45              -            -             -         -
    columns 0 to 1, x 93 to 172     506            -             -       338
    columns 1 to 2, x 219 to 298   1549          370           258       296
    columns 2 to 3, x 346 to 425    822          544           243       344
    (um2 of cell area; the recursion unit is 3,090 um2 in all)

The plan puts the adder tree, recursion unit, scheduler and result buffer
between the SRAM pairs of columns 1 and 2, but that part of the spine is
79 um wide, about 7,900 um2 where those four units need about 4,950 um2 of
cells and the placement density leaves them a third of the room they need.

Decision
--------

The SRAM pairs of columns 1 and 2 move to the outer ends of their columns
(SRAM_COLUMN_SHIFT = 0 -35 35 0 in flow/sugarbird_eq/config.mk), which
widens the spine between them to 149 um (about 15,500 um2). Each pair stays
under its column with its feeders and hub in its gap. The flow also takes a
tenth of the mean clock arrival (50 ps) off every core port budget until the
tree is built (constraints/sugarbird_eq/func.sdc), so that placement sees
the res_tready paths.
