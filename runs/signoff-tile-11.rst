Tile rebuilt from synthesis on a new machine, signed off (runs route-tile-6, eco-tile-17, signoff-tile-11)
==========================================================================================================

The build folder was gone again, so ``make tile`` built the tile from
synthesis with the committed flow (commit 87b27c9, the tile's flow as in
run signoff-tile-10), 12 threads, on a 15-core machine with 47 GB, with the
top's synthesis (two threads) beside its first minutes. Then
``signoff run signoff/eq_tile.toml --record -j 3`` ran on it, beside the
top's placement at 14 threads.

Stages, from the logs' times::

    synthesis to pin placement      1 min   (04:32 to 04:34)
    global and detailed placement   2 min   (to 04:35)
    clock tree and its repair       1 min   (to 04:36)
    global route and its repair     3 min   (to 04:39)
    detailed routing               22 min   (to 05:01)   21 min 4 s in the router, 40 rounds
    fill and extraction             1 min
    repair round                   10 min   (to 05:12)
    outputs, GDS and views          1 min   (to 05:13)

Detailed routing peaked at 12.3 GB. Markers by round::

    7369 914 671 10 3 3 1 1 1 1 1 1 1 2 2 1 1 1 1 1 2 1 1 1 1 1 1 1 1 1 1 1 1 1 2 1 1 1 1 0

Placement and the tree repeat run route-tile-5 to the digit (HPWL
119,236.0 um after placement and 131,710.4 um after the tree), but the
first global route differs (204,737 um against 204,707 um), and from there
the layout is not the one of run signoff-tile-10. Why the global route
differs was not traced; the top's synthesis ran beside it. The repair round
resized 22 cells, added none and routed 43 nets again in one attempt
(``markers by pass: 132, 6, 4, 1, 1, 1, 1, 1, 1, 1, 2, 2, 1, 1``), one
router marker left, which sign-off's routing check does not count; setup
+14.6 ps and hold +6.5 ps on the flow's extraction before and after it.

Sign-off
--------

``SIGNOFF PASS eq_tile: 27 passed; not applicable: frozen, macros, antenna,
rebuilt, levels, faults, record`` (14 min at -j 3). Recorded figures
(runs/signoff.csv): setup +8.9 ps (func, SS; bus_in_valid into the bus's
first clock gate; +11.9 ps in run signoff-tile-10), hold +6.5 ps (FF), cell
area 4,101.1 um2, 158,345 um of wire, 12.74 mW. From the tool's items:
clock skew 54.6 ps, latency 269.4 ps, clock-pin slew 48.8 ps at TT (limit
60 ps), port skew 24.5 ps at SS (limit 47.15 ps), IR drop 0.32% on VDD and
0.30% on VSS (limit 0.75%), no routing rule violation, short or open, no
pin over its slew or capacitance limit, a buffer at every port.
