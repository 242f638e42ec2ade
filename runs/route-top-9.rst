Top built again from its placement and routed (runs groute-top-15, route-top-9, eco-top-6)
==========================================================================================

Built in a second folder (build/top_b) from the placement of run
cts-top-22 (commit 7b0dea6, the same placement as the level's build before
it), with CTS_FEED_TREE empty on make's command line, which is the level's
configuration of commit 5c309cc in every line that these stages read; 14
threads for every stage. Its tree stage is in runs/groute-top-14.rst.

Global route (run groute-top-15)
--------------------------------

No overflow after 17 extra iterations (21.60% of tracks, 1,056,547 um).
On the router's estimate the worst setup slack was -382.0 ps before the
stage's repair and -74.3 ps after it, hold -151.8 ps (the stage repairs
setup only).

Balance, repair and reroute after global route (flow/scripts/route_hold.tcl)
----------------------------------------------------------------------------

The stage now repairs in two rounds, each slew and capacitance, setup and
hold on the router's estimate with the clock nets at the extracted figure,
then the changed nets routed again (commit 14ee916). From the log::

    balance: groups 583.7 to 751.8 ps before, 670.0 to 719.7 ps after four passes (target 689.0 ps)
    after the balance                         setup -147.1 ps   hold -95.0 ps
    round 1, after slew and setup repair      setup  -42.0 ps   hold -95.0 ps
    round 1, after hold repair                                   hold +10.0 ps   (1,635 endpoints, 1,552 hold buffers; 1,670 cells added)
    round 1, rerouted                         setup -159.8 ps   hold  +9.7 ps
    round 2, after slew and setup repair      setup  -38.8 ps
    round 2, rerouted                         setup -147.1 ps   hold +10.0 ps   (22 cells added)

The second round gains nothing, for the reason read in the worst path and
in the slew report: the nets that part from the placement estimate are not
the ones that the repair changes. The worst path (tile 6's sum_data[84]
into g_column[2].u_hub/column_data[104], -147.1 ps; 87 endpoints below
zero, TNS -1,060.4 ps, the next at -144.9 and -74.3 ps) has one XOR2x2 of
hub 2 at 384.3 um driving an AO22x1 of the same hub at 312.4 um (y 69.9
and 70.2 um) over 55.6 fF at 344.5 ps of slew, and the AO22x1 then takes
367.0 ps. The 125 pins over the slew limit after each round are the same
pins with the same figures, up to 1,170 ps (u_adder_tree/place10034/A on
column_data[820]), and they stood there after the global-route stage too
(1,259 ps). Each is a net of two to four pins along the 11 um band between
the lower tile row and the SRAMs (y 60.5 to 71.5 um), 53 to 75 um of
half perimeter, whose guides lie mostly on M2 and M3 and add up to 360 to
400 um: the adder tree (x 319 to 325 um) and hubs 2 and 3 (x 375 to 397
um) exchange their data along that band. Slew and setup repair judge the
nets they change on the placement estimate, which does not see the
router's length, so they leave these nets as they are, or change them and
find them as long again after the reroute.

Detailed routing (run route-top-9)
----------------------------------

From the database of the stage above, 14 threads, alone on the machine:
45 min 10 s in the router (07:25 to 08:11), peak 30.3 GB. Markers by
round::

    19969 2932 2128 153 50 29 27 27 4 4 4 1 1

One marker left after its 13 rounds. On the flow's extraction (fill and
extraction, then the repair round's own first reading) the routed top
reads setup -138.9 ps and hold -21.6 ps, against -111.8 ps and -53.1 ps in
run route-top-8.

Estimate against extraction on this build (``make -f flow/stages.mk
compare_parasitics``, 4 threads beside the repair round; the views of
flow/scripts/compare_parasitics.py, endpoint slack and clock arrival,
estimate minus extracted)::

    view                   worst setup est / ext   worst hold est / ext   hold endpoints under 5 ps est / ext   clock late, median SS   group medians apart
    tree (placement)         -17.4 / -138.9            +7.2 / -21.6              0 / 367                          -55.7 ps               33.5 ps
    global_route            -135.6 / -138.9            -4.3 / -21.6             75 / 367                          +62.3 ps               30.1 ps
    global_route_clock      -147.1 / -138.9            +9.1 / -21.6              0 / 367                          +20.0 ps               35.1 ps

The router's estimate with the clock nets at the extracted figure, on
which the stage after global routing balanced and repaired, now runs the
clock 20.0 ps late at the slow corner (median; 18.1 ps in run route-top-8)
with the group medians 35.1 ps apart (60.7 ps in run route-top-8): u_recursion
+12.8 ps, u_adder_tree +10.2 ps, u_chan_in +7.3 ps, u_sample_in +31.3 ps,
u_bus_west_hi +42.4 ps, u_regs +40.8 ps. The extraction finds 367 hold
endpoints under the 5 ps margin (1,262 in run route-top-8): u_recursion 117,
SRAM pins 94, u_adder_tree 54, u_result_out 30, the hubs 24. The clock
nets' capacitance, estimate over extraction, again falls with their length,
as in run route-top-8::

    half perimeter (um)    0-5    5-10   10-20   20-50   50-100   100-200
    clock nets            1905     257     475     475      218        10
    capacitance ratio    1.397   1.225   1.216   1.093    1.053    1.107

