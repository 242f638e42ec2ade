Top with the feed fix, the slew margin and the column scan order (runs place-top-13, cts-top-16, groute-top-8)
===============================================================================================================

``make -f flow/stages.mk LEVEL=sugarbird_eq THREADS=14`` built the top from
synthesis on commit 81af5f9 (scan chains cut by height and run west to east,
placement repair with a 30% slew and capacitance margin), with the clock
feed builder of 41aa97c (a buffer every 100 um of feed), on the views of run
signoff-tile-9. It ran from 05:05 to 06:30, beside two CI runs in clean clones.

Placement (run place-top-13)
----------------------------

repair_design found 267 slew and 4 capacitance violations with the margin
(210 buffers, 74 resized; run place-top-12: 57 and 20 without it). Setup
repair went from -40.9 to +1.5 ps; the stage ends at +2.0 ps setup and
+11.1 ps hold with ideal clocks and the 50 ps port margin. scan_out[35] no
longer shows. The tightest endpoints are tile 3's sum_data into hub 3's
column_data (+2.0 to +5.4 ps): the hub adds the two tiles' 28-bit sums
before its register (rtl/eq_col_hub.sv), 13 levels of logic after a tile
port whose clock-to-output in the tile's view is 421 ps.

Clock tree (run cts-top-16)
---------------------------

Every tile clock pin within 7.0 ps of its target after the feed passes
(tile 3: 295.0 ps, -1.3 ps). Mean register arrival 520.7 ps. Before repair
-141.9 ps setup and -139.7 ps hold; after it -10.4 ps and +6.9 ps with 8,537
hold cells. The misses left are res_tready into a result data clock gate
(-10.4 ps) and u_result_out/head[1] into a result data register (-5.0 ps).
Input ports with 0, 1, 2 and 3 hold cells: 91, 12, 443 and 4 (910 cells on
input port trees).

Global route (run groute-top-8)
-------------------------------

The router needed 14 extra iterations (23 in run groute-top-7) and ended
with no overflow: 20.54% of tracks, 1,007,183 um (1,030,004 um before),
8 min 34 s. Before repair, on its estimate::

    0* | ... | -191.898 | -53522.7 | -18790.7 | 486 | u_recursion/update_step\[0\]\[27\]$_DFF_P_/D

    -191.9 u_recursion/scale_sum[0][41] -> u_recursion/update_step[0][27]
    -161.8 u_result_out/g_data_slice[0].data[15] -> res_tdata[15]
    -154.3 u_chan_in/first_block[0] -> u_scheduler/record_sigma2[0][5]

against -583.9 ps on 794 endpoints in run groute-top-7 and -272.7 ps on 726
in run groute-top-6. Tile 3 into hub 3 is no longer among the worst.

On the worst path the data take 842 ps, but the launch register's clock
reads 751.8 ps and the capture register's 603.0 ps on the router's
estimate, 149 ps of skew with no reconvergence credit, where the tree stage
balanced the two within its groups on the extracted clock-wire figure
(CTS_CLOCK_WIRE_RC, 0.095 fF/um against the layers' 0.17 fF/um). So much of
what the global-route estimate loses on this path is the clock estimate,
which only extraction after detailed routing can settle (run est-top-1 found
the extracted clock nets at 0.08 to 0.11 fF/um); the stage's repair acts on
it as if it were real.

The stage's setup repair on the router's estimate took about 12 minutes
(777 resized, 271 buffers, 7 clones) and left 24 endpoints at -100.8 ps;
after the incremental route the stage reads::

    tns max -1386.2
    wns max -101.5
    worst slack max -101.5
    worst slack min -78.4

    -101.5 u_result_out/g_data_slice[0].data[15] -> res_tdata[15]
     -88.1 u_result_out/g_data_slice[0].data[5]  -> res_tdata[5]
     -84.4 u_recursion/scale_carry[0][39]        -> u_recursion/update_step[0][30]

with 108 pins over the slew limit (worst 595.3 ps in u_adder_tree) and none
over its capacitance limit; run groute-top-7 ended at -174.2 ps, -184.1 ps,
313 and 11. The worst class is now the result data outputs, then the
recursion unit. Detailed routing waits: the stage is far from within a few
ps, and its clock estimate has yet to be set against extraction.
