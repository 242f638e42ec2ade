Top routed on the build of run groute-top-8 (run route-top-5)
=============================================================

``make -f flow/stages.mk LEVEL=sugarbird_eq THREADS=14`` routed
build/sugarbird_eq/5_1_route.odb of run groute-top-8 (flow of 81af5f9 with
41aa97c, tile views of run signoff-tile-9) in detail, then filled and
extracted it (5_3_fill.spef). It was routed although the global-route
estimate read -101.5 ps setup and -78.4 ps hold, to set that estimate against
extraction on one database. The repair round (eco.tcl) was not run.

Detailed routing
----------------

12 rounds in 1 h 57 min 50 s, peak 33.9 GB (DRT-0267), 14 threads::

    round      0      1      2    3   4   5   6   7  8  9 10 11 12
    markers 20445   2946   2172  119  32  22  20  10  9  9  9  7  5

876,538 um of wire and 686,786 vias; the 5 markers left are Metal Spacing
(5_2_route_drc.rpt). Rounds 0 to 2 took 84 minutes.

Estimate against extraction
---------------------------

``make -f flow/stages.mk LEVEL=sugarbird_eq THREADS=4 compare_parasitics``
(5_1_route.odb against 5_3_fill.odb and its SPEF), global-route estimate
minus extracted slack in ps::

    check  corner  count   median       p5      p95      min      max
    setup  slow    43057     -9.4    -73.7     11.4   -152.0     97.8
    setup  fast    43057     -4.4    -39.5      8.1   -108.5     56.1
    hold   slow    43049      6.0    -19.6     81.9   -106.0    135.1
    hold   fast    43049      2.8    -12.7     47.8    -63.1     84.0
    setup worst slack of both corners: estimate -101.5 ps, extracted -25.9 ps
    hold worst slack of both corners: estimate -78.4 ps, extracted -91.4 ps

The estimate puts the late clock arrival at the registers 90.4 ps after the
extracted one at the slow corner (5th to 95th percentile 60.8 to 119.9 ps),
and the group medians spread over 42.8 ps (u_result_out 71.7 ps, tile pins
64.0 ps, u_sample_in 114.5 ps). As in run est-top-1, the error of the clock
estimate differs by branch, so the global-route stage's repair acts on skew
that extraction does not show: its setup figure was 75.6 ps worse than
extraction's. 956 endpoints are under the 5 ps hold margin on the
extraction (1,251 on the estimate; 164 only on the extraction).

Sign-off before the repair round
--------------------------------

``signoff run signoff/sugarbird_eq.toml -D layout=5_3_fill --only
slack,clocks,electrical,corners,parasitics,routing,levels,placement -j 8
--out build/signoff-top-route5`` (not a sign-off; SIGNOFF PARTIAL): placement,
parasitics and corners pass; routing, slack, clocks and electrical open.

- setup -44.5 ps (func, SS; 9 endpoints), res_tready into the enable of data
  slice 0's clock gate; the output paths of that slice, -101.5 ps on the
  estimate, meet.
- hold -78.7 ps (SS, 296 endpoints), -84.2 ps (TT, 372), -92.9 ps (FF, 661),
  worst u_adder_tree/energy_carry[1] into energy_sum[2].
- slew: 81 pins over 320 ps at SS, worst 594 ps at
  u_result_out/g_data_slice[1].data[2]/D.

Not examined in this pass: the hold paths by group, the clocks check's
items and the routing check's items.

Fix committed after it
----------------------

9fdab11 keeps the result stream's output registers, their port inverters and
the four data clock gates in the channel between tiles 1 and 2 and a strip
of the spine at its north end (an inclusive region), because slice 0's
registers had been placed 125 um from their ports and its gate 123 um from
them. It has run only through the macros stage (145 cells, 74 of them
registers or gates); its effect on placement, the tree and routing is not
known.
