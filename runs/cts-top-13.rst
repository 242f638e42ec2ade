Top clock tree with the feeder regions (rejected)
=================================================

``make -f flow/stages.mk LEVEL=sugarbird_eq THREADS=14`` ran the clock-tree
stage of commit 2ac00b5 on the placement of run place-top-10, in which an
exclusive region in each of the four SRAM pairs' 14 um gaps holds the pair's
two feeders and nothing else (flow/scripts/sugarbird_eq_macros.tcl of
5d43d25). The stage was stopped in its setup repair, after the figures below
were read, and the regions were taken out of the floorplan again.

What the tree showed
--------------------

With the feeders held in the gaps, the result unit's word registers spread
over much of the spine (the placed picture of run place-top-10 shows
u_recursion split into two blocks between the SRAM columns and the result
unit beside them). Each word register group hangs on a clock gate, and the
tree builder's report gives the average wire from each gated net's driver to
its sinks::

    cts-top-12 (no regions)                 cts-top-13 (regions)
     80.36 um u_recursion/beat_clk          136.69 um u_result_out/g_place[3].g_layer[6].word_clk
     73.73 um u_recursion/g_thread[1].x_clk 128.81 um u_result_out/g_place[1].g_layer[6].word_clk
     72.22 um u_recursion/g_thread[0].x_clk 126.80 um u_result_out/g_place[0].g_layer[6].word_clk

The longest gated subtrees set the balance target for every register
(flow/scripts/clock_balance.tcl), so the whole tree moved later::

    cts-top-12: clock balance pass 1: group means 412.3 to 569.2 ps, target 506.4 ps
    cts-top-13: clock balance pass 1: group means 436.1 to 672.1 ps, target 602.8 ps
    cts-top-12: mean register arrival 471.7 ps
    cts-top-13: mean register arrival 561.0 ps

Sign-off counts every port budget from the mean register arrival, and the
derates of 0.95 and 1.05 act on that whole latency at both ends of a port
path (about a tenth of it, with no reconvergence credit, as the res_tready
path of run cts-top-12 shows), so 90 ps more latency costs every port path
about 9 ps of setup and of hold. The tree stage's worst setup before its
repair was -305.8 ps on 595 endpoints (u_result_out/g_data_slice[1] data
gate enable), against -140.3 ps in run cts-top-12::

    worst slack max -305.8
    worst slack min -112.8
       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -305.841 |   -46561.5 |   -14109.0 |    595 | u_result_out/g_data_slice\[1\].u_data_gate/u_icg/ENA

Decision
--------

The regions made the placement worse on its own estimate (run place-top-10:
-40.4 ps against +2.0 ps) and the tree later and worse, so they were taken
out before the global route could judge their effect on the detours. The
next build instead places routability-driven (GPL_ROUTABILITY = 1 in
flow/sugarbird_eq/config.mk), which spreads cells where the placer's own
wire-density estimate runs over the tracks, and leaves the gaps to the
placer.

The gaps without regions
------------------------

On the placement of the next build (commit of this record, routability-driven,
no regions; its 3_place.odb), a probe counted the cells whose origin lies in
each gap::

    gap  62.2 to  76.2 um: 1192 cells; g_tile[4].u_sram 495, g_tile[0].u_sram 431, g_column[0].u_hub 101, u_sample_in 80
    gap 188.6 to 202.6 um: 1583 cells; u_recursion 534, g_tile[5].u_sram 444, g_tile[1].u_sram 349, g_column[1].u_hub 75
    gap 315.1 to 329.1 um: 1547 cells; g_tile[6].u_sram 516, g_tile[2].u_sram 471, u_recursion 179, g_column[2].u_hub 108
    gap 441.5 to 455.5 um: 1199 cells; g_tile[7].u_sram 506, g_tile[3].u_sram 378, g_column[3].u_hub 193

So at a density of 0.35 the gaps hold 200 to 700 cells beside their feeders,
where the trial at 0.50 held 10,256 cells in all; the count that led to the
regions came from that trial.
