Top with late register groups fed from the register tree: global route does not converge (runs cts-top-22, groute-top-14, cts-top-23 and groute-top-15)
===========================================================================================================================================================

The build folder was gone, so the top was built from synthesis on the tile
of run signoff-tile-11. Commit 7b0dea6 took the probe of runs cts-top-21 and
groute-top-13 into the level's build (CTS_FEED_TREE = registers in
flow/sugarbird_eq/config.mk): the feeds of late register groups start only
at nodes of the register tree, so that paths between those groups and the
other register groups share the tree's upper levels and the 5% derates on
them are credited back. Its worst path in the probe, tile 6 into column
hub 2 at -334.6 ps, had been read in a scratch report before: the clock
arrivals on it were normal, and one AO22x2 of the hub took 427.7 ps on a
long net that the stage after global routing had not repaired.

``make -f flow/stages.mk LEVEL=sugarbird_eq THREADS=14
build/sugarbird_eq/5_1_route.odb``, 14 threads.

Tree (run cts-top-22)
---------------------

Placement as before (+1.8 ps setup, +11.8 ps hold, HPWL 751,380 um). The
tree stage built 196 feeds of their own for late register groups (143
without the setting), and read -185.1 ps setup and -80.9 ps hold before its
repair and -14.1 ps and +7.5 ps after it (6,932 hold endpoints, 1,483 hold
buffers). One of the 555 input ports has a hold cell on its tree, none two.

Global route (run groute-top-14, stopped)
-----------------------------------------

The first global route ran its extra iterations from 05:47 and was still in
iteration 75 of 100 at 06:58, at about 85 s an iteration, when it was
stopped; the router goes on with extra iterations only while an overflow is
left. It prints no overflow per iteration, so a scratch copy of the same
stage on the tree's database was stopped after 3 extra iterations with its
congestion report (4 threads)::

    layer   overflow   usage
    M2          8      25.47%
    M4         11      22.19%
    M5         42      19.24%
    M6         59      26.38%
    M7        103       2.57%
    total     223      20.80%

Every one of its 66 congested cells lies within x 333 to 374 um and y 62
to 112 um: over the SRAM of column 2 (g_tile[2].u_sram at 333.3 to 350.1 by
71.5 to 155.5 um), where only M6 runs horizontally, and in the band below
it. The nets through them are clock feeds from register-tree leaves
(clkfeed_clkbuf_leaf_222_clk_regs_383_net_0 on most of them), the register
tree's clknet_4_8_0_clk_regs, and the SRAM's row clock, each under the
tree's rule of twice the width and spacing, beside the adder tree's and
column hub 3's data.

Without the setting (runs cts-top-23 and groute-top-15)
-------------------------------------------------------

The same placement, with the tree and the stages after it built again in a
second folder with CTS_FEED_TREE empty on make's command line (the content
of the level's configuration before commit 7b0dea6 in every other line that
these stages read), 14 threads: the tree stage (run cts-top-23) read -188.8 ps and -84.1 ps
before its repair and +1.2 ps and +5.3 ps after it (143 feeds, 7,155 hold
endpoints, 238 hold buffers; one input port with one hold cell), and the
global route converged after 17 extra iterations with no overflow (21.60%
of tracks, 1,056,547 um).

Decision
--------

CTS_FEED_TREE is empty again in the level's configuration (commit
5c309cc), and the build goes on from run groute-top-15. The register-tree
feeds need a feed builder that keeps feeds off the SRAM columns before they
can come back.
