Top clock tree with the balanced groups, and its global route
=============================================================

The top's next pass ran from synthesis with the flow of commit 5286988 (the
tile's final views, the balancing of run cts-top-7 trial C in
flow/scripts/clock_balance.tcl, and every macro on a buffered feed), at 14
threads. Placement: run place-top-6 (3_place at 20:47 of the last pass,
made again from the tile's final views). Figures at the tree stage use
placement parasitics with the clock wires at M5 and are read at the slow
corner with the late derate; they are estimates.

Tree and balancing (run cts-top-8)
----------------------------------

Balancing measured 246 groups on clk and set the target at 623.7 ps. Three
passes added 154, 127 and 8 BUFx2 and left 37 groups later than the target
by more than 8 ps. The macros then joined the tree::

    SRAM clock pins against their target     -32.5 to +6.3 ps
    tile clock pins against their target     -19.7 to +45.6 ps (tile 7 +45.6, tile 4 +32.4)
    groups after the macros joined           613.6 to 693.5 ps; 127 later than the target by more than 8 ps

The macros' feeds load the upper nets of the register tree, so that more
groups come out late once they join, and the last pass adds delay only to
early groups. Register arrivals after repair (12,344 core registers,
clkarr2.tcl in a scratch probe)::

    5th / 50th / 95th percentile   613.4 / 628.5 / 643.3 ps
    earliest / latest              603.2 / 694.4 ps
    the 69 clock gates' pins       422.3 to 556.8 ps

Before repair the worst setup slack was -182.3 ps (the enable of SRAM 0's
write-data clock gate, which starts at u_chan_in/hold_valid at the east
end and crosses the die through eight cells, 812 ps, to a gate clocked at
420 ps) and the worst hold slack -154.4 ps (smp_tdata[11] into
u_sample_in/write_word[11], whose leaf drives 24 registers through a
BUFx24 wire repeater and a BUFx8, 150 ps after the upper tree, and
clocks at 700 ps against a port budget counted from a register at 544 ps).

Setup repair resized 592 cells, inserted 143 buffers and cloned 6, and
reached -36.9 ps on its own estimate. Hold repair inserted 2,801 buffers in
one call and stopped with the smp_tdata paths at -79.3 ps. After
legalization::

    worst setup -35.8 ps, total -72.9 ps
    worst hold  -75.0 ps (smp_tdata[11] into u_sample_in/write_word[11])
    design area 78,519 um2, 67% of the core

A second call of hold repair on the same database, in a scratch probe,
found 1,119 endpoints under its margin and took the worst hold slack from
-83.0 ps to +10.0 ps with 2,926 more buffers and no change to setup. The
repair round now calls hold repair again while it gains (commit 65251a2);
the tree stage itself is unchanged in this pass.

Global route (run groute-top-2)
-------------------------------

No overflow on any layer after the extra iterations; 18.15% of the derated
tracks used, 899,536 um of wire::

    Layer  Resource  Demand   Usage   Overflow
    M2      971940   217229   22.35%  0
    M3     1364202   325343   23.85%  0
    M4     1357189   221429   16.32%  0
    M5     1365342   270170   19.79%  0
    M6     1266508   287629   22.71%  0
    M7     1140297    32960    2.89%  0

On global-route parasitics setup stood at -98.4 ps on 560 endpoints.
Repair resized 994 cells (769 to a faster Vt), inserted 273 buffers and
reached -80.4 ps on its estimate; after the incremental route of what it
moved the stage reports::

    worst setup -116.7 ps, total -1,516.5 ps
    worst hold  -84.9 ps (no hold repair at this stage at the top)
    9 pins over the 320 ps slew limit, worst 396.8 ps (place9476/A)

The worst setup path runs from u_adder_tree/tree_data[40] into
u_recursion/g_operand[1].operand[31]: 913 ps of logic (an INVx1 driving
12.5 fF at 163 ps slew out of the adder tree, then 17 cells in the
recursion unit), launched at 675 ps by a late group and captured at 584 ps
through the operand clock gate. The repair round now repairs slew and
capacitance before timing (commit 4a6c94a).
