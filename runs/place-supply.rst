Supply checks at global placement
=================================

The first global placements of eq_tile (four lanes) stopped in the flow's own
checks, as they should.

In the first, timing-driven global placement had added 7,466 buffers, and no
supply was connected to them::

    Error: global_place.tcl, 13 15398 supply pins are not on a supply net:

global_connect now runs after the placer and after the chain stitch, and
again after repair_design before detailed placement.

In the second, check_power_grid judged the cells' rails before legalization,
when no cell sits on a row yet::

    [WARNING PSM-0039] Unconnected instance u_energy/_6616_/VDD at location (9.100um, 10.495um).
    [ERROR PSM-0069] Check connectivity failed on VDD.

Before detailed placement the check now takes the grid's own shapes
(check_power_grid -floorplanning) together with the check that every supply
pin is on a supply net, and the full check_power_grid runs after
legalization. Both runs after the fix passed these checks.

A third failure came earlier and was a setting: the chain list named the
clock (core_clk) where the stitch script expects its port (clk), and no flop
was put on a chain (3070 scan flops are on no chain). SCAN_CHAINS now names
the port.
