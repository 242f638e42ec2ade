First sign-off of the routed tile
=================================

The tile was routed again from its global route with the fill in a stage of
its own (commit 6e761b6 flow, 0d478b7 RTL, THREADS=8). Detailed routing gave
the same result as route-tile-1, which shows that it repeats at a fixed
thread count::

    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 158180 um.
    Total number of vias = 306202.

The repair round read +7.3 ps of setup and +4.5 ps of hold slack on the
flow's extraction, found nothing to repair and saved the database. The
GDS was streamed from its DEF, and `signoff run signoff/eq_tile.toml
--record` ran every group (20 minutes at -j 4)::

    SIGNOFF FAIL eq_tile (not signed off): 19 passed; failed: rtl, slack,
    clocks, electrical; open: routing, drc, lvs

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off
   * - worst setup slack, func, SS
     - +2.5 ps
   * - worst hold slack, FF
     - +5.8 ps
   * - clock latency / skew / clock-pin slew
     - 269.9 ps / 53.7 ps / 50.3 ps
   * - port skew
     - 23.6 ps
   * - static IR drop
     - 0.32% (2.2 mV)
   * - power, test=mf workload
     - 12.72 mW
   * - placed cells, utilization
     - 30,099, 61.4%
   * - lines, branches, mutants
     - 100%, 100%, 30 of 30 and 20 of 20

The misses and their causes:

- routing: 11,355 markers (Min_Area and Corner_Spacing on M2 to M6) that
  the router had not left. The repair stage had extracted parasitics in the
  session that then saved the database, and extraction drops the router's
  patches. drc's M2.S.6 and M3.S.6 corner spacing (138 and 964) come from
  the same patches. Extraction now runs in a session of its own.
- electrical: 8 ports (bus_in_valid, row_valid, scan_in[3], the four
  scan_out and one more) meet logic with no buffer between. The repair round
  now buffers every port that reaches a cell other than a buffer.
- rtl: 242 of 3,382 registers' next states differ from the RTL, and 16
  registers on each side have no partner (u_ctrl.stage_phase[1..4][0] and
  the lanes' load flags). Synthesis merges registers that always hold equal
  values and keeps one name, and the differing registers are those that the
  merged ones feed. The merged names are now listed under [[retimed]].
- lvs and drc: 2 M2 wires of the database are missing from the GDS, at
  (33.054, 8.055) and (80.934, 17.163) µm. KLayout's DEF reader warned
  "Joining path (or parts of it) because of short-edged begin or end
  segments" at the second one. Not fixed yet.
- slack and clocks failed only because their rows in signoff/pending found
  nothing to fail, so those rows go.
