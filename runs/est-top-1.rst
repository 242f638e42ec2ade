Parasitic estimates against the extraction at the top
=====================================================

The top's repair round (run eco-top-4) needed 1,826 hold buffers and 5,629
rerouted nets on the extracted parasitics of the routed top, so the
estimates that the tree and global-route stages repair on were compared
with that extraction, endpoint by endpoint and net by net.

What was run
------------

All figures come from one build: flow of commits 5286988 and 6437b84, tile
views of run signoff-tile-5. flow/scripts/compare_parasitics.tcl (commit
fb4b9bc and later) opened each database as the stages do
(``open_stage_corners``, both corners in one session, the flow's
constraints with scan_en free) at 2 threads and wrote the worst setup and
hold path of every endpoint at each corner, the clock arrival at every
register and macro clock pin, and the wire capacitance and worst wire delay
of every net. flow/scripts/compare_parasitics.py joined the tables.
``make -f flow/stages.mk LEVEL=sugarbird_eq THREADS=2 compare_parasitics``
with OUT on links to the same databases ran the three sessions and the two
joins in 12 minutes and gave the same figures.

.. list-table::
   :header-rows: 1

   * - Name
     - Database
     - Parasitics
   * - global route
     - 5_1_route.odb (run groute-top-2)
     - ``estimate_parasitics -global_routing`` on the guides kept in the
       database, after the platform's layer RC, as global_route.tcl
   * - placement
     - 5_1_route.odb
     - ``set_wire_rc -clock -layer M5``, ``-signal -layer M3``,
       ``estimate_parasitics -placement``, as clock_tree.tcl
   * - extracted
     - 5_3_fill.odb (run route-top-2)
     - 5_3_fill.spef of flow/scripts/extract.tcl, ``read_spef`` at each
       corner

The guides are stored in the database, so the global-route estimate needed
no new global route. Both estimates ran on 5_1_route.odb because its
netlist is that of the filled database without fillers, so every endpoint
and net joins. Each table reproduces its stage's own figures::

    global route   worst slack max -116.7   worst slack min -84.9   (as the groute-top-2 log)
    extracted      worst slack max -82.8    worst slack min -36.6   (as "extracted:" in eco-top-4)
    Found 415 unannotated drivers.

The 415 unannotated drivers have no loads: 377 clkload cells of the tree,
16 unused reg_wdata bits, 12 unused tile outputs and 10 cell outputs.
Routed length by layer came from flow/scripts/net_layers.py (wires of
5_3_fill.odb, guides of 5_1_route.odb), and capacitance and resistance a
micron of each layer from flow/scripts/layer_rc_fit.py on the routed
lengths and the SPEF.

Slack against the extraction
----------------------------

Estimate minus extracted slack, in ps, over the 41,908 setup and 41,900
hold endpoints (positive where the estimate is optimistic):

.. list-table::
   :header-rows: 1

   * - Check, corner
     - global route: median / 5th / 95th percentile / worst
     - placement: median / 5th / 95th percentile / worst
   * - setup, slow
     - -8.5 / -68.6 / 9.2 / -148.0 and +63.4
     - -0.4 / -40.3 / 28.5 / -154.4 and +180.6
   * - setup, fast
     - -4.9 / -49.5 / 4.9 / -82.5 and +59.3
     - -0.5 / -42.0 / 22.9 / -135.0 and +121.5
   * - hold, slow
     - 4.8 / -13.3 / 95.0 / -75.6 and +151.6
     - 0.9 / -17.4 / 60.0 / -108.6 and +141.0
   * - hold, fast
     - 2.3 / -7.4 / 63.1 / -57.1 and +93.1
     - 0.5 / -10.8 / 48.4 / -51.8 and +120.8

The global-route estimate is pessimistic for setup almost everywhere. On
the 46 endpoints that fail setup after extraction (19 in u_recursion, 16 in
u_adder_tree, 10 in the hubs) it is within a median of 3.6 ps, and 32 of
them stood under the 10 ps setup margin. The placement estimate saw 3 of
them. It is optimistic by up to 180 ps on paths into the pair_data
registers of u_adder_tree, where the global-route estimate is not; the
cause was not examined.

Where the hold misses come from
-------------------------------

795 endpoints are under the repair round's 5 ps margin at either corner on
the extraction (the round found 796). 620 of them were already under it on
the global-route estimate, and 594 under the tree stage's 10 ps margin on
the placement estimate. They were left because the tree stage's hold repair
stopped at -75.0 ps (run cts-top-8) and the global-route stage repairs no
hold at the top (ROUTE_HOLD_REPAIR = 0). Among them are every west bus edge
register (258) and the channel port registers (130), which miss on their
port budgets under any parasitics.

