Top of run groute-top-12 routed, its repair round rejected, and the routed top signed off before repair (runs route-top-8, eco-top-5, signoff-top-5)
==================================================================================================================================================

``make -f flow/stages.mk LEVEL=sugarbird_eq THREADS=14 gds handoff`` (commit
59417bf, tile of run signoff-tile-10) from the database of run groute-top-12,
alone on the machine apart from the comparison below.

Detailed routing (run route-top-8)
----------------------------------

13 rounds in 48 min 44 s (routing 46 min 46 s), peak 30.1 GB, 14 threads::

    round      0     1     2    3   4   5   6  7  8  9 10 11 12
    markers 19502  2661  2033  133  39  32  32  9  9  7  7  6  6

895,257 um of wire and 699,445 vias; the 6 markers left are Metal Spacing on
M3 between VSS and signal nets (5_2_route_drc.rpt). Fill and extraction took
2 min 35 s.

Extracted (the repair round's reading of 5_3_fill.spef): setup -111.8 ps,
hold -53.1 ps; 58 slew and 1 capacitance violations; one port without a
buffer (smp_tuser[0]).

Estimates against the extraction
--------------------------------

``make -f flow/stages.mk LEVEL=sugarbird_eq THREADS=4 compare_parasitics``
(commit 59417bf, beside the repair round). Estimate minus extracted, in ps,
at the slow corner; the tree view is the tree stage's database, before the
clock was balanced again after global routing::

    view                 setup median  p5     hold median  p5     worst setup / hold (estimate)   group medians' range
    tree                     -0.6    -133.6       -0.9    -70.5        -11.5 / -15.0                   48.2
    placement                -1.5    -121.2       -0.7    -95.3        -85.2 / -57.9                  148.7
    global_route            -16.6     -91.1        4.3    -23.5       -116.3 / -4.5                    53.1
    global_route_clock      -12.9     -96.6        2.5    -29.7        -99.2 / +3.8                    60.7
    extracted                                                          -111.8 / -53.1

Endpoints under the 5 ps hold margin: 1,262 on extraction, 1 on the
router's estimate with the clock at 0.152 fF/um (g_tile[*].u_sram 282,
u_recursion 246, u_sample_in 141, the bus_out_lo_data ports 128,
u_adder_tree 127, u_result_out 109, tile pins 65). On run route-top-7 the
same estimate had agreed with the extraction to within 15.8 ps between the
groups' medians; after this build's balance on it, they spread over 60.7
ps (u_chan_in 58.9 ps later on the estimate than extracted, u_sample_in
37.0, u_bus_east_hi 0.6, u_result_out -1.8). Net by net the clock's wire
delays agree (14 of 3,826 clock nets more than 5 ps later on the estimate,
10 more than 5 ps earlier); the long feed spans on the upper layers extract
at about 0.07 fF/um against the one figure of 0.152 fF/um that the estimate
gives every clock layer (clkfeed_g_tile_7_u_tile_64_net_0: 19.1 fF
estimated, 8.8 fF extracted). Where the rest of u_chan_in's 58.9 ps comes
from was not traced.

Repair round (run eco-top-5)
----------------------------

Slew repair 32 buffers in 58 nets and 5 resized; setup repair -111.8 to
-86.3 ps on extraction (57 resized, 1 cloned, 84 pin swaps; 23 endpoints
left, u_recursion update_step); one hold call, 1,263 endpoints,
RSZ-0032 1,202 insertions, +5.0 ps. 1,236 cells added, 2,598 nets routed
again. Rerouting stopped twice on DRT-1231 (u_recursion
g_thread[1].p_entries[34] and product_bank[134], SE pins, after 1 and 2
passes), and the third attempt ran its 6 passes to 1,107 markers::

    pass      0     1     2     3     4     5     6
    markers 4299  1231  1197  1116  1108  1107  1107

