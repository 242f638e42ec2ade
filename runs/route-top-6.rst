Top of run groute-top-10 routed, extracted and set against its estimates (runs route-top-6, signoff-top-route6)
=============================================================================================================

``make -f flow/stages.mk LEVEL=sugarbird_eq THREADS=14
build/sugarbird_eq/5_3_fill.spef`` routed the global-route database of run
groute-top-10 (commit 0375441, tile of run signoff-tile-10) in detail, then
filled and extracted it. It was routed for measurement only: its
global-route estimate read -284.3 ps setup and -235.3 ps hold. The repair
round was not run.

Detailed routing
----------------

12 rounds in 52 min 44 s, peak 30.3 GB (DRT-0267), 14 threads, alone on the
machine::

    round      0     1     2    3   4   5   6  7  8  9 10 11
    markers 20019  2652  1960  147  24  18  19  8  8  7  7  7

918,916 um of wire and 700,895 vias; the 7 markers left are Metal
Spacing (5_2_route_drc.rpt). Run route-top-5 took 1 h 58 min for the same
12 rounds.

Sign-off before the repair round
--------------------------------

``signoff run signoff/sugarbird_eq.toml -D layout=5_3_fill --only
slack,clocks,electrical,corners,parasitics,routing,levels,placement -j 6
--out build/signoff-top-route6`` (SIGNOFF PARTIAL, not a sign-off):
placement, parasitics, corners and levels pass; slack, clocks, electrical
and routing are open.

- setup -256.1 ps (func, SS; 85 endpoints), g_tile[6].u_tile/sum_data[97]
  into g_column[2].u_hub/column_data[106]; -31.6 ps at TT (1 endpoint).
- hold -248.3, -254.6 and -253.7 ps at SS, TT and FF (482, 992 and 1,710
  endpoints), g_tile[3].u_tile/sum_beat into g_column[3].u_hub/column_beat.
- electrical: 184 slew pins over 320 ps at SS (worst 1.254 ns at
  g_tile[6].u_sram/_368_/Y) and 8 capacitance pins over 46.08 fF.
- clocks: port skew 350.8 ps at SS against 47.15 ps (21 of 832 port
  registers over, u_bus_east_lo/out_valid clocked at 902.6 ps against a mean
  of 551.9 ps); clock-pin slew 261.8 ps at TT on 44 of 12,814 pins.
- routing: 4 M3 spacing errors between VSS and signal nets.

Estimates against the extraction
--------------------------------

