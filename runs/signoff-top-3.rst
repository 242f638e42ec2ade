Sign-off of the final tile and top
==================================

Tile (run signoff-tile-6)
-------------------------

The tile's repair round with the current flow/scripts/eco.tcl (run
eco-tile-6, 12 threads) gave the netlist, LEF, Liberty at three corners and
insertion delay of the tile of record byte for byte, and its GDS was
streamed again by flow/scripts/stream.py (the level's via cells under its
name, the library cells that nothing calls pruned; one top cell).
``signoff run signoff/eq_tile.toml --record -j 4`` on it::

    SIGNOFF PASS eq_tile: 26 passed
    setup +10.7 ps, hold +5.8 ps, power 12.738 mW, cell area 4,097.7 um2

Top, final database (run signoff-top-3)
---------------------------------------

``signoff run signoff/sugarbird_eq.toml --record -j 15`` on the final top
(6_final: the repair round of run eco-top-4, then the grid stage) and its
GDS. It was started together with the tile's run, which empties
build/signoff/eq_tile first; the top's levels check (at 0 s) and its power
and IR, which take each tile's power from that folder, therefore read no
tile run. Its power (76.2 mW, each tile at 0 mW) and IR (1.66% and 1.94%)
are not valid, and levels failed with "no run of its own has judged this
GDS". Verdict SIGNOFF FAIL: drc (its pending row was stale), levels (as
above); open: routing, lvs, slack, clocks, electrical. Every other check
passed, gatesim among them (24 of 24 runs: both netlists from all ones and
three random starts, with the bench of commit dde1832).

What the final top misses::

    routing  2 shorts on M3 (VDD to clknet_4_6_0_u_bus_west_lo/stage_clk,
             VSS to net22542, both within 5 um of the west edge) and 3 M3
             spacing errors between a supply and a signal
    lvs      the same 2 shorts
    drc      no marker beyond the stock rules in its 240 of 1,196 windows
             (231,561 markers in 19 rules that stock blocks break too)
    slack    setup -1,454.8 ps (SS), bus_in_lo_data[42] into
             u_bus_west_lo/out_data[42], 74 endpoints; hold -80.5 (SS),
             -94.0 (TT), -115.3 ps (FF), 224 to 235 endpoints
    electrical  162 pins over 320 ps at SS (worst 1.68 ns at
             u_bus_west_lo/_145_/A), one output over its capacitance limit;
             port buffers pass
    clocks   clock-pin slew 131.1 ps at TT (14 pins); port skew 142.4 ps at
             SS against 47.2 ps on 128 of 834 port registers (west bus)

All of these but the clock-pin slew come from the west edge, where the
repair round's rerouting stalled (run eco-top-4, runs/eco-top-4.rst). The
routed top before the round read setup -82.8 ps and hold -30.9 ps, 12 slew
pins and LVS clean (run signoff-top-2), so the round made the top worse.

Top IR with the tiles' power (run ir-top-2)
-------------------------------------------

``signoff run signoff/sugarbird_eq.toml --only power,ir -j 3`` once the
tile's run had passed, on the same final top: power 178 mW with each tile at
its own 12.74 mW and each SRAM at 4 mW (estimate), static drop 2.00% on VDD
and 1.99% on VSS against 2.25%, as the probe of run ir-top-1 read. A run
with --only is no sign-off (SIGNOFF PARTIAL).

Top, final database, alone (run signoff-top-4)
----------------------------------------------

The same command once the tile's run had passed, with the stale drc row
removed, on the same layout and GDS::

    SIGNOFF OPEN sugarbird_eq: 24 passed; open: routing, lvs, slack,
    clocks, electrical
    power 178.12 mW (tiles at their own 12.74 mW; SRAMs at 4 mW, estimate)
    IR 2.00% (VDD), 1.99% (VSS); levels, drc, gatesim (24 of 24) pass

Every open figure equals run signoff-top-3's: setup -1,454.8 ps (SS) and
output setup -2.2 ps at scan_out[35]; hold -80.5, -94.0 and -115.3 ps;
162 slew pins at SS and one over its capacitance limit; 2 shorts; 3 M3
spacing errors; clock-pin slew 131.1 ps at TT; port skew 142.4 ps at SS.
