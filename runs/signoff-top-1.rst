First sign-off run of the top, before its repair round
=====================================================

The repair round of this pass left no database (run eco-top-3), so the
top's first full sign-off run judged the routed and filled top before it
(run route-top-2): ``signoff run signoff/sugarbird_eq.toml -D
layout=5_3_fill -D gds=5_3_fill --record -j 10`` at commit 1cca499, on
5_3_fill.odb and a GDS streamed from it by flow/scripts/stream.py, with
the tile's final views and GDS (run signoff-tile-5).

Three starts before it were stopped by hand. The first ran on a GDS
streamed by hand with the LEFs looked up from the wrong folder, which put
the lower row of tiles 60 um below the die; the layout picture showed it
within two minutes and nothing was judged. The second stopped in
structure on the register port's constant outputs and unread inputs, now
listed with their reason. The third found the tile "not drawn as in its
library" in lvs: the stock stream step had added the tile's via cells to
the top's cells of the same names, which drew 4,730 of the tile's M4
supply-via pads differently (an XOR of the tile cell against its own GDS,
layer by layer). flow/scripts/stream.py now gives a level's own via cells
its name, and the same XOR is empty. The third also found a shift-mode
crossing entry that matched nothing, now removed.

Verdict::

    SIGNOFF FAIL sugarbird_eq (not signed off): 22 passed; failed: gatesim, ir, drc; open: routing, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Checks (seconds from the start of the run)::

    lock         pass   2 of 2 items passed, 0 s
    design       pass   14 of 14 items passed, 76 s
    bench        pass   16 of 16 items passed, 315 s
    coverage     pass   7 of 7 items passed, 512 s
    mutants      pass   2 of 2 items passed, 2174 s
    gatesim      fail   0 of 24 items passed, 579 s
    size         pass   2 of 2 items passed, 54 s
    equiv        pass   6 of 6 items passed, 208 s
    rtl          pass   6 of 6 items passed, 1688 s
    structure    pass   7 of 7 items passed, 126 s
    crossings    pass   7 of 7 items passed, 171 s
    frozen       n/a    0 of 0 items passed, 0 s
    placement    pass   4 of 4 items passed, 114 s
    macros       pass   11 of 11 items passed, 558 s
    grid         pass   7 of 7 items passed, 164 s
    routing      open   5 of 6 items passed, 2280 s
    antenna      n/a    0 of 0 items passed, 45 s
    power        pass   4 of 4 items passed, 704 s
    ir           fail   0 of 2 items passed, 1125 s
    drc          fail   3 of 4 items passed, 3069 s
    lvs          pass   7 of 7 items passed, 906 s
    corners      pass   11 of 11 items passed, 511 s
    parasitics   pass   3 of 3 items passed, 505 s
    slack        open   29 of 36 items passed, 511 s
    clocks       open   14 of 16 items passed, 1549 s
    electrical   open   10 of 13 items passed, 503 s
    sdc          pass   21 of 21 items passed, 1552 s
    constrained  pass   19 of 19 items passed, 1549 s
    exceptions   pass   3 of 3 items passed, 1549 s
    rebuilt      n/a    0 of 0 items passed, 0 s
    levels       pass   1 of 1 items passed, 0 s
    goals        pass   1 of 1 items passed, 0 s
    faults       n/a    0 of 0 items passed, 0 s
    record       n/a    0 of 0 items passed, 0 s

What fails, and why
-------------------

slack
    Setup -82.8 ps (func, SS), u_adder_tree/tree_data[40] into
    u_recursion/g_operand[1].operand[31]: 913 ps of logic, launched by a
    late register group and captured early through the operand clock
    gate; 45 endpoints miss. Hold -28.8 ps (SS), -28.4 ps (TT) and
    -30.9 ps (FF, 537 endpoints): the smp_tdata, chn_data and west bus
    ports into registers whose leaves clock 70 to 80 ps after the register
    that their port budgets count from, and SRAM read data into the
    scheduler's scan inputs. The repair round reached -9.4 ps and +5.0 ps
    on its estimates of the same database (run eco-top-3).
