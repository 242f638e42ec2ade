Top repair round run alone, and the grid stage
==============================================

Repair round (run eco-top-4)
----------------------------

The repair round of commit 4a6c94a (flow/scripts/eco.tcl, unchanged since)
ran alone on the routed and filled top of run route-top-2 and its
extraction, with 14 threads. Its repair steps gave the same results as in
run eco-top-3, since a run repeats at the same thread count::

    extracted: worst setup -82.8 ps, worst hold -36.6 ps
    87 ports without a buffer
    slew repair: 6 buffers on 6 nets
    setup repair: 32 cells resized, pins swapped on 20; -9.4 ps (estimate)
    hold repair call 1: worst hold -36.6 ps to 5.0 ps (1,826 buffers)
    eco: 1919 cells added, 5629 nets to route again

Detailed routing (six rounds after the first, ECO_DROUTE_END_ITER) had
to start three times::

    attempt 1  round 0 stopped at 70% by DRT-1231 on
               u_adder_tree/tree_data[232]$_SDFFCE_PP0P_/SE; net12039's
               wires removed
    attempt 2  rounds 0 and 1: 8,643 and 4,198 markers; stopped in round 2
               by DRT-1231 on u_result_out/g_place[3].g_layer[3].word[22]
               $_DFF_P_/SE; net12203's wires removed
    attempt 3  rounds 0 to 6: 9,419, 4,947, 4,883, 4,162, 4,140, 4,134,
               4,138 markers

The stage ran from 03:19 to 06:34 (3 h 15 min), with a peak of 28.5 GB.
829,010 um of wire (787,403 before the round). It saved its database
(6_1_eco.odb) with 4,138 router markers: 1,486 shorts, 1,408 metal
spacing, 843 end-of-line keep-out, 213 cut spacing, 139 end-of-line
spacing, 43 cut shorts and 6 to check again, 957 of them on VDD or VSS.

Where the markers are
---------------------

About 1,500 of them lie within 25 um of the west edge (x below 25 um), and
most of the rest near the south edge and around the spine. In the window
x < 25 um, 40 < y < 60 um the routed top had 552 logic cells, 345 of them
BUFx2 hold buffers beside 129 bus edge registers; the round added 187 more
buffers there (739 cells). The west bus ports' hold misses are repaired by
chains of buffers at the edge, where the registers sit, and the router
cannot find room for their wires: rounds 3 to 6 removed 24 markers. The
cause is the hold budget of the bus ports (the edge registers clock 70 to
80 ps after the reference of their port budgets, see signoff/pending), not
the router; the next pass must repair those misses with fewer cells
(earlier clocks for the edge registers, or delay cells) and spread them.

Grid stage
----------

flow/scripts/sugarbird_eq_grid.tcl (commit b2ad06c) on 6_1_eco.odb, 4
threads: 9 M8 and 20 M9 straps of each net, 397 (VDD) and 440 (VSS) vias
to M7, 549 between M8 and M9 on each; every shape of both nets connected.
