scan_en in the functional flow
==============================

The flow's functional SDC leaves scan_en free, so that repair sees the scan
paths, whose hold check is the same as in shift. The first placed eq_tile
(four lanes, repair_design only, ideal clocks) then timed scan_en against the
943 ps core clock with 660 ps outside the tile. repair_design had fixed the
net's slew with a chain of 32 buffers, and every scan flop's SE was late::

    Startpoint: scan_en (input port clocked by core_clk)
    Endpoint: u_bus/out_data[29]$_DFF_P_
      3107 3232.7 22914.9 10860.3 11520.3 ^ scan_en (in)          (floorplan, unbuffered)
     16   18.1   51.2   56.3 2475.0 ^ load_slew17/Y (BUFx6f_ASAP7_75t_R)
                            -1602.1   slack (VIOLATED)

scan_en switches only between 10 ns shift cycles, and sign-off holds it at 0
in func and at 1 in shift, so its own paths are not core-clock paths. The
functional SDC now gives them the shift period, in the flow only (the branch
that sign-off's SIGNOFF_MODE skips):

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Worst endpoint
   * - place-scan-en
     - -1602.1
     - -2,348,366
     - scan_en to SE pins
   * - place-1
     - -273.8
     - -34,386
     - lane products into eq_lane_sum

The global placement of place-1 was the one made with the old SDC, so its
timing-driven pass still saw scan_en; only detailed placement and the reports
used the new one.