The short nets are mostly the balance's and the feeds' chains of BUFx2
pads, which the balance adds to early groups, so a group that took more
pads arrives earlier on the extraction than on the estimate that it was
balanced on. The one figure of CTS_CLOCK_WIRE_RC for every clock net is
the next correction to make: a capacitance a micron by net length, or the
extraction's own figure for the short nets, in router_clock_spef
(flow/scripts/router_estimate.tcl). Not made in this pass.

Repair round (run eco-top-6)
----------------------------

``make ... gds handoff`` from the routed and filled database, 14 threads
(08:13 to 08:50, peak 28.1 GB). Slew repair 7 buffers in 62 nets and 9
resized; setup repair found 25 endpoints (7 resized, 29 pin swaps) and did
not move the worst slack; one hold call, 368 endpoints and 362 hold
buffers, -21.6 ps to +5.0 ps on extraction; one port buffer
(smp_tuser[0]). In all 370 cells added and 16 resized, 777 nets routed
again: a third of the cells and of the nets of run eco-top-5 (1,236 and
2,598). Rerouting stopped once on DRT-1231 (u_result_out
g_place[0].g_layer[2].word[30] D, before its first pass), and the second
attempt ran its 20 passes::

    pass     0    1    2    3    4 to 20
    markers 1256  481  465  452  452

from pass 3 on the router changed nothing. Of the 452 markers 277 are
shorts and 123 end-of-line keep-outs between two signal nets, on M2 (209),
M3 (91), M6 (71) and M4 (63), spread over the spine between x 150 and 400
um. The round's own check rejected the result, as it is meant to
(6_eco_compare.rpt)::

                        input     result
    router markers          1        452
    worst setup (ps)   -138.9     -136.6
    worst hold (ps)     -21.6       +0.9

So the round's repair is now near a touch-up for hold (362 cells against
1,202), and its extraction meets hold; what stops it is the rerouting,
whose later passes stall on the markers that the first passes leave.

Probe: routing the rejected round again from its guides
-------------------------------------------------------

A scratch script read the round's rejected database (6_eco_rejected.odb)
and called detailed_route on the whole block with the round's options (20
passes, 14 threads; 08:51 to 09:03, beside a sign-off run at four jobs).
The router took every net again from its guides (track assignment of all
537,530 wires), and stopped in its first pass at 60% with DRT-1231 on the
same pin as the round's first attempt,
u_result_out/g_place[0].g_layer[2].word[30]$_DFF_P_/D. In the round, the
second attempt passed that pin once its net's wires were removed; the
probe's database also holds the round's fill cells. Why the pin loses its
access points was not traced. Not a stage of
the flow; nothing of it is used.

Probe: clock capacitance by net length (run est-top-2)
------------------------------------------------------

router_clock_spef (flow/scripts/router_estimate.tcl) now takes
CTS_CLOCK_CAP_SCALE, pairs of a half perimeter and a scale, and scales each
clock net's capacitance by its length when it merges the estimate
(flow/scripts/spef_merge.py); empty, as the level's configuration leaves
it, every scale is 1 and the merged files are byte for byte those of the
script before (checked on this build's fast-corner files). The
global_route_clock view of compare_parasitics was run again on this
build's 5_1_route.odb against the same extraction, with the scales that
invert the ratios above (``CTS_CLOCK_CAP_SCALE="5:0.716 10:0.816 20:0.822
50:0.915 100:0.950"`` in the environment, 8 threads)::

                                           one figure    by length
    clock-net capacitance, 0-5 um nets        1.397         1.006    (estimate over extraction)
    wire delay, 0-5 um nets                   1.472         1.420
    clock late at SS, median                 +20.0 ps       +3.7 ps
    clock late at FF, median                  +9.4 ps       +1.4 ps
    group medians apart, SS / FF          35.1 / 28.0   35.7 / 29.7 ps
    hold endpoints under 5 ps, est / ext      0 / 367       0 / 367
    worst setup, estimate / extracted   -147.1 / -138.9  -155.3 / -138.9 ps

The scales put the estimate's clock on the extraction's at the median, but
leave the groups as far apart as before, and the hold endpoints that the
extraction finds are still not seen: what parts the groups is not the
clock nets' capacitance. The short nets' wire delay stays 1.42 times the
extracted with their capacitance matched, so their resistance (vias and
the layers that the estimate assigns) is the next thing to compare. The
setting stays empty in the level's configuration.
