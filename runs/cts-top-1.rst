Macro clock pins on the top's tree
==================================

The top's tree is built with the SRAM and tile clock pins off the clock net,
and each pin then joins a node of the built tree (flow/scripts/macro_clocks.tcl).
Three trials were run before the top was routed.

The first trial used the placed tile's views. Its candidate nodes were all
outputs of tree buffers, and two tiles and an SRAM joined nets behind clock
gates (clknet_0_g_tile[0].u_sram/row_clk, for one), which would stop their
clocks whenever the feeder's row gate is off. The placed tile's view also
gave its clock pin 886 fF, the whole unbuffered clock net, so a tile pin
read 2,252 ps of wire delay::

    2252.7 2639.8 ^ g_tile[1].u_tile/clk (eq_tile)

Candidates now come from tracing the tree from the clk port through buffers
only, so no macro can land behind a gate, and the top takes the views of
the tile after its tree (clock pin 10.2 fF, insertion 236.1 ps).

The second trial chose each node by arrival plus 0.5 ps a µm of wire. The
tiles' targets were 283.7 ps (the registers' mean of 519.8 ps less the
tile's insertion), but the wire to a node 100 µm away took 91.5 ps where
0.5 ps a µm had allowed 50, and the worst setup path ran from tile 0 into
its column hub::

    91.5  400.8 ^ g_tile[0].u_tile/clk (eq_tile)
    460.7  861.5 v g_tile[0].u_tile/sum_data[96] (eq_tile)
    -157.1   slack (VIOLATED)

The choice now counts 0.9 ps a µm, adds 0.3 ps a µm so that near nodes win,
and runs twice: the second pass measures each pin's arrival with the new
wires and aims the off ones again by their error. The third trial stopped
in that measurement, because arrivals were read before the timer had been
updated (no clock arrives at g_tile[0].u_sram/u_sram/u_macro/clk); the
timer is now updated first.

With the timer updated, the second pass placed the SRAMs within a few ps of
their target (the worst 42.6 ps early), but not the tiles. The tiles' target
lies 236 ps ahead of the registers, and near the outer columns the tree has
no node that early: five tiles stayed 92 to 243 ps late, tile 7 the latest::

    pass 2, g_tile\[7\].u_tile/clk: arrives at 527.1 ps, +243.4 ps from its target

Tiles therefore stay on the clock net while the tree is built. Their Liberty
views carry the insertion delay as max_clock_tree_path (270 ps rising at the
slow corner), which the tree builder balances against the registers. Only the
SRAMs are joined afterwards.

The tree builder did not use that insertion delay: the tiles' clock pins
came out in step with the top's registers, so the tiles' own registers
clocked about 300 ps after them, and tile 7's sums missed their hub by
292 ps before repair::

    79.8  570.7 ^ g_tile[7].u_tile/clk (eq_tile)
    474.8 1045.5 v g_tile[7].u_tile/sum_data[62] (eq_tile)
    -292.0   slack (VIOLATED)

Each tile now gets a chain of BUFx12 buffers about 50 µm apart from an
early node of the ungated tree to its clock pin, with 45 ps taken for each
50 µm when the node is chosen. After the second pass six tiles arrive within
36 ps of their target, tile 4 60 ps and tile 7 97 ps late, for want of an
earlier node near the east end; the SRAMs lie within 30 ps but for SRAM 7
(77 ps early). The worst setup path before repair is then a clock-gate
enable in a feeder (-166.3 ps) rather than a tile boundary.

.. list-table::
   :header-rows: 1

   * - Tile clock pins, error against target (ps)
     - tile 0
     - tile 1
     - tile 2
     - tile 3
     - tile 4
     - tile 5
     - tile 6
     - tile 7
   * - two passes, direct wires
     - +103.8
     - -0.7
     - -1.1
     - +95.2
     - +170.7
     - +92.1
     - -1.1
     - +243.4
   * - two passes, buffered feeds
     - +35.5
     - +16.4
     - +32.3
     - +33.0
     - +59.6
     - -22.8
     - -12.0
     - +96.7

The run with the feeds (cts-top-5) then stopped in hold repair, which had
inserted 13,419 buffers and reached its limit of 20% of the cells::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [ERROR RSZ-0060] Max buffer count reached.

The worst hold path ran from bus_in_lo_valid into u_bus_west_lo at the slow
corner, -175.3 ps before repair. The port's budget counts from the mean
register arrival, and the edge register's clock came 180 ps later, partly
because every gated net's root was a BUFx24 that its ICGx1 drove in 204 ps.
With BUFx4 roots the gate took 36 ps, and a hold repair that reaches its
limit now keeps what it inserted (cts-top-6). The edge registers still
clock late through the tree's long leaf wires to the die edge (136 ps in
the last buffer), which leaves -118.9 ps of hold after 13,417 buffers and
-153.0 ps of setup in the recursion unit. These stand as the top's open
clock-tree items.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup before repair
     - Hold before repair
     - Setup after repair
     - Hold after repair
   * - cts-top-4, tiles balanced by the tree builder
     - -292.0 ps
     - -179.4 ps
     - not run
     - not run
   * - cts-top-5, tile feeds, BUFx24 roots
     - -166.3 ps
     - -175.3 ps
     - -128.5 ps
     - -97.8 ps (stopped at the buffer limit)
   * - cts-top-6, tile feeds, BUFx4 roots
     - -207.3 ps
     - -196.4 ps
     - -153.0 ps
     - -118.9 ps (kept at the buffer limit)