electrical
    12 pins over the 320 ps slew limit (worst 360 ps at
    g_tile[6].u_sram/_366_/A) and 79 ports that meet logic with no
    buffer; the repair round repairs both.
ir
    2.79% on VDD (19.5 mV at SRAM 6) and 2.79% on VSS (19.6 mV inside
    tile 7) against 2.25%, fed at 220 VDD and 160 VSS bump points, with
    each tile at the 12.74 mW of its own run and each SRAM at 4 mW; the
    SRAM figures are estimates.
gatesim
    24 of 48 runs fail, all on power-up state: every test passes from
    the all-ones initial state on both netlists, and from random initial
    states seeds 1 and 2 stop at time 0 on the tile assertion
    sample_beats_apart, which only the tile's registered reset disables,
    and seed 3 stops when the bench finds reg_rdata non-zero with reg_ack
    low in cfg_clk cycle 3 or 4, before the configuration reset has passed
    its synchronizer into the read-data register.
routing (open)
    5 Metal Spacing markers on M3 between VSS and a signal wire, of the
    router's 8 (run route-top-2); the 3 between port pins at the south
    edge pass.
clocks (open)
    Clock-pin slew at the typical corner 131.1 ps against 60 ps at
    u_bus_east_lo/out_valid; 14 of 12,433 register clock pins over. The
    east bus edge registers hang straight on an upper BUFx4 of the tree
    (clkbuf_4_10__f_clk_regs) across a long wire.
drc
    The deck ran on 240 of the die's 1,196 windows and found no marker
    beyond the 19 stock rules (202,490 markers there, not judged). It
    failed only on a stale pending row, written from a sampled deck run on
    the first pass's routed top, whose GCUT, M2, M4 and V1 markers lay
    outside the windows' judged areas or came from the tile's via cells
    drawn over (see above). The row is removed.

gatesim and ir were found in this run, and their pending rows were
written from it while it ran; the run read the pending list when it
started, so it counts them as failed. With the rows as they now stand,
every miss of this run has a pending row: routing, slack, clocks,
electrical, gatesim and ir. Figures of the run are in runs/signoff.csv
(power 177.1 mW with each tile at 12.74 mW and each SRAM at 4 mW, an
estimate; 787,404 um of wire; 58,796 timed endpoints).

The project's own checks on the same layout
-------------------------------------------

Run beside the sign-off run on its netlist and parasitics
(build/signoff/sugarbird_eq/layout and parasitics)::

    floorplan (scripts/check_floorplan.tcl on 5_3_fill.odb)   PASS: tiles, SRAMs, pins, 37 chains
    outline and cells (scripts/checks.mk cells-sugarbird_eq)  PASS: 71,171 cells, 0 SLVT, 21.6% of the free core
    bump feed points (scripts/checks.mk check-bumps)          PASS: the committed feed points match the database
    four-state (scripts/sim.mk)                               PASS: 7 control outputs known in cycles 24 to 500
    scan shift (scripts/sim.mk)                               PASS: 37 chains of 89 to 3,086 stages
    flat timing, func slow                                    setup -82.8 ps, hold -28.8 ps; skew 59.7 ps in each tile,
                                                              41.5 to 87.5 ps across the tile boundaries
    flat timing, func fast                                    hold -23.4 ps; skew 33.6 ps in each tile, at most 71.0 ps across
    flat timing, shift slow                                   setup +2,731.1 ps, hold -28.8 ps; skew as in func
    flat timing, shift fast                                   setup +3,815.9 ps, hold -23.4 ps; skew as in func

Skew within each tile is the same for every copy, since each carries the
tile's own parasitics; the worst pair across a boundary is
g_column[3].u_hub/column_data[19] into g_tile[7].u_tile/sum_data[17].

Second run (run signoff-top-2)
------------------------------

The same command at commit b47d5d1, with the pending rows as above and
-j 15 on an otherwise idle machine::

    SIGNOFF OPEN sugarbird_eq (not signed off): 23 passed; open: gatesim, routing, ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Every check read as in the first run; gatesim and ir now count as open,
and drc passes (no marker beyond the stock rules in its 240 windows).
