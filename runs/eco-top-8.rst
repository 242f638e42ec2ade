Final top: the repair round taken on slack, access vias mended, signed off (runs eco-top-8, access-top-1, signoff-top-10)
=========================================================================================================================

The routed top of run route-top-10 (RTL of 9c9cfb0, configuration of
d389471, tile of run route-tile-7), on this machine with 14 threads.

Why the repair round's database was rejected
--------------------------------------------

The round of run eco-top-7 met setup and hold on its extraction (+5.1 and
+4.1 ps) and its router reported 113 markers, 76 of them shorts on M2 to M6.
Its own check then held it to a limit of 0 markers. Sign-off's routing check
of the database that the round saved found 3 markers (run
routing-eco-top-7), its DRC none beyond the kit's stock cells, and LVS
passed (run signoff-top-9). The DEF of that database shows the nets of the
reported shorts on separate tracks: for example column_data[810] runs on M6
at y = 81.424 um and g_column[3].u_hub/_0125_ at 81.296 and 81.488 um, 32
nm apart edge to edge, where the router reported 16 shorts between them at
y = 81.408 um. ``drt::check_drc`` of the same database in a plain session
reported 675 markers of other kinds (EOL keep-outs and spacings on M2 and
M3; 165 s, 27.8 GB), so it is no stand-in for either count.

So at the top the router's count after the round's incremental route is
reported and not judged (ECO_MARKER_LIMIT = report, flow/stages.mk); the
round is still judged on slack against its input, and sign-off's routing
check and DRC judge the layout. tests/cases/flow/sugarbird_eq_eco_report.tcl
(a result that also loses 5.5 ps of setup) and sugarbird_eq_eco_limit.tcl (a
limit that is neither a count nor ``report``) are its bad inputs.

Repair round again (run eco-top-8)
----------------------------------

``make -f flow/stages.mk LEVEL=sugarbird_eq THREADS=14
build/sugarbird_eq/6_1_eco.odb``, 06:34 to 07:33. Same course as eco-top-7:
one hold call, 128 cells added, 260 nets routed again, DRT-1231 on
g_tile[5].u_sram/row_data[93] SE in the first attempt, then 20 passes::

    293 126 124 115 114 114 114 114 116 112 112 112 112 114 112 112 112 114 113 115 113

::

                            input     result
    router markers             10        113
    worst setup (ps)         -7.5        5.1
    worst hold (ps)          -9.1        4.1
    repair round passed

The saved database is byte for byte the one of run eco-top-7 (cmp), so the
round repeats exactly at 14 threads.

Access vias (run access-top-1)
------------------------------

The three markers of sign-off's routing check are one kind: the scan flip-
flop's SE pin has an M2 shape 36 nm below the row's M2 rail, and the router
reached it with a V2 via right under a VSS stack (V2 to V4 between the rail
and an M5 strap, whose M3 pads are 0.5 um wide); the via's M3 landing ends
14 nm from the pad, under the 18 nm spacing. The router's passes did not
move them. flow/scripts/access_vias.py (new stage 6_final.odb from
6_1_eco.odb at the top) finds every V2 via of a signal net whose M3 landing
lies closer than the M3 spacing to a supply shape, and mends each: it moves
the access column (the via, its M3 segment and the via at the segment's far
end) along the pin to the nearest M3 track where the new shapes keep the
layer's spacing beside a line and the end-to-end spacing at ends and
corners from every other net, the supply and the cells' pins and
obstructions, and lengthens the horizontal segment that the far via sat
on; failing that it reaches the pin by M2 from an M3 segment of the same
net; failing that it narrows the supply stack's V2 and V3 arrays, keeping
their far edge. It fails where none serves, and where the net's pins would
be joined otherwise. Its first version (moves only) stopped on net12105 for
want of a free track, as it should. The stage's report on the round's
database (build/sugarbird_eq/reports/6_2_access_vias.rpt)::

    72141 signal nets read, 3 V2 vias closer than the M3 spacing to a supply shape
    net12105: access via on u_chan_in/write_data[12] SE at (510.993, 112.275) ...
      none of 30 moves of the via kept the rules; the VSS stack's VIA23_1_7_78_78,
      VIA34_1_7_78_78 narrowed to 5 cut columns, shifted -0.078 um away from the via
    net12048: access via on u_result_out/g_place[3].g_layer[7].word[29] SE at
      (262.521, 85.365) ... moved with its column to x = 261.801, the M2 segment lengthened
    net11856: access via on u_recursion/total_carry[14] SE at (208.269, 118.845) ...
      moved with its column to x = 208.125, the M4 segment lengthened
    3 of 3 access vias mended

