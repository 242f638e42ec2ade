Tile signed off but for its port buffers
========================================

The tile was finished from its filled database (run signoff-tile-1's route,
commit eb1bc5c flow): the repair round read the extraction of that database
from a session of its own, found +7.3 ps of setup and +4.5 ps of hold slack
and no marker, repaired nothing, and saved the database with the router's
patches intact. The GDS, views and hand-off files were written from it, and
`signoff run signoff/eq_tile.toml --record -j 6` ran every group in 15
minutes::

    SIGNOFF FAIL eq_tile (not signed off): 20 passed; failed: routing, drc,
    lvs, slack, clocks, electrical

Routing, DRC, LVS, slack and clocks failed only because their rows in
signoff/pending found nothing left to fail, and those rows are gone. The
one real miss is port_buffers in electrical::

    fail port_buffers: 8 ports meet logic with no buffer or pad between:
    bus_in_valid, row_valid, scan_in[3], scan_out[0], scan_out[1] and 3 more

With the rows removed the tile is SIGNOFF OPEN on that item alone.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-tile-1
     - signoff-tile-2
   * - router markers
     - 11,355
     - 0
   * - DRC markers judged (stock classes left out)
     - 15,737
     - 0 (13,430 in stock classes)
   * - GDS wires missing (LVS)
     - 2
     - 0
   * - RTL check
     - 242 registers differ
     - pass
   * - worst setup slack, func, SS
     - +2.5 ps
     - +2.5 ps
   * - worst hold slack, FF
     - +5.8 ps
     - +5.8 ps
   * - clock skew / latency / clock-pin slew
     - 53.7 / 269.9 / 50.3 ps
     - 53.7 / 269.9 / 50.3 ps
   * - static IR drop
     - 0.32%
     - 0.32%
   * - power, test=mf
     - 12.72 mW
     - 12.72 mW

The project's register-file check on the routed tile and sign-off's SPEF
(scripts/checks.mk, regfile-slow and regfile-fast) gives 929.8 µm² of cell
area and these worst slacks:

.. list-table::
   :header-rows: 1

   * - Corner
     - read setup
     - write setup
     - read hold
     - write hold
   * - SS
     - +76.6 ps
     - +342.4 ps
     - +122.7 ps
     - +46.7 ps
   * - FF
     - +437.2 ps
     - +633.6 ps
     - +54.9 ps
     - +17.7 ps

The outline check passes with 58% starting utilization, 61.4% routed, and
no SLVT cell among 30,099 (9,140 LVT, 20,959 RVT).