662 shorts, 274 end-of-line keep-out, 90 metal spacing and 81 others, on M2
(334) and M3 (308) most, spread over the spine (x 250 to 400 um). The
round's own check read the result worse than its input and rejected it, as
it is meant to (6_eco_compare.rpt)::

                        input     result
    router markers          6       1107
    worst setup (ps)   -111.8     -122.4
    worst hold (ps)     -53.1      -23.8

The round took 1 h 4 min (00:41 to 01:46), peak 28.5 GB; its database is
kept as 6_eco_rejected.odb and not used.

Sign-off before the repair round (run signoff-top-5)
----------------------------------------------------

The routed top (5_3_fill) was written out and streamed like the final one
(flow/scripts/write_outputs.tcl and stream.py, commit 59417bf), and signed
off in full, not recorded: ``signoff run signoff/sugarbird_eq.toml -D
layout=5_3_fill -D gds=5_3_fill -j 14 --out build/signoff-top-5``.

It took 17 min 16 s (01:51:59 to 02:09:15) at -j 14. Its last line::

    SIGNOFF FAIL sugarbird_eq (not signed off): 23 passed; failed: ir, lvs, record;
    open: routing, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

What it reads::

    slack       setup -111.8 ps (func, SS; 56 endpoints), u_recursion/scale_sum[0][37]
                into update_step[0][32]; hold -53.1 ps (SS; 84 endpoints), -37.4 ps (TT; 197),
                -40.7 ps (FF; 775), u_chan_in write data into the SRAM feeders; shift the same
    clocks      clock-pin slew 144.8 ps at TT against 60 ps (65 of 12,814 pins, worst
                u_recursion/layer_product[52]); port skew 49.6 ps at FF against 47.15 ps
                (6 of 832 port registers, u_chan_in/write_cluster[2] at 411 ps, mean 361.5 ps)
    electrical  124 slew pins over 320 ps at SS (worst g_column[2].u_hub/_2113_/A, 622 ps),
                21 at TT, 37 at FF; 1 capacitance pin (u_scheduler/_1573_/Y, 24.2 fF, limit 23.04)
    routing     3 Metal Spacing errors on M3 between VSS and signal nets
    ir          2.55% on VDD (17.8 mV) and 3.10% on VSS (21.7 mV) against 2.25%, worst at
                clock feed pads in the spine
    lvs         clean; failed only because the pending row sugarbird_eq:lvs (2 shorts of the
                old final top) had nothing left under it, and the row is removed
    drc         passed: no marker beyond the stock rules in 240 of 1,196 windows
                (224,100 markers in 19 stock rules, not judged)
    record      failed: setup, hold, power (183.87 mW), timed endpoints and wire length are
                more than 2% from runs/signoff.csv, which holds the final top of run
                signoff-top-3; this run was not recorded, since it judges the top before its
                repair round
    passed      lock, size, placement, structure, design, grid, equiv, bench, coverage,
                parasitics, corners, crossings, macros, gatesim (24 of 24), power, constrained,
                exceptions, sdc, rtl, mutants, drc, levels, goals

signoff/pending now describes this layout: the rows for slack, clocks,
electrical and routing are rewritten with these figures, a row for ir is
added, and the lvs row is removed.

Next
----

- The setup misses: put the gate tree's groups and the register groups on a
  common clock path (feeds from the register tree only, or one tree for
  gates and registers), so that the derates on the shared part are credited
  back; the worst path's data takes 887 ps of the 943 ps period.
- Find where the router's clock estimate parts from the extraction once the
  clock has been balanced on it (u_chan_in, 58.9 ps), before trusting it
  for the hold repair; the repair round must then stay at tens of cells.
- Hold the gated subtrees' leaves to the cluster diameter: the worst
  clock-pin slew (144.8 ps at TT) is on a leaf of u_recursion's product_clk
  whose 16 registers span 99.7 um. Trace the IR hot spots among the spine's
  clock buffers.
