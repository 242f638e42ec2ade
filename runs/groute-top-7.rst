Top with the inner SRAM pairs moved outward (runs place-top-12, cts-top-15, groute-top-7)
=========================================================================================

``make -f flow/stages.mk LEVEL=sugarbird_eq THREADS=14`` built the top from
synthesis to global route on commit 4276efd, on the views of run
signoff-tile-9: the SRAM pairs of columns 1 and 2 at the outer ends of their
columns (SRAM_COLUMN_SHIFT = 0 -35 35 0), the flow's 50 ps port margin
before the tree, scan chains still cut by rows. It ran from 03:15 to 05:03,
beside the tile's sign-off and, for 30 minutes, a rebuild of the tile's
stages that a picture target started by mistake and that was stopped
(its databases were put back from the signed-off build).

Placement (run place-top-12)
----------------------------

The recursion unit now sits in one block between the SRAM pairs of columns 1
and 2, with the result unit below it and the adder tree along the top of the
spine (picture runs/img/sugarbird_eq_placed.png). Routability mode inflated
0.30% of the cells. repair_design inserted 227 buffers (57 slew and 20
capacitance violations); setup repair went from -196.1 to -61.7 ps with the
port margin, and one endpoint is left::

    u_bus_west_hi/out_data[22] -> eight wire buffers -> portbuf -> scan_out[35]   -61.7 ps

The last flop of chain 35, cut from the row order, is a bus edge register in
the north-west corner, 520 um from its pin in the channel between tiles 2
and 3. The scan stitch now cuts the top's chains by height and runs each
west to east (SCAN_ORDER = columns, commit d21d6c6); on this placement a
probe found the chains' last flops 160 to 270 um from their pins.

Clock tree (run cts-top-15)
---------------------------

Mean register arrival 530.2 ps. Before repair -150.6 ps setup and
-209.0 ps hold, after it -14.0 ps and +8.6 ps with 8,840 hold cells (input
ports with 0, 1 and 2 of them: 93, 80 and 377). The one setup miss left is
res_tready into u_result_out/g_data_slice[0]'s clock gate (-14.0 ps), where
run cts-top-14 left five res_tready paths to -36.2 ps: the port margin let
placement see them.

Global route (run groute-top-7)
-------------------------------

The router needed 23 extra iterations (13 before) and ended with no overflow
(21.04% of tracks, 1,030,004 um, 20 min 50 s). Before repair::

    -583.9 u_bus_east_lo/out_data[5] -> u_bus_west_lo/out_data[31]/SI   (a scan link across the die, timed at the core clock in the flow only)
    -326.7 g_column[2].u_hub/column_data[221] -> u_adder_tree/field_carry[236]
    -245.5 g_tile[3].u_tile -> g_column[3].u_hub/column_data[44]

Setup repair on the router's estimate ran 25 minutes to -174.0 ps on 167
endpoints (2,193 resized, 465 buffers); after the incremental route the stage
reads -174.2 ps setup, -184.1 ps hold, 313 pins over the slew limit (up to
1,263 ps at a cell of the column-2 feeder g_tile[6].u_sram) and 11 over
their capacitance limit. The recursion unit's worst is -107.5 ps
(scale_carry into update_step), against -158.6 ps in run groute-top-6.

Three causes show on the router's estimate:

- The hubs' long nets to the adder tree: an INVx1 of g_column[2].u_hub
  drives 60.3 fF at 982 ps of slew and 426.7 ps of wire, which placement's
  repair had left alone. Placement repair now keeps 30% below the slew and
  capacitance limits (REPAIR_SLEW_MARGIN, commit 81af5f9).
- Tile 3's clock feed. All 14 worst endpoints are tile 3's sum_data into
  hub 3, launched from the tile's clock pin at 660.2 ps on the router's
  estimate against 304.3 ps at the tree stage. The feed's two BUFx12 stand
  191 um apart, at (257.0, 60.2) beside the clock root and at (448.5, 62.6)
  beside the pin, and the wire between them reads 56.0 fF and 351.2 ps::

         1   56.0   26.7   33.7  307.5 ^ clkfeed_g_tile_3_u_tile_105_0/Y (BUFx12_ASAP7_75t_L)
         2   10.2   48.9  351.2  658.7 ^ clkfeed_g_tile_3_u_tile_105_1/Y (BUFx12_ASAP7_75t_L)

  flow/scripts/macro_clocks.tcl puts a feed buffer every CTS_FEED_SPACING
  (100 um) along the feed, so this feed should have had three; why it has
  two is not yet found. After the hub's 13 levels of logic (630 ps from the
  tile pin) the path misses by 174.2 ps.
- The bands next to the SRAMs of column 2. The guide-demand probe of record
  groute-top-6 on this tree database puts the band below the column's
  western SRAM (x = 330 to 350 um, y = 60 to 70 um) at 97% and 75% of its
  horizontal tracks. The row data of tile 2 now runs 15 to 50 um along that
  band from the feeder gap to the tile's pins at its centre (22 to 26% of
  the band's guides), beside the result unit (11 to 16%) and buffer nets::

      bin x 340-350 y 60-70: H tracks 419 of 433; buffer nets 25%, row_data 22%, u_result_out 11%, u_recursion 9%, g_column 9%
      bin x 330-340 y 60-70: H tracks 412 of 433; row_data 26%, buffer nets 22%, u_result_out 16%, g_column 14%

  So moving the pairs took the recursion unit's traffic out of the band but
  put the feeders' row data into it; the feeder cells of column 2 carry the
  worst slews.

Not decided by this run: whether the pairs should move less (a smaller
shift keeps the row data's run short and leaves the centre narrower), and
the feed's buffer count. The next build (commit 81af5f9) adds the column
scan order and the slew margin and keeps the shift.