Two probes with ``signoff run signoff/sugarbird_eq.toml --only routing -D
layout=6_access_probe -j 2 --out build/signoff-probe-access`` on the stage's
output from the same database: the first found one cut short on V3, where
the moved far via of net11856 lay on a V3 via of its own net at (208.125,
119.004); the stage now drops such an exact copy and refuses a cut that
overlaps one of its own net otherwise. The second, on the stage as
committed, found no marker (718 s; the group failed only on its pending row,
which then named nothing). Its database is byte for byte the flow's
6_final.odb of this run.

Narrowing one VSS stack from seven to five cuts on V2 and V3 is the only
change to the grid; IR is judged by sign-off below.

Sign-off of the stage's output (run signoff-top-10, recorded)
-------------------------------------------------------------

``signoff run signoff/sugarbird_eq.toml --record -j 14`` on 6_final.odb
(access vias only) and its GDS, 07:38 to about 07:55: SIGNOFF PASS, 29
groups passed (frozen, antenna, rebuilt, faults and record not
applicable). Setup +5.1 ps (func, SS; g_tile[6].u_tile/sum_data[56] into
g_column[2].u_hub/column_data[84]), hold +4.1 ps (FF; g_column[2] hub into
g_tile[2]'s SRAM row register, an estimate on the SRAM's typical-only
view), +14.1 ps at SS; no slew or capacitance pin over its limit (worst
slew 307 ps at SS); routing check and DRC with no marker beyond the kit's
stock rules (231,790 stock markers in 240 of 1,196 windows, not judged); LVS
clean; IR 1.96% (VDD) and 2.04% (VSS); clock skew 76.8 ps, port skew 43.4 ps,
clock-pin slew 45.4 ps at TT; power 179.55 mW (estimate: SRAMs at their
stated 4 mW). Its hand-off SDCs of both modes at the three corners read
back within 0.01 ps (make handoff-sdc; the tile's six again from the folder
of run signoff-tile-12, and its two bad inputs failed as they should).

