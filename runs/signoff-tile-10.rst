Tile rebuilt from synthesis on a new machine, signed off (runs route-tile-5, eco-tile-16, signoff-tile-10)
=========================================================================================================

The build folder of the earlier runs was gone, so ``make tile`` built the
tile from synthesis with the committed flow (commit 9421ae7; its
flow/scripts/global_route.tcl adds GRT_SETUP_OPTIONS, which the tile leaves
empty), 12 threads, on a 15-core machine with 47 GB. Then
``signoff run signoff/eq_tile.toml --record -j 2`` ran on it, beside the
top's placement and tree at 14 threads.

Stages, from the logs' times::

    synthesis to floorplan          2 min   (16:02 to 16:04)
    global and detailed placement   2 min   (to 16:06)
    clock tree and its repair       1 min   (to 16:08)
    global route and its repair     2 min   (to 16:10)
    detailed routing               19 min   (to 16:29)   17 min 49 s in the router, 18 rounds
    fill and extraction             1 min
    repair round                    8 min   (to 16:37)
    outputs, GDS and views          2 min   (to 16:39)

Detailed routing peaked at 12.6 GB. Markers by round::

    7326 903 668 7 2 2 2 2 1 1 1 1 1 9 2 1 1 0

The build repeats run route-tile-4 in every figure that the logs give:
HPWL 119,236.0 um after placement and 131,710.4 um after the tree (slack
+7.1 / +8.4 ps), first global route 204,707 um, extracted setup +7.1 ps and
hold +6.4 ps. The repair round is again 27 resized cells and one routing
attempt (``markers by pass: 125, 1, 0``), and leaves setup +14.0 ps and hold
+6.4 ps.

Sign-off
--------

``SIGNOFF PASS eq_tile: 27 passed; not applicable: frozen, macros, antenna,
rebuilt, levels, faults, record``. The twelve recorded figures are those of
run signoff-tile-9 to the last digit (runs/signoff.csv is unchanged): setup
+11.9 ps, hold +6.4 ps, cell area 4,101.3 um2, 158,378 um of wire,
12.74 mW. From the tool's items: port skew 24.2 ps at SS (limit 47.15 ps),
clock-pin slew 53.1 ps at TT (limit 60 ps), IR drop 0.32% on VDD and 0.30%
on VSS (limit 0.75%), 13,393 DRC markers in 15 rules that stock blocks break
too, not judged.
