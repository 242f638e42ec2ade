Top on the RTL of 9c9cfb0 routed, repaired and mended by a marker round (runs cts-top-25, groute-top-18, route-top-10, eco-top-7)
===============================================================================================================================

Built from synthesis with ``make -f flow/stages.mk LEVEL=sugarbird_eq
THREADS=14`` at the configuration of d389471 (placement density 0.45, run
place-top-17) on the tile of run route-tile-7, alone on the machine except
where said.

Tree stage (run cts-top-25)
---------------------------

-144.7 ps setup and -88.0 ps hold before the stage's repair, -9.1 ps and
+7.9 ps after it (49 buffers, 1,317 hold buffers; the worst setup path ends
at the clock-gate enable of result data slice 3). 78,720 um2, 67% of the
core's free area.

Global route (run groute-top-18)
--------------------------------

No overflow after 10 extra iterations (19.48% of the tracks, 960,260 um);
at density 0.35 the route had not converged after 55 (run groute-top-17).
Worst setup on the router's estimate -101.7 ps before the stage's repair
(tile 6 into column hub 2), +18.5 ps after it. The route-hold stage
balanced the clock again (299 buffers in two passes), and on the router's
estimate with the clock nets at the extracted figure read -37.7 ps setup
and -30.4 ps hold before its repair and -9.6 ps and +5.5 ps after two
rounds (688 and 1 cells); run groute-top-15 on the RTL of 07375a8 ended at
-147.1 ps and +10.0 ps.

Detailed route (run route-top-10)
---------------------------------

66 min 41 s in the router (01:20 to 02:27), peak 45.3 GB of the machine's
47 GB with 14 threads (30.3 GB in run route-top-9). Markers by round::

    21522 3490 2798 170 39 28 28 11 11 8 8 10

830,851 um of wire. The ten markers left are six M3 spacings between a
signal and VSS, two pin spacings at the die's south edge (cfg_clk against
cfg_rst_n on M7, clk against res_tdata[52] on M5) and two rechecks. On the
flow's extraction the routed top reads -7.5 ps setup and -9.1 ps hold
(-138.9 ps and -21.6 ps in run route-top-9).

Repair round (run eco-top-7)
----------------------------

02:34 to 03:37, peak 29.1 GB. One hold call (127 hold buffers and one slew
buffer, two cells resized), 260 nets routed again. The router stopped on
DRT-1231 before its first pass (g_tile[5].u_sram/row_data[93] SE), the
round removed that net's wires, and the second attempt ran its 20
passes::

    293 126 124 115 114 114 114 114 116 112 112 112 112 114 112 112 112 114 113 115 113

The round's own check rejected the result (6_eco_compare.rpt)::

                        input     result
    router markers         10        113
    worst setup (ps)     -7.5        5.1
    worst hold (ps)      -9.1        4.1

Of the 113 markers, 33 are shorts on M6 and 16 on M5, 15 on M2 and 13 cut
spacings on V4, most of them over SRAM column 2 (x 325 to 375 um, y 75 to
125 um), on a few nets that the round had routed again across the column:
smp_valid[7] in 31 markers, one adder-tree net in 16, one net of hub 3 and
one of hub 2 in 15 each, column_data[810] in 13. The router mends a marker
only inside the guides of the net, which the incremental global route had
laid over the column's M6, so the later passes changed nothing.

Marker round
------------

flow/scripts/eco_markers.tcl (commits after d389471) takes the rejected
round's database, gives the signal nets named in its markers new global
routes (each is disconnected from one pin and connected again, which the
incremental global router counts as a change; nets held as dont_touch
keep their guides) and removes their wires, routes again, and checks the
result against the round's input as the round does. The recipe of the
final database runs it whenever the round leaves a rejected database. In
this build the round had already run and been rejected when the marker
round was written, so the marker round was started by hand on the saved
database (copy kept outside the repository) with the recipe's
environment; the round repeats exactly at 14 threads, so the recipe as
committed runs the same two steps.

The marker round (03:42 to 04:32, peak 29.1 GB) took 113 markers naming 79
signal nets, routed again::

    304 31 27 7 7 4 4 2 2 2 2 2 2 2 2 2 2 2 2 2 2

and its check rejected the result as well (6_eco_markers_compare.rpt)::

                        input     result
    router markers         10          2
    worst setup (ps)     -7.5       -0.3
    worst hold (ps)      -9.1        4.8
    2 router markers left, more than the limit of 0

The two are an M3 spacing between net12105 and VSS (511.0, 112.3 um) and a
pin spacing between cfg_clk and cfg_rst_n on M7 at the die's south edge
(255.4, 0.0 um), which detailed routing had left too. The top therefore
has no final database in this pass.

Sign-off (runs signoff-top-7 and signoff-top-8, not recorded)
-------------------------------------------------------------

signoff-top-7, the routed top before its repair round (``-D
layout=5_3_fill -D gds=5_3_fill -j 4 --out build/signoff-top-7``, 03:17 to
04:21, beside the two rounds; DRC took 3,764 s of it)::

    SIGNOFF FAIL sugarbird_eq (not signed off): 24 passed; failed: routing, ir, clocks, record; open: slack, electrical

