Top on the signed-off tile's views, placed at a density of 0.35
===============================================================

``make top`` ran at 14 threads on commit 125c349 with the views of the tile
of run signoff-tile-8 (insertion delay 224.6 ps at the slow corner). It
differs from the trial of run cts-top-11 in three ways: the final tile views
in place of its tree-stage views, a buffer at each port that meets logic from
placement on (flow/scripts/port_buffers.tcl), and a placement density of
0.35 in place of 0.50.

Why the density
---------------

A probe global-routed the trial's tree-stage database (run cts-top-11) and
wrote its routing guides. The guides' length per net was set against the
half-perimeter of its pins, and the excess was mapped over the die. Overall
the guides are 1.19 times the half-perimeter, but the excess sits almost
entirely in one block of about 130 by 80 um at the spine's centre
(x = 260 to 390 um, y = 85 to 170 um), where the placer had packed the
spine's units at its 0.50 target while the rest of the spine stood nearly
empty (the top's 10,048 um2 of cells fill about 23% of the spine's free
area). There two-pin nets of the column hubs ran 330 to 350 um of guides for
42 to 56 um of half-perimeter, mostly on M2 and M3::

    g_column[2].u_hub/_1048_   guide 346.6 um   hpwl 42.0 um   at (316, 163)
    column_data[540]           guide 338.0 um   hpwl 52.3 um   at (327, 163)
    net11235                   guide 330.0 um   hpwl 51.1 um   at (328, 63)

The worst path of that global route (-653.4 ps, u_recursion into itself)
ran through such nets, with two to three times the placement estimate's
wire capacitance on each (run groute-top-4).

Stages
------

::

    synthesis                    6 min   (22:43 to 22:49)
    floorplan, macros, grid      4 min
    global placement            10 min   (to 23:03)
    detailed placement           4 min   (to 23:07)   run place-top-9
    clock tree and its repair   26 min   (to 23:33)   run cts-top-12

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - cts-top-11 (trial, density 0.50)
     - cts-top-12 (final tile views, density 0.35)
   * - placed setup / hold, ideal clocks
     - +1.2 / -7.4 ps
     - +2.0 / +11.2 ps
   * - half-perimeter wire after the tree
     - 754,049 um
     - 795,593 um
   * - worst setup / hold before repair
     - -147.0 / -100.4 ps
     - -140.3 / -83.7 ps
   * - worst setup / hold after repair and legalization
     - -62.9 / +7.1 ps
     - -33.4 / +6.4 ps
   * - hold cells in all / on input port trees
     - 7,958 / 931
     - 8,646 / 845
   * - input ports with 0 / 1 / 2 hold cells
     - 100 with fewer than 2 / 450 with 2
     - 87 / 81 / 382
   * - mean register arrival
     - 494.0 ps
     - 471.7 ps

Setup after the tree misses on six endpoints. The worst is again a scan input:
scan_in[32] now meets its port buffer, which drives 20.1 fF of wire to a hold
cell (HB4xp67) that drives 19.6 fF more to the first register of its chain,
u_result_out/g_data_slice[3].data[0] (370.8 ps in the hold cell, -33.4 ps).
That path is timed at the core clock only in the flow, which leaves scan_en
free so that repair sees the shift paths; in sign-off's function mode
scan_en is held at 0. The other five are res_tready into the result unit
(-19.1 to -8.1 ps).

Global route
------------

The stage's router needed 12 extra iterations to remove overflow and ended
with none (21.42% of tracks, 1,039,455 um against 1,052,714 um in the
trial). Its repair_design then ran for more than 12 minutes without passing
its first thousand nets, where the whole stage had taken 27 minutes in run
groute-top-3. Three backtraces of the running process, taken a few seconds
apart, all stood in the global router, called from the parasitic update of
each new repeater::

    grt::FastRouteCore::check2DEdgesUsage / mazeRouteMSMD / updateCongestionHistory
    grt::FastRouteCore::run
    grt::GlobalRouter::updateDirtyRoutes
    est::EstimateParasitics::ensureWireParasitic
    rsz::Resizer::resizeToTargetSlew
    rsz::RepairDesign::makeRepeater

So every buffer costs a pass of the router over the top's grid of about
900 by 400 gcells. The stage was stopped, and the top now takes its
slew and capacitance repair on the placement estimate ahead of routing
(GRT_DESIGN_REPAIR = placement in its config.mk). On this database that
repair found 2 slew violations and inserted 3 buffers, where the trial's
repair on the global-route estimate had found 324 (run groute-top-4).

The stage was then tried that way on this tree database at 14 threads (run
groute-top-5, flow/scripts/global_route.tcl of 42689ad run by hand with the
output in a folder of its own). Global routing again needed extra iterations
and ended with no overflow (21.62% of tracks, 1,059,786 um, 9 min 52 s). On
its estimate 810 endpoints missed setup before any repair, the worst by
-328.1 ps (u_recursion/update_step[0][0]), against -33.4 ps on the
placement estimate after the tree::

    0* | ... | -328.141 | -74430.1 | -49001.0 | 810 | u_recursion/update_step\[0\]\[0\]$_DFF_P_/D

The lower density halved the loss of the trial (-653.4 ps) but did not
remove it. Its repair_timing was stopped after 10 minutes, so no figure
after repair is known.

The four feeder gaps between the SRAMs of each pair (14 um wide, 84 um
high) held 10,256 cells in the trial, 2,246 of them of u_recursion, where
the two feeders of a pair need about 1,200; the SRAMs' obstructions cover M1 to
M4 on both sides, so the wires of those cells can leave only through
the gaps' ends. The next build gives each gap an exclusive region for its
two feeders (flow/scripts/sugarbird_eq_macros.tcl).

Not checked: port skew at both corners, clock-pin slew, and the placement
estimate against the global-route estimate on this database.

Placement with the feeder regions (run place-top-10)
----------------------------------------------------

The build with the regions (commit 5d43d25, 14 threads) placed each pair's
1,164 feeder cells in its gap and kept every other cell out. Its placement
reads worse on the placement estimate than run place-top-9: repair_design
found 319 slew and 29 capacitance violations (586 buffers), setup repair
started from -183.1 ps on 331 endpoints (u_recursion/update_step[0][9]) and
ended at -43.3 ps, and the stage ends at -40.4 ps setup and +11.3 ps hold
with ideal clocks, against +2.0 and +11.2 ps. u_recursion now sits in two
blocks between the SRAM columns. Whether the regions remove the global
route's detours is not yet known: the tree and global-route stages of this
build had not run when this pass ended.
