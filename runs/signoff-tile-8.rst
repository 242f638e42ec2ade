Tile rebuilt from synthesis with port buffers at placement, signed off
=====================================================================

``make tile`` ran at 12 threads on commit db89c02 over the build folder of
run eco-tile-11, and every stage ran again from synthesis, since the tile's
config.mk changed (the repair round's pass limit). Placement now puts a
BUFx2 at each port whose net meets logic before its repair (375 ports), and
the repair round routes with the tree's rules at the kit's spacing on M1 and
M2 (run eco-tile-13). ``signoff run signoff/eq_tile.toml --record -j 4``
then ran on that build, beside the top's synthesis and placement.

Stages
------

::

    synthesis to detailed placement    7 min   (20:52 to 20:59)  run place-7
    clock tree and its repair          2 min                     run cts-tile-3
    global route and its repair        6 min                     run groute-tile-3
    detailed routing                  62 min   (21:07 to 22:09)  run route-tile-3, 8 rounds
    fill and extraction                3 min
    repair round                      25 min   (to 22:37)        run eco-tile-14
    outputs, views, GDS, hand-off      6 min   (to 22:43)

Detailed routing came to no marker in 8 rounds and peaked at 12.5 GB. It ran
beside two probes of the top at 2 and 3 threads, so its time is longer than
it would be alone.

The repair round started from extracted slacks of +14.6 and +6.5 ps, resized
22 cells (Vt swaps) for the 40 ps setup margin without moving any other cell,
found every port buffered, and rerouted 43 nets in one attempt::

    eco: 22 cells resized, 0 unchanged cells moved
    eco: 0 cells added, 43 nets to route again
    eco: 78 non-default layer rules take the kit's spacing
    eco: routing attempt 1 of 6, markers by pass: 132, 6, 4, 1, 1, 1, 1, 1, 1, 1, 2, 2, 1, 1

                            input     result
    router markers              0          1
    worst setup (ps)         14.6       14.6
    worst hold (ps)           6.5        6.5
    repair round passed

The marker left is the M5 spacing between the clk pin and the wire of
scan_out[1] at the south edge, of the kind that the round of record left and
that sign-off's routing check and DRC pass (here too: routing rules 0
violations, DRC 0 markers beyond the stock rules).

Sign-off
--------

::

    SIGNOFF PASS eq_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-tile-5 (tile of record)
     - signoff-tile-8 (this rebuild)
   * - worst setup, func SS
     - +10.7 ps
     - +8.9 ps (bus_in_valid into u_bus/u_first_gate ENA)
   * - worst hold
     - +5.8 ps (FF)
     - +6.5 ps (FF)
   * - clock skew / latency / clock-pin slew (TT)
     - 53.8 / 270.4 / 50.3 ps
     - 54.6 / 269.4 / 48.8 ps
   * - port skew (SS)
     - 23.6 ps
     - 24.5 ps
   * - static IR drop
     - 0.32%
     - 0.32% (2.23 mV, VDD)
   * - power, test=mf
     - 12.74 mW
     - 12.74 mW
   * - placed cells / utilization
     - 30,108 / 61.4%
     - 30,149 / 61.4%
   * - DRC markers beyond the stock rules / stock markers
     - 0 / 13,634
     - 0 / 13,508
   * - mutants / coverage
     - 30 of 30, 20 of 20 / 100%, 100%
     - 30 of 30, 20 of 20 / 100% of 313 lines, 100% of 58 branches

Sign-off's routing check notes that nets with a non-default rule are held to
the LEF's spacing and not to that rule's, which is why the round may route
the tree's stubs at the kit's spacing.

Not run on this build: the project's own checks (scripts/checks.mk and
scripts/sim.mk on the final layout: floorplan, scan shift, four-state,
register file, outline, Vt).
