Top detailed route and repair round of the balanced tree
========================================================

Detailed route (run route-top-2)
--------------------------------

Flow of commit 6437b84 on the global route of run groute-top-2, 12 rounds
(DROUTE_END_ITER). kit.tcl sets the thread count from THREADS, so the
stage ran with 14 threads and not the 10 that ROUTE_THREADS was meant to
give (fixed in commit 8565ab9)::

    round 0   19,734 markers
    round 1    3,273
    round 2    2,522
    round 3      192
    round 4       42
    round 11       8   (122 minutes, peak 40.5 GB)
    787,403 um of wire, 681,918 vias

The 8 markers are Metal Spacing: 5 on M3 between VSS and a signal wire,
3 on M5 and M7 between port pins at the south edge (clk against
res_tdata[31] and res_tdata[52], cfg_clk against cfg_rst_n).

Repair round (run eco-top-3)
----------------------------

The first start stopped at once: the stage rule set STAGE_SPEF on the
mkdir in front of openroad (fixed in commit 8565ab9). The second ran the
repair round of commit 4a6c94a on the filled top and its extraction::

    extracted: worst setup -82.8 ps, worst hold -36.6 ps
    87 ports without a buffer
    detailed routing left 8 markers

Slew repair inserted 6 buffers on 6 nets. Setup repair resized 32 cells
and swapped pins on 20, and reached -9.4 ps on its estimate (one endpoint,
u_recursion/g_operand[1].operand[31]). Hold repair inserted 1,826
buffers in its first call and reached +5.0 ps, so it was not called again.
With the 87 port buffers::

    eco: 1919 cells added, 5629 nets to route again

Detailed routing reached 70% of its first pass in about 30 minutes and
stopped on DRT-1231 (u_adder_tree/tree_data[232]$_SDFFCE_PP0P_/SE, a
scan-enable pin of a register that the round did not move). The round
removed the wires of that pin's net (net12039) and routed again, as
flow/scripts/eco.tcl now does. 20 minutes into the second attempt's first
pass (60%, 6,133 markers) the kernel's out-of-memory killer stopped it at
26.9 GB resident, when the sign-off run of the top before its repair round
and a scan-shift simulation had been started beside it. Nothing was saved,
so the top's sign-off in this pass judges the routed database before the
repair round (run signoff-top-1).

The round's repair steps are known to work on this database (-9.4 ps setup
and +5.0 ps hold on its estimates); its rerouting needs the machine's
memory to itself.