``make -f flow/stages.mk LEVEL=sugarbird_eq THREADS=8 compare_parasitics``
(commit 0375441) ran five sessions: the extraction, the placement estimate
on 4_cts.odb (view tree, joined on the endpoints and nets that both
netlists hold; 667 nets only in the routed one), the placement estimate on
5_1_route.odb, the router's estimate, and the router's estimate with the
clock nets at 0.095 fF/um (global_route_clock). Estimate minus extracted,
in ps, at the slow corner::

    view                 setup median  p5      p95    hold median  p5      p95    late clock arrival, median (group medians' range)
    tree                     -1.0    -102.7   60.5       -0.5    -49.7   76.4     -57.5 (88.7)
    placement                -0.9    -101.4   62.1       -0.3    -48.6   76.1     -55.3 (90.8)
    global_route            -13.7     -79.8    9.4        5.6    -16.9   79.3     +54.6 (38.1)
    global_route_clock       -5.7    -109.1   27.8        6.2    -17.1   77.0     -52.2 (42.7)

    endpoints under the 5 ps hold margin    extracted   tree   global_route   global_route_clock
                                                 1968      3           2065                  907

The tree stage balanced the clock and repaired hold on an estimate that
puts the clock 57.5 ps early, and the error differs by group (u_adder_tree
-135.1 ps, u_bus_east_hi -111.6 ps, the hubs -66.1 ps, the west bus edges
-48 to -52 ps, the tile pins -34.7 ps), so the registers that it saw
balanced are up to about 100 ps apart on extraction: the tree stage saw 3
endpoints under the hold margin and the extraction 1,968. Its wire
figure for the clock (CTS_CLOCK_WIRE_RC, 0.095 fF/um from run est-top-1)
is too low for this layout: flow/scripts/net_layers.py and
flow/scripts/layer_rc_fit.py on the routed database and its SPEF give the
clock nets 0.139 to 0.200 fF/um on M4 to M7 (0.152 fF/um over their
60,885 um of wire and 9,232 fF), with 38% of the clock wire on M2 and M3
at about 31 ohm/um. The long clock nets (50 to 200 um of pins' half
perimeter) extract at 1.6 to 1.8 times the tree's estimate.

The router's estimate puts the clock 54.6 ps late instead, with a smaller
spread between groups (38.1 ps), and the corrected view at 0.095 fF/um
swings it to 52.2 ps early. Neither estimate of the global-route stage
matches the extraction's clock; the router's is the closer of the two for
hold (2,065 endpoints under the margin against 1,968 extracted, 412 of
these seen only on the extraction).

Fix committed after it
----------------------

CTS_CLOCK_WIRE_RC is 0.0224 kohm/um and 0.152 fF/um, the layer-weighted
resistance and the capacitance of this extraction's clock nets, so that the
balance and the tree stage's hold repair see the clock that the extraction
shows. Trial with the corrected figure (runs cts-top-19, groute-top-11)
---------------------------------------------------------------

``make -f flow/stages.mk LEVEL=sugarbird_eq OUT=build/top_rc THREADS=12``
rebuilt the top from synthesis with the new figure (commit b79b191's
config; 12 threads beside CI, so not at the pinned count). Placement came
out as in run place-top-16 (+1.7 / +11.6 ps, 77,259 um2), since the figure
acts from the tree's balance on.

- Tree: before repair -196.2 ps setup and -123.5 ps hold (run cts-top-18:
  -194.6 and -92.6); 135 late groups got feeds of their own (28 before);
  after repair -1.1 ps setup and +5.0 ps hold, with 149 hold buffers (419
  before) and 7,401 hold endpoints found before repair.
- Global route: no overflow after 13 extra iterations (20.87%),
  1,022,100 um; before repair -214.4 ps on 816 endpoints; after the stage's
  repair -122.5 ps setup (u_recursion scale_sum into update_step) and
  -137.2 ps hold on the router's estimate, against -284.3 and -235.3 ps in
  run groute-top-10. The router's estimate is itself about 55 ps late on
  the clock (above), so these figures are not extraction's.
- The worst hold path ends at a register of u_result_out's place 1, layer
  5, whose clock gate is fed (clkfeed_..._g_layer_5_u_gate_u_icg_345, one
  stage at 100.3 ps) from clkbuf_leaf_7_clk behind wire13712, a long-wire
  buffer that the tree stage's clock-net repair put into the macro branch:
  the same pattern as the hold path of run groute-top-10.

Routed for measurement (run route-top-7)
----------------------------------------

After the landing above, the database of run groute-top-11 was routed,
filled and extracted by the stage scripts called directly (make would have
rebuilt it from synthesis, since config.mk had since changed in its
comments only), 14 threads, alone: 12 rounds in 43 min 34 s, peak
32.5 GB, 891,555 um, 3 Metal Spacing markers::

    markers 18982 2679 1865 126 43 23 22 22 7 3 3 3

Then ``make -f flow/stages.mk LEVEL=sugarbird_eq OUT=build/top_rc THREADS=8
compare_parasitics``. On extraction setup is -101.5 ps and hold -111.7 ps,
with 1,466 endpoints under the 5 ps hold margin (route-top-6: -256.1 ps,
-253.7 ps and 1,968). The tree stage's clock nets now extract at their
estimate (capacitance over extracted 0.87 to 1.00 in every length class),
and its clock estimate is 21.7 ps late at the median, but the group
medians spread over 152.9 ps: u_bus_east_lo's registers clock at 783.5 ps
on extraction, 104.6 ps later than the tree stage saw, and u_sample_in's
48.3 ps earlier. Without u_bus_east_lo the spread is 80.8 ps. The tree
stage still sees 11 endpoints under the margin where extraction has 1,466,
so one figure for all clock nets does not close the hold class; the
branches that part (the east bus edge's, and the feeds behind the tree's
long-wire buffers) are the next to read.
