Top repair round, stopped by the router
=======================================

The repair round ran on the routed and filled top (run route-top-1) with the
flow of commit 7e7777c and 10 threads. It read the flow's extraction of that
database at the slow and fast corners in one session::

    extracted: worst setup -143.6 ps, worst hold -88.4 ps
    89 ports without a buffer: bus_in_hi_valid bus_in_lo_valid cfg_rst_n ...
    detailed routing left 3 markers

Setup repair resized 60 cells and swapped pins on 79, and reached -116.6 ps
on its own estimate (59 endpoints, all in the recursion unit); the misses
come from the tree, as run cts-top-7 shows, and sizing cannot make them up.
Hold repair inserted 2,884 buffers and left no endpoint under its 5 ps
margin. With the 89 port buffers, 2,973 cells went in and the wires of 8,388
nets were removed::

    [INFO RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0032] Inserted 2884 hold buffers.
    eco: 2973 cells added, 8388 nets to route again

Detailed routing then ran its first pass over the whole die in 43 minutes
and its second in 39, and stopped 8 minutes into its third::

    [INFO DRT-0199]   Number of violations = 5612.
    [INFO DRT-0199]   Number of violations = 949.
    [ERROR DRT-1231] Pin u_result_out/g_place\[2\].g_layer\[5\].word\[27\]$_DFF_P_/SE does not have access point

The pin belongs to a register that the round did not move, on the scan
enable net. The router saves nothing when it stops, so the round left no
database: the top has no repair round, GDS, views or sign-off run in this
pass. The repair round now catches this stop, removes the wires of the nets
that the router names and routes again, at most three times
(flow/scripts/eco.tcl); that path has not yet run. An earlier start of the
same round, with 30 rounds of rerouting allowed, was stopped by hand in its
first pass (run eco-top-1).

Since both misses come from the tree, the top's next pass starts again from
its tree with the balancing of run cts-top-7 rather than from this routed
database.
