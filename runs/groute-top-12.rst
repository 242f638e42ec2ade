Top rebuilt with the clock measured on a legal placement, and balanced and hold-repaired again on the router's estimate (runs cts-top-20, groute-top-12)
==================================================================================================================================================

``make -f flow/stages.mk LEVEL=sugarbird_eq THREADS=14`` from synthesis
(commit 5e741a4 to 5_1_global.odb, 59417bf for the stage after it), alone on
the machine apart from short probes at 4 to 8 threads, on the tile of run
signoff-tile-10.

Causes found on the routed top of run route-top-7
-------------------------------------------------

The extraction of run route-top-7 put the east bus edge's registers 104.6 ps
later than the tree stage's estimate of its own database (compare_parasitics,
views tree and extracted). Its clock path, on that database::

    clkbuf_1_1_1_clk  (331, 75)  ->  clkbuf_leaf_8_clk (384, 1)   BUFx8, at the die's south edge
    clkbuf_leaf_8_clk            ->  max_length13710   (324, 63)  245 um of wire: 39.3 ps estimated, 101.5 ps extracted
    max_length13710              ->  wire13709         (423, 63)  long-wire buffers of the tree's clock-net repair
    wire13709                    ->  clkbal chain and gate of u_bus_east_lo (513, 49)

Two things put it there:

- With the SRAMs and tiles detached, the tree builder's macro tree carries
  the 72 clock gates, and it clustered them in groups of up to 4 within
  236.8 um (CTS-0029 in 4_cts.log). Now CTS_GATE_CLUSTER_SIZE = 4 and
  CTS_GATE_CLUSTER_DIAMETER = 40 (set_cts_config, macro_clocks.tcl).
- The balance and the feeds measured the clock with the tree's buffers where
  the tree builder had put them, over tiles and SRAMs too; the stage's first
  legalisation afterwards moved a cell by 60.3 um (DPL, 4_cts.log of run
  cts-top-19), and the east bus edge, aligned within 12 ps of the mean at the
  last pass (595.7 ps), read 679 ps on the tree stage's estimate of the
  saved database. Every measurement of the clock now follows a
  detailed_placement (legal_estimate, macro_clocks.tcl), 1.1 s a call at the
  top.

The same comparison showed that the router's estimate with the clock nets at
0.152 fF/um (view global_route_clock) agreed with the extraction: group
medians within 15.8 ps of each other, and 1,482 endpoints under the 5 ps hold
margin against 1,466 on extraction (96 and 112 in only one set). A new stage
after global routing (route_hold.tcl, ROUTE_HOLD_STAGE = 1) therefore reads
that estimate back as SPEF and repairs setup and hold on it.

Scratch probe on the global-route database of run groute-top-11 (route_hold.tcl
at 4 threads, not kept): -109.4/-120.2 ps before; setup repair to -73.0 ps
on its own estimate; hold repair to -18.1 ps (3,472 HB4xp67 cells, 4 minutes
in all); -104.3 ps setup once the changed nets were routed again.

Tree stage (run cts-top-20)
---------------------------

The gate tree's clusters are now 40 um (CTS-0029). The first legalisation
after the tree builder moved a cell by 10.6 um (60.3 um in run cts-top-19);
the macros' feeds, built over SRAMs and tiles, moved by up to 51.0 um and are
now measured after that. Balance: 336 and 181 buffers in its first call, 15
late groups fed; after the macros joined, 143 groups stood more than 8 ps
after the target and got feeds of their own (135 in run cts-top-19). Before
repair -181.5/-91.3 ps; after it -17.3 ps setup (468 endpoints repaired) and
-15.0 ps hold; 78,483 um2, 67% utilisation.

Global route (run groute-top-12)
--------------------------------

No overflow after 13 extra iterations (20.89% of tracks; 1,021,792 um).
Before repair -232.2 ps on 791 endpoints (router's estimate with the kit's
clock figures); after the stage's setup repair -211.0 ps setup and -159.0 ps
hold, 155 slew violations. The stage took 13 min 24 s.

