Top with the result region in the channel's east half (runs place-top-16, cts-top-18, groute-top-10)
=====================================================================================================

The region of the result stream's output registers, port inverters and
data clock gates (145 cells) was moved off the spine strip of run
groute-top-9 into the east half of the channel between tiles 1 and 2, from
the core's south edge to the spine (flow/scripts/sugarbird_eq_macros.tcl).
``make -f flow/stages.mk LEVEL=sugarbird_eq THREADS=14`` rebuilt the top
from its macros stage on the tile of run signoff-tile-10 (18:10 to 18:54).

Placement and tree
------------------

Detailed placement legalized every cell (the channel's west half took the
port buffers and the register port's cells) and read +1.7 ps setup and
+11.6 ps hold on ideal clocks (repair_design: 203 slew and 4 capacitance
violations, 9 buffers). The four data slices now sit at x 259.6 to
260.0 um, y 2.8 to 27.4 um, beside their ports (x 257 to 262 um at the
south edge), each clock gate among its registers. 401 cells stand in the
3 um band between the lower tile row and the spine (62 of them u_regs).

After the tree: -194.6 ps setup and -92.6 ps hold before repair; 7,299 hold
endpoints and 419 hold buffers; after repair -14.1 ps setup and -10.7 ps
hold (a scan input in u_recursion that the hold repair could not reach),
against -10.4 and +6.9 ps in run cts-top-16.

Global route
------------

No overflow after 18 extra iterations (21.72%), 1,061,908 um (run
groute-top-8: 1,007,183 um; run groute-top-9: 1,106,281 um). Before repair
-383.9 ps on 778 endpoints; after the stage's repair -284.3 ps setup and
-235.3 ps hold on the router's estimate, 1,961 cells resized and 630
buffers.

- Setup: one gate of column 2's hub (g_column[2].u_hub/_3384_, AO22x1)
  takes 479 ps into column_data[106], behind a tile output at 415 ps.
- Hold: the capture clock of column 3's hub (clkbuf_leaf_277_clk_regs) is
  fed by the tree's balance from a net of the macro branch that the tree
  stage's clock-net repair had split with two long-wire buffers
  (u_bus_east_lo/u_gate/max_length13710 and wire13709, at y 62.6 to 62.9 um
  in the band under the spine, 99 um apart), fed in turn from
  clkbuf_leaf_8_clk at the die's south edge in the channel beside tile 3:
  109.7 ps and 195.6 ps on those two buffers at the fast corner, so the hub
  register clocks 640 ps after clk against a tile port launched at 176 ps.

The router's clock estimate
---------------------------

A scratch probe (not committed) set the clock nets' capacitance on M4 to
M7 to the 0.095 fF/um of CTS_CLOCK_WIRE_RC, the figure that the tree was
balanced on, which came from the extraction of an earlier routed top, and
kept the router's estimate for every other net: it wrote both estimates as
SPEF (``estimate_parasitics -global_routing -spef_file``), merged the clock
nets of the second into the first and read the result at both corners.
Reading a SPEF of the clock nets alone drops the estimate of every other
net (67,182 drivers unannotated), which is why the merge is needed. On this
database::

                                   setup      hold
    router's estimate            -284.3    -235.3   ps
    clock nets at 0.095 fF/um    -287.7    -110.8   ps   (2,462 of 3,469 clock nets merged)

    late clock arrival, slow     u_recursion/update_subtract   column 3 hub column_beat
    router's estimate                     622.4 ps                 964.7 ps
    clock nets at 0.095 fF/um             483.8 ps                 540.2 ps

The probe merged only the clock nets whose names carry no escaped
brackets; flow/scripts/spef_merge.py, written after it, merges all of them.
Whether the corrected estimate stands closer to extraction is measured
with compare_parasitics (view global_route_clock) once this database is
routed and extracted.

Routed for measurement
----------------------

The database was routed in detail although it misses timing by far on
either estimate, as in run route-top-5, so that the tree stage's estimate,
the router's and the corrected one can be set against the extraction of
one layout (run route-top-6). It is not a candidate for sign-off.
