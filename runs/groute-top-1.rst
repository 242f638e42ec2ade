Global route of the top
=======================

The top's first global route (commit 9e1fd16 flow, 258238c RTL, THREADS=12)
ran on the database after its clock tree, with the tiles as blocks from the
tile's views after global route. M2 keeps 45% of its tracks back for pin
access, M3 35% and M4 to M7 20%. It needed 9 extra rounds to remove the
overflow of its first pass and then ended with none on any layer::

    [INFO GRT-0096] Final congestion report:
    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              971782        220642           22.70%             0 /  0 /  0
    M3             1364202        325693           23.87%             0 /  0 /  0
    M4             1357189        223978           16.50%             0 /  0 /  0
    M5             1365342        269648           19.75%             0 /  0 /  0
    M6             1266508        278642           22.00%             0 /  0 /  0
    M7             1140297         33335            2.92%             0 /  0 /  0
    Total          7465320       1351938           18.11%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 896725 um

The same figures came out of the earlier run of this stage, which was
stopped in its hold repair (below). With no overflowed gcell the router
writes no congestion report, so the table above stands in for the map: no
layer is congested anywhere, and the wires over the SRAMs (M6 westward,
DR-7) fit. The usage over each SRAM alone was not measured.

The first run of this stage repaired hold on global-route parasitics after
its setup repair, and was stopped after 25 minutes in the first pass of
that repair (1,786 endpoints, -178.4 ps at u_bus_west_lo/out_valid). The
top now repairs hold after its tree and in the repair round only
(ROUTE_HOLD_REPAIR = 0).