.. list-table::
   :header-rows: 1

   * - Group
     - under 5 ps, extracted
     - under 5 ps, global route
     - extracted only
   * - u_chan_in
     - 130
     - 134
     - 1
   * - u_bus_west_hi and u_bus_west_lo
     - 258
     - 259
     - 0
   * - u_result_out
     - 97
     - 11
     - 90
   * - u_sample_in
     - 82
     - 80
     - 6
   * - SRAM feeders (g_tile[*].u_sram)
     - 70
     - 47
     - 29
   * - hubs
     - 58
     - 61
     - 21
   * - other
     - 100
     - 120
     - 28
   * - all
     - 795
     - 712
     - 175

The 175 that only the extraction shows are scan hops: 147 end on SI pins,
and 184 of their 189 failing checks start at a scan flop's QN. On those
184 the slack error (median 9.8 ps) is clock skew. The estimate puts the
launch clock later than the capture clock by a median 9.5 ps more than the
extraction does (75th percentile 15.6 ps, worst 42.2 ps), while the data
path is 2.2 ps pessimistic.

Clock arrival
-------------

At the slow corner the global-route estimate puts the late clock arrival at
the registers 93.6 ps after the extracted one (5th to 95th percentile 73.5
to 119.1 ps), and 44.5 ps at the fast corner. The error differs by branch,
and the group medians span 41.0 ps at slow and 24.3 ps at fast:

.. list-table::
   :header-rows: 1

   * - Group
     - extracted late arrival, slow
     - estimate minus extracted, slow
     - estimate minus extracted, fast
   * - tile clock pins
     - 325.8 ps
     - 72.7 ps
     - 36.2 ps
   * - u_result_out
     - 582.3 ps
     - 78.9 ps
     - 39.2 ps
   * - SRAM feeders
     - 565.2 ps
     - 84.6 ps
     - 40.6 ps
   * - u_recursion
     - 558.9 ps
     - 89.5 ps
     - 43.8 ps
   * - u_bus_west_lo
     - 538.7 ps
     - 111.4 ps
     - 58.4 ps
   * - u_sample_in
     - 532.1 ps
     - 117.9 ps
     - 60.4 ps

