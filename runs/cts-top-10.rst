Top rebuilt with the aligned tree, through global route
=======================================================

The top was built again by ``make top`` from synthesis at 14 threads with
the RTL of commit 5678e45 (the sum for q a cycle ahead, run rtl-adder-path),
the floorplan's denser M8 and M9 mesh (commit e05956e) and the clock hooks of
commit bede52d, on the tile views of run signoff-tile-6, which the tile's
repair round with the guard of commit c72426c gave again byte for byte.
Stage figures are the flow's own: placement parasitics with the clock wire at
0.095 fF/um after the tree, global-route parasitics after global route, slow
corner with the late derate.

Stage times
-----------

::

    synthesis                          3 min    (10:43 to 10:46)
    scan, floorplan, grid, pins        4 min    (to 10:50)
    global placement                  11 min    (to 11:01)
    detailed placement                 5 min    (to 11:06)   run place-top-7
    clock tree and its repair         36 min    (to 11:42)   run cts-top-10
    global route and its repair       27 min    (to 12:09)   run groute-top-3

Clock tree (run cts-top-10)
---------------------------

The hooks split 102 nets whose registers hung beside tree buffers, balanced
341 groups, fed 14 late groups from earlier nodes before the macros joined
and 17 after, and brought the 34 groups that hold the 879 port registers to
within 16 ps of the mean on their late arrivals. The tiles and SRAMs joined
without root buffers::

    tile clock pins against their target      -9.9 to +5.2 ps (cts-top-8: -19.7 to +45.6)
    SRAM clock pins against their target      -2.3 to +8.7 ps (cts-top-8: -32.5 to +6.3)

Repair after the tree::

                                 cts-top-8          cts-top-10
    worst setup before repair    -182.3 ps          -166.1 ps
    worst hold before repair     -154.4 ps          -103.0 ps
    worst setup after repair     -35.8 ps           -49.6 ps (3 endpoints)
    worst hold after repair      -75.0 ps           +8.3 ps
    hold cells                   10,935 BUFx2       8,329 HB4xp67
    hold cells on port nets      1,369              936
    design area                  78,519 um2         78,391 um2 (67%)

The setup left is a single path, res_tready (472 ps outside) through five
cells into the enable of the result data clock gate (u_result_out/u_data_gate),
whose clock pin sits about 250 ps ahead of its registers and whose ICGx1 takes
71 ps of setup. The bus and channel data bits still take two delay cells each:
the port registers sit at the mean, but the reference register's clock path
takes the early derate and the capturing register's the late one, on about
550 ps that share only the clock port, so each input needs about 60 ps at the
slow corner before the 10 ps margin.

The port registers against the mean after repair and legalization, midway
between early and late as sign-off measures them (clock wire at 0.095 fF/um)::

    slow   -59.7 to +35.5 ps, 21 of 834 over 47.2 ps (cts-top-8: -16.1 to +62.7, 47 over)
    fast   -28.4 to +41.0 ps, none over           (cts-top-8: -11.5 to +43.8)

The 21 are res_tdata registers behind the result data gate, whose own subtree
spreads its leaves over 95 ps: the hooks align each gate's group as a whole,
and a split leaf that holds res_tdata[5] arrives 35 ps late while two
leaves of the same gate arrive 59 ps early. A balance of the leaves behind
each gate (pads ahead of the early leaf buffers) was tried on this placement
in a scratch run and is not in this build.

Global route (run groute-top-3)
-------------------------------

No overflow on any layer, 18.35% of the derated tracks, 907,788 um of wire.
Repair on global-route parasitics found 634 endpoints under the 20 ps margin
and reached -54.7 ps (the clock gate enable above) before the incremental
route; the stage then reads::

    worst setup   -127.8 ps (u_recursion/square_word[25] into square_sum[26]), total -2,178.8 ps
    worst hold    -41.2 ps (no hold repair at this stage at the top)
    slew          25 pins found by repair_design; after the incremental route
                  up to 360.4 ps against 320 ps (u_adder_tree/pair_data[261]/SI)

The worst path carries 96 ps of clock skew on these parasitics: its launching
leaf (clkbuf_leaf_11_clk_regs) arrives at 706 ps and its capturing leaf at
610 ps. Run est-top-1 found that the global-route estimate puts the clock
tree's nets at up to twice their extracted capacitance and spreads the
branches by 41 ps that extraction does not show, so the skew on this path is
taken as an artefact of the estimate. Detailed routing was started on this
database with that judgement; the extracted timing after it decides.