Routing: 6 M3 spacings between a signal net and VSS. Clocks (skew 76.0 ps,
clock-pin slew 45.4 ps, port skew 42.8 ps) and IR (2.04%) passed, and
failed only because their pending rows found nothing open (rows removed).
Slack: setup -7.5 ps (2 endpoints, tile 6 into hub 2), hold -9.1 ps (FF, 60
endpoints into the SRAMs). Electrical: 4 slew pins at SS. Record: the
figures differ from those of the older final top in runs/signoff.csv.

signoff-top-8 read the marker round's rejected database and a GDS streamed
from it in the same way (``-D layout=6_eco_markers_rejected -j 10 --out
build/signoff-top-8``, from 04:37). Slack is open on one endpoint (setup
-0.28 ps, tile 6 into hub 2; hold passes), clocks, IR and electrical pass
(the last against a pending row that is then stale), and LVS fails:
``gds/wires: 8 wires, vias or pins of the database are missing from the
GDS``, all on M2, where the stream had warned ``Joining path (or parts of
it) because of short-edged begin or end segments (layer M2)``. Not traced.
Its routing check (1,333 s into the run) reads ``rules/Min_Area/M2: 30573``
and corner spacings on every layer from M2 to M7 (402, 3,297, 904, 285, 7
and 2), with end-of-line and spacing markers besides, on nets such as
bus_data[1007] that neither round routed again; signoff-top-7 found only
the 6 M3 spacings on the routed top before the rounds. Whether the repair
round or the marker round brought them, and why, was not traced.
The run ended (1,753 s)::

    SIGNOFF FAIL sugarbird_eq (not signed off): 24 passed; failed: drc, lvs, electrical, record; open: routing, slack; not applicable: frozen, antenna, rebuilt, faults

DRC, in its 240 windows: rule/M2.S.6 285, rule/M3.S.6 2,195 (corner-to-
corner spacing), rule/V1.M2.EN.2 39,619 (V1 enclosure by M2), rule/V1.S.3
10, besides the 8 missing shapes; electrical failed only on its stale
pending row.

Hand-off SDCs (run handoff-sdc-top-1)
-------------------------------------

``make -f flow/stages.mk LEVEL=sugarbird_eq SIGNOFF_OUT=build/signoff-top-7
handoff-sdc check-handoff-sdc check-handoff-sdc-cases``: the six files were
written, and all six fail the read-back check against the project SDC at
its 0.01 ps tolerance. Every difference is on a port path and on the
pessimistic side: at TT, for example::

    worst slack (ps)                   hand-off        project   difference
    setup, port paths                  146.9267       148.9608      -2.0341
    hold, port paths                     9.0605        10.9076      -1.8470

(up to 2.10 ps at FF; register-to-register slack is equal). The tile's
files agree within 0.01 ps. A likely cause is the common clock path between
the reference register and the port registers, which the timer credits
against a reference pin but not against a number; this was not checked.
Both bad inputs of the check fail as they should.

Probe: the repair round's database at sign-off's routing check (run routing-eco-top-7)
--------------------------------------------------------------------------------------

``signoff run signoff/sugarbird_eq.toml --only routing -D
layout=6_eco_rejected -j 2 --out build/signoff-probe-eco`` on the repair
round's rejected database (113 router markers)::

    OPEN  routing      5 of 6 items passed, 1286 s
            fail rules/Metal_Spacing/M3: 3 ... VSS and net11856 at 208.269 118.824 um, VSS and net12048 at 262.521 85.344 um, VSS and net12105 at 510.993 112.296 um

Sign-off's routing check counts 3 of the round's markers, against 6 on the
routed top before the round, so the thousands of markers of run
signoff-top-8 came with the marker round. The marker round is taken out of
the final database's recipe again (flow/stages.mk); flow/scripts/eco_markers.tcl
stays in the tree as run, outside the build and CI. The repair round's
database is the candidate for the final top: its own check rejects it for
router markers that sign-off's routing check does not count, as at the
tile (ECO_MARKER_LIMIT). A full sign-off of it (run signoff-top-9, ``-D layout=6_eco_rejected -D
gds=6_eco_rejected -j 14 --out build/signoff-top-9``, the GDS streamed as
for signoff-top-7) was started at 05:20. At 644 s of it these had ended::

    PASS  parasitics   3 of 3 items passed, 334 s
    FAIL  electrical   13 of 14 items passed, 335 s
            fail pending/*: nothing fails under the pending row sugarbird_eq:electrical: remove the row
    FAIL  slack        36 of 37 items passed, 340 s
            fail pending/*: nothing fails under the pending row sugarbird_eq:slack: remove the row
    PASS  gatesim      24 of 24 items passed, 414 s
    PASS  lvs          7 of 7 items passed, 644 s

with lock, size, placement, design, structure, grid, bench, equiv, macros,
coverage, crossings, corners and power passing too; IR (739 s) and clocks
(989 s) passed later. Routing, DRC and mutants had not ended when this
record was written.