Flat timing of that top (scripts/checks.mk, the tiles' and the top's
netlists and parasitics of sign-off's folders) failed in func at the slow
corner: setup -9.0 ps on the same path that sign-off read at +5.1 ps
(g_tile[6] sum_data[56] into g_column[2]'s hub), -7.4 and -5.1 ps on two
more paths out of tiles 6 and 7; the tile's Liberty arc gives the launch
about 14 ps earlier than its flat clock tree and flop. In shift at the fast
corner it read hold -0.1 ps on output bus_out_hi_data[113], where sign-off
reads +16.1 ps at FF; the flat run takes its port budgets from the register
nearest the mean arrival over the tiles' registers too, which was not
looked into further. Skew across each tile boundary was 49.3 to 79.8 ps
(func, slow) against 100 ps.

Threshold swap (run vt-top-1)
-----------------------------

flow/scripts/vt_swap.tcl (stage 6_final.odb from 6_2_access.odb at the
top) gives every RVT cell on a path under 30 ps of setup slack at the slow
corner, hold cells aside, its LVT twin, which has the same outline and
pins, so no wire moves; a swapped cell on a path under 10 ps of hold at
either corner would take its RVT master back. On the flow's extraction of
the access stage's output::

    paths under 30 ps of setup slack at the slow corner: 45 endpoints
    RVT cells on them given their LVT twin: 203; taken back for hold under 10 ps: 0; kept: 203
    worst setup 5.1 ps before, 19.0 ps after; worst hold 4.1 ps before, 4.1 ps after

Its first version extracted the parasitics in its own session and saved
that database: extraction re-encodes every wire and drops the router's
minimum-area patches (net20628 lost its M2 patch, the DEF shrank from 98.7
to 60.3 MB, and the stream warned of 8 joined short-edged M2 paths, the
warning that came with the 8 lost M2 shapes of run signoff-top-8; the
flow's extract.tcl already runs alone for that reason). The stage now reads
the SPEF of the flow's extraction of its input (6_2_access.spef), and also
detaches the wires of a swapped cell's nets across the swap; whether the
swap alone would re-encode them was not tested. Its output's DEF is again
98.7 MB, net20628 keeps its patch, and the stream gives no warning.

Sign-off of the final top (run signoff-top-11, recorded)
--------------------------------------------------------

``signoff run signoff/sugarbird_eq.toml --record -j 14`` on the threshold
stage's 6_final.odb and its GDS, 09:30 to 09:54: SIGNOFF PASS, 29 groups
passed. Setup +19.0 ps (func, SS; g_tile[7].u_tile/sum_data[199] into
g_column[3].u_hub/column_data[231]), +156.0 ps at TT and +221.7 ps at FF;
hold +14.1 ps (SS), +9.5 ps (TT), +4.1 ps (FF; g_column[2] hub into
g_tile[2]'s SRAM row register, an estimate on the SRAM's typical-only
view); worst slew 307 ps at SS against 320; routing check and DRC with no
marker beyond the kit's stock rules (231,790 stock markers in 240 of 1,196
windows, not judged); LVS clean (metal and vias traced to the cells' pins;
SRAMs and tiles as their LEF pins); IR 1.96% (VDD) and 2.04% (VSS); clock
skew 76.8 ps, port skew 43.4 ps, clock-pin slew 45.4 ps at TT; power
179.55 mW (leakage 1.086 mW, 1.085 mW before the swap; estimate, SRAMs at
their stated 4 mW); 68,188 placed cells, 67.5% of the core's free area.

Hand-off SDCs (runs handoff-sdc-top-2 and handoff-sdc-tile-2)
-------------------------------------------------------------

``make handoff-sdc`` from the folders of runs signoff-tile-12 and
signoff-top-11, each file written from sign-off's effective.sdc of its mode
and corner and read back in plain sta against it. All twelve pass at 0.01
ps; at the top (largest difference, worst setup and hold over every
endpoint in ps)::

    func slow      0.0005   18.9929   14.0727
    func typical   0.0005  155.9715    9.5099
    func fast      0.0005  221.7197    4.1110
    shift slow     0.0010 4479.6240   14.0727
    shift typical  0.0010 4629.5352    9.5099
    shift fast     0.0010 4690.8257    4.1110

The four bad inputs (the committed SDC handed off as it stands, and every
-max port delay 50 ps longer, at each level) fail as they should.

Own checks on the final layouts
-------------------------------

``make -k -j2 -f scripts/checks.mk checks``: flat timing passes in func at
the slow corner (setup +3.5 ps, hold +6.3 ps), func fast (hold +2.3 ps)
and shift slow, and misses hold by 0.1 ps in shift at the fast corner on
output bus_out_hi_data[113], whose budget the flat run takes from a tile
register (g_tile[1].u_tile/g_lane[2].u_lane/q_negative[0], early arrival
306.7 ps) that is nearer the mean over all registers than the top's own
reference; sign-off reads +16.1 ps there (row flat_timing of
signoff/pending). Skew within each tile 59.7 ps (slow) and 32.6 ps (fast),
across the tile boundaries 49.3 to 79.8 ps (slow). Outline and cells pass
(top 23,031 LVT, 45,157 RVT, no SLVT), register file and bump feed points
pass. ``scripts/sim.mk``: four-state passes at both levels; scan shift
passes at both levels (top 37 chains of 89 to 3,185 stages) once
tb/sim/clock_gates.sv also models ICGx1_ASAP7_75t_L, which the threshold
swap put on one path (its first run stopped on the missing module). The
floorplan check of 6_final.odb and its damaged case pass and fail as they
should.
