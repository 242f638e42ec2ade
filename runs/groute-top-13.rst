Probe: feeds of late register groups from the register tree only (runs cts-top-21, groute-top-13)
==================================================================================================

Scratch stages in a worktree of commit 9f3a80b with the change to
flow/scripts/macro_clocks.tcl and clock_balance.tcl that landed after it
(clock_nodes offers only nodes below clkbuf_regs_* while the feeds of late
register groups are built), run with CTS_FEED_TREE=registers from the
placement of run route-top-8 (commit 5e741a4): the tree stage at 10 threads,
global route and the stage after it at 14, through probe targets, so not the
level's build and not routed. Outputs in /var/cache only.

Why: in run route-top-8 the worst setup path (u_recursion scale_sum[0][37]
into update_step[0][32]) launched from a register group fed from the tree
builder's gate tree and captured on its register tree; the two clock paths
shared only the clock port, so the 5% derates on both counted in full (late
691.9 ps against early 609.1 ps at the capture register alone).

Results, against the build of runs cts-top-20 and groute-top-12::

                                            groute-top-12     groute-top-13 (probe)
    tree stage before / after repair         -181.5 / -17.3    -154.5 / -20.2   setup (ps)
                                              -91.3 / -15.0    -102.3 / -15.2   hold (ps)
    late groups fed after the macros joined   143               150
    global route, router's estimate           -211.0 / -159.0   -322.0 / -130.4
    balance after global route, groups (ps)   682.9 to 725.5    674.8 to 746.7
    after the balance                         -103.6 / -74.3    -305.9 / -89.9
    after setup and hold repair, rerouted     -99.2 / -2.4      -334.6 / +8.8

On the probe's final estimate the u_recursion scale_sum into update_step
class reads -35.0 ps at worst (launch 679.4 ps, early capture 593.1 ps),
against -99.2 ps in run groute-top-12. The worst endpoints are now tile 6's
outputs into column hub 2 (column_data[112] -334.6 ps, three more at -227 to
-243 ps, then -70 ps and better); that path was not read, so the probe does
not show whether the change caused it. res_tready into the result data gates
reads -38.7 ps.

Left for the next pass: read the tile-to-hub path of the probe, and take the
change into the level's build (CTS_FEED_TREE in config.mk) only once it is
understood.