The clock paths (``report_checks -format full_clock_expanded`` in both
sessions) show where it builds up. About 35 ps is common: the port net clk
(125 um of M4 and M5 from the south edge, driven by the constraint's BUFx2)
is estimated at 23.2 fF against 13.4 fF extracted, which makes 30 to 36 ps
of its delay. Along the register tree (delaybuf_29, clkbuf_0_clk_regs down
to its leaves) each stage then adds 3 to 12 ps, mostly about 5 ps, to 99 to
131 ps at u_sample_in and the west edge. The macro branch that feeds the
clock gates of u_result_out and the SRAM feeders adds 15 ps at clkbuf_0_clk
and almost nothing after it (62 ps at u_result_out's registers). The register tree's nets run on M4
and M5 and extract at 0.08 to 0.11 fF/um, against the kit's 0.189 and
0.172, while the macro branch's long nets run on M6 and extract close to
their estimate::

    net                          routed              estimate   extracted
    clknet_3_0_0_clk_regs         46 um, M4 and M5     8.5 fF     3.7 fF
    clknet_4_1__leaf_clk_regs    142 um, M4 and M5    26.7 fF    14.8 fF
    net12506 (wire12512)         153 um, M4 to M6     27.9 fF    15.0 fF
    clknet_1_1_0_clk              51 um, mostly M6     9.0 fF     7.8 fF
    net12505 (max_length12511)   109 um, mostly M6    19.3 fF    18.4 fF

Hold checks between a register launched from the register tree and one
clocked from the macro branch are therefore optimistic in the estimate,
which is the case of the scan hops above.

Wire capacitance
----------------

Guides and wires agree in length (781,689 against 787,178 um) and in their
split across layers, so the capacitance error is a matter of farads a
micron. Fitted over all nets, the extraction gives (layer_rc_fit.py, total
capacitance with coupling):

.. list-table::
   :header-rows: 1

   * - fF/um
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - platform (setRC.tcl)
     - 0.185
     - 0.154
     - 0.189
     - 0.172
     - 0.176
     - 0.147
   * - extracted, signal nets
     - 0.143
     - 0.140
     - 0.181
     - 0.155
     - 0.164
     - 0.149
   * - extracted, clock nets
     - 0.125
     - 0.149
     - 0.142
     - 0.132
     - 0.170
     - 0.197

The fit hides a wide spread. On the 4,993 nets with at least 50 um of wire
the extraction ranges from 0.107 to 0.217 fF/um (5th to 95th percentile),
and the estimate from 0.80 to 1.67 times the extracted value. Wires over
the SRAMs and tiles extract at 0.135 fF/um against 0.166 elsewhere; the
macros are abstracts without wires in the top's extraction, which is the
likely cause. Nets with a bounding box under 1 um (24,513 of them) are
estimated at 2.4 times their extracted capacitance, 0.13 fF more a net.
The 148 clock nets with the tree's non-default rule are estimated at 1.53
times their extraction, all clock nets at 1.32 times and signal nets at
1.18 times.

Corrections tried
-----------------

Each trial read a file of ``set_layer_rc`` lines after the platform's
(RC_CORRECTION) and estimated the global-route parasitics of 5_1_route.odb
again. Only the layers named changed; the resistance stayed at the
platform's value unless stated.

.. list-table::
   :header-rows: 1

   * - Global-route estimate
     - setup, slow: median / 5th pct
     - hold 95th pct: slow / fast
     - clock error, slow: median / spread of groups
     - worst setup (extracted -82.8)
     - hold misses hidden (of 795)
     - setup failures under 10 ps (of 46)
   * - platform RC (the flow)
     - -8.5 / -68.6
     - 95.0 / 63.1
     - 93.6 / 41.0
     - -116.7
     - 175
     - 32
   * - fitted C, M2 to M7
     - -2.9 / -41.6
     - 58.5 / 40.1
     - 70.0 / 40.4
     - -83.3
     - 177
     - 18
   * - fitted C and R, M2 to M7
     - -0.9 / -32.6
     - 35.8 / 18.5
     - 65.5 / 41.8
     - -79.6
     - 184
     - 18
   * - fitted C, M4 to M6 at the clock's values
     - -2.9 / -45.3
     - 50.6 / 36.5
     - 38.2 / 38.0
     - -72.8
     - 135
     - 18
   * - M4 0.142 and M5 0.132 only
     - -7.3 / -87.9
     - 86.8 / 60.3
     - 39.1 / 38.8
     - -95.8
     - 157
     - 19

The fitted values halve the spread of the error and bring the worst setup
slack within 0.5 ps of the extraction, but the gain lies on endpoints with
room to spare. On the 46 endpoints that fail setup after extraction the
estimate turns optimistic by a median 35.6 ps (fitted C) and the stage's
repair would have seen 18 of them instead of 32. The fitted resistance also
moves the wire delay of nets with a bounding box over 50 um from 0.91 to
0.94 of the extracted value to 0.75 to 0.79, so it is not used. None of the trials narrows the spread of the
clock error between groups below 38 ps, since the register tree's M4 and
M5 wires extract at half the layers' mean. A layer value cannot reach the
skew that hides the scan hops.

Proposed changes
----------------

1. Hold repair at the tree stage must run until it stops gaining, as the
   repair round's does (eco.tcl). With the present 10 ps HOLD_MARGIN it
   would have taken 594 of the 795 endpoints before routing. A margin of
   15 ps would take 729 of them, but puts 5,734 endpoints under the
   margin on the placement estimate instead of 1,007, so HOLD_MARGIN stays
   at 10 ps and the repair round keeps the scan hops (about 200
   endpoints).
2. The global-route stage's setup repair takes a margin of 20 ps, in a
   variable of its own, since the tree stage shares SETUP_MARGIN (10 ps).
   On the global-route estimate 41 of the 46 endpoints that fail after
   extraction lie under 20 ps (32 under 10 ps), with 337 endpoints under
   the margin instead of 156. The tree stage gains nothing from a larger
   margin, because the placement estimate sees 8 of the 46 even at 20 ps.
3. The platform's layer RC stays as it is for the global-route estimate.
   The corrected values are kept here as figures, not as a change.

The clock's skew error would be better met at its source: the register
tree's upper nets are estimated at up to twice their extraction, so the
tree stage balances them against the macro branch with that error built
in. This was not tried.

Not checked
-----------

The comparison rests on one build and on OpenROAD's own extraction, which
is also the one that sign-off reads. The tile and SRAM abstracts carry no
wires, so the extracted capacitance over them is low and so is every figure
above that rests on it. The SRAM's timing is its typical-only model, so
the slack figures that involve SRAM pins are estimates. 4_cts.odb was not
compared, because its netlist lacks the global-route stage's repairs. None
of the proposals was run through the flow, so the buffer counts that they
would give are not known. The table check inside compare_parasitics.tcl
(worst slack of the table against the timer at each corner) passed in every
session and was not seen to fail. The join was seen to fail on tables of
two script versions and on a table still being written::

    nets: 929 keys in one table only, for example [('bus_in_hi_data[0]',), ...]
    .../ext/nets.tsv, line 14013: 6 fields, not 9
