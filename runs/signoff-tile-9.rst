Tile rebuilt from global placement on the changed shared scripts, signed off
===========================================================================

Three scripts that the tile shares with the top changed after run
signoff-tile-8: flow/scripts/global_place.tcl (an optional routability-driven
mode, which the tile leaves off), flow/scripts/global_route.tcl (the
placement-estimate repair ahead of routing, which the tile leaves off, and a
report of the worst paths before repair), and later
flow/scripts/scan_stitch.tcl (an optional order by columns, which the tile
leaves off). Each change is meant to leave the tile as it was, and a
changed script makes ``make tile`` build its stages again, so the tile was
rebuilt and signed off again.

``make -f flow/stages.mk LEVEL=eq_tile THREADS=12`` ran into a folder of its
own from the floorplan of run signoff-tile-8, with the working tree's
scripts at 01:44 (those of commit 4276efd), beside the top's build at 14
threads. The result replaced build/eq_tile, its views were written from it,
and ``signoff run signoff/eq_tile.toml --record -j 4`` ran on it.

Stages
------

::

    global placement               1 min   (01:44 to 01:45)
    detailed placement             1 min
    clock tree and its repair      3 min   (to 01:49)   before repair the same as run cts-tile-3
    global route and its repair    6 min   (to 01:55)
    detailed routing              47 min   (to 02:42)   run route-tile-4, 17 rounds, 44 min in the router
    fill and extraction            1 min
    repair round                  20 min   (to 03:03)   run eco-tile-15
    outputs, views, GDS, hand-off  11 min  (to 03:14)

Detailed routing peaked at 12.3 GB and ended with no marker.

Where it parts from run signoff-tile-8
--------------------------------------

Placement and the clock tree came out the same as in run signoff-tile-8
(HPWL 119,236.0 um after placement and 131,710.4 um after the tree, slacks
+7.1 / +8.4 ps), but the first global route did not::

    signoff-tile-8   [INFO GRT-0018] Total wirelength: 204737 um   M4 67905, M6 15115 (usage)
    this rebuild     [INFO GRT-0018] Total wirelength: 204707 um   M4 67303, M6 15736 (usage)

The routes differ in their layer assignment on the same database contents
as far as the logs show; the two 4_cts.odb files differ in their bytes, and
what differs in them was not read. So a rebuild of the tile is not the same
layout byte for byte, and each rebuild needs its own sign-off, as here.

The repair round resized 27 cells, found every port buffered, and rerouted
in one attempt::

    eco: 27 cells resized, 0 unchanged cells moved
    eco: routing attempt 1 of 6, markers by pass: 125, 1, 0

                            input     result
    router markers              0          0
    worst setup (ps)          7.1       14.0
    worst hold (ps)           6.4        6.4
    repair round passed

The tile's scan chains do not depend on the new column order: a probe
stitched the tile's placed database again with the scan_stitch.tcl of commit
d21d6c6 and found the same scan input driver at all 3,355 flops.

Sign-off (run signoff-tile-9)
-----------------------------

::

    SIGNOFF PASS eq_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-tile-8
     - signoff-tile-9 (this rebuild)
   * - worst setup, func SS
     - +8.9 ps
     - +11.9 ps (bus_in_valid into u_bus/u_first_gate ENA)
   * - worst hold
     - +6.5 ps (FF)
     - +6.4 ps (FF, u_bus/out_data[90] into a register-file word's SI)
   * - clock skew / latency / clock-pin slew (TT)
     - 54.6 / 269.4 / 48.8 ps
     - 55.3 / 269.2 / 53.1 ps
   * - port skew (SS / TT / FF)
     - 24.5 ps (SS)
     - 24.2 / 18.8 / 15.3 ps
   * - static IR drop
     - 0.32% (2.23 mV, VDD)
     - 0.32% (2.22 mV, VDD)
   * - power, test=mf
     - 12.74 mW
     - 12.74 mW
   * - placed cells / utilization / wire
     - 30,149 / 61.4%
     - 30,151 / 61.4% / 158,378 um
   * - DRC markers beyond the stock rules / stock markers
     - 0 / 13,508
     - 0 / 13,393
   * - mutants / coverage
     - 30 of 30, 20 of 20 / 100%, 100%
     - 30 of 30, 20 of 20 / 313 of 313 lines, 58 of 58 branches
   * - insertion delay of the view (slow)
     - 224.6 ps
     - 224.4 ps

The project's own checks ran on this layout (make -f flow/stages.mk
check-floorplan with CHECK_ODB=build/eq_tile/6_final.odb, scripts/sim.mk
scan-shift-eq_tile and four-state-eq_tile, scripts/checks.mk cells-eq_tile,
regfile-slow and regfile-fast), and all passed::

    FLOORPLAN CHECK PASSED
    SCAN SHIFT PASS: eq_tile, 4 chains of 838 to 839 stages, each stream out after exactly its traced length and polarity
    FOUR-STATE PASS: eq_tile, 4 control outputs known in cycles 4 to 200, reset released after cycle 16
    PASS outline and cells eq_tile: 4 figures within bounds        (9,540 LVT, 20,611 RVT, 0 SLVT)
    PASS register file slow: 4 figures within bounds               (setup +71.6 / +338.1, hold +121.5 / +43.9 ps)
    PASS register file fast: 4 figures within bounds               (setup +432.7 / +631.8, hold +53.3 / +16.4 ps)

The top's builds from run place-top-12 on take this tile's views.