The tree stage's estimate of its database against the router's estimate
with the clock at the extracted figure, on this build (compare_parasitics.py,
tree against global_route_clock; scratch sessions at 4 threads)::

    setup worst: tree -11.5 ps, router -191.6 ps
    hold worst:  tree -15.0 ps, router -129.6 ps
    late clock arrival at the slow corner, tree minus router, median by group:
      u_bus_east_hi -89.8, u_result_out -49.4, u_adder_tree -24.9,
      g_tile[*].u_sram -24.2, u_recursion -22.5, g_column[*].u_hub -22.0,
      u_bus_west_lo -4.4, u_sample_in -3.1, u_bus_east_lo +8.4
    range of the group medians: 98.1 ps (p5 of u_recursion -100.0 ps)

Of 2,548 clock nets, 29 take more than 10 ps more wire delay on the router's
estimate, the worst a leaf net of u_recursion (107 um of pins, 18.2 fF on the
tree stage's estimate, 35.5 fF routed: 12.5 against 57.7 ps), leaf nets of
the SRAM feeders' write-data gates and feed spans. The router takes them
round the SRAMs. So the tree stage's balance cannot see these branches, and
the clock is balanced again after global routing.

Stage after global routing, first without the balance (scratch, kept in
/var/cache only)::

    router's estimate, clock at 0.152 fF/um   -191.6 ps setup   -129.6 ps hold
    after setup repair                        -127.0            -129.6
    after hold repair (3 calls)                                   -2.9
    changed nets routed again                 -188.9              -2.5   (2,023 cells added)

The worst setup paths there were clock skew: scale_sum[0][37] launched at
727.4 ps and update_step[0][32] captured at 544.8 ps; u_chan_in write data
at 620.8 ps into SRAM 0's feeder at 515.9 ps.

Clock balance on the router's estimate (route_balance.tcl)
----------------------------------------------------------

Each pass reads the estimate, measures the 360 groups and 16 macro clock
pins, puts BUFx2 stages ahead of early groups and pins, takes balance
buffers and feed pads off late ones, legalises and routes the changed nets
again. Target: the weighted 90th percentile of the first pass::

    pass  groups (ps)        target  register mean  early  late  macro pins off  added  removed
    1     588.8 to 732.9     697.8   634.8          340    11    67.8            1132   10
    2     668.9 to 725.5     697.8   689.5          253     4    65.6             156    0
    3     682.9 to 725.5     697.8   693.6          132     4    47.2               1    1
    4     682.9 to 725.5     697.8   693.6          132     4    45.6              (measure only)

The 132 groups left early lie within one BUFx2 stage (8 to 18 ps) of the
target. Then, on the same estimate::

    after the balance                         -103.6 ps setup   -74.3 ps hold
    after setup repair (153 buffers, 551 resized)  -40.4
    after hold repair                                            +10.0 (RSZ-0032: 1,149 insertions)
    changed nets routed again                 -99.2              -2.4   (1,765 cells added in all)

124 slew violations remain on that estimate. The stage took 7 min 54 s.

What the setup misses are
-------------------------

Worst setup endpoints on the final estimate (report_checks, 60 paths)::

    -99.2  u_recursion/scale_sum[0][37] -> update_step[0][32]   launch 703.7, capture 609.1 ps
    -65.2  u_recursion/scale_carry[0][52] -> update_step[0][27] launch 685.7, capture 608.5 ps
    -48.6  g_tile[2].u_tile -> g_column[2].u_hub/column_data[51]
    -30.8  res_tready -> u_result_out/g_data_slice[3].u_data_gate/u_icg
    -30.1  smp_tvalid -> u_sample_in/element_block[2]

The capture register's clock arrives at 691.9 ps late and 609.1 ps early:
the 5% derates on a path that shares nothing with the launch path but the
clock port, since the launch group hangs on a feed from the tree builder's
gate tree (clkbuf_*_clk) and the capture group on its register tree
(clkbuf_*_clk_regs). Clock reconvergence pessimism removal finds no common
pin, so about 70 ps of each such path is derate on separate branches. The
data path itself takes 887 ps of the 943 ps period.

Not done here: feeds restricted to the register tree, or one tree for gates
and registers, which would give such paths a common clock path.
