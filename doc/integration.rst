Integration
===========

sugarbird_eq is delivered as one hard block of 517.698 by 227.070 µm (see
:doc:`plan`, Floorplan) with its eight eq_tile partitions and eight SRAMs
inside. It needs a core clock, a configuration clock, two resets, the four
streams and the register port of :doc:`interface`, and supply from bumps over
its M8 and M9 mesh.

Clocks and resets
-----------------

clk carries core_clk (943 ps) and cfg_clk the configuration clock (5 ns),
which is asynchronous to clk. In scan shift both
are driven at 10 ns with scan_en high. Both pins are on the south edge and
the block's clock trees start there.

Both resets are synchronized inside the block and act synchronously, so each
clock must run while its reset is asserted. Hold each reset low for at least
four cycles of its own clock. Either reset may be asserted alone at any time,
with the effects given in :doc:`interface` (Resets). After a core reset alone
every block of the channel store must be loaded again, and after a
configuration reset alone the settings must be written again.

Power-up
--------

1. Start clk and cfg_clk, and assert rst_n and cfg_rst_n.
2. Hold bus_in_lo_valid and bus_in_hi_valid low for at least 10 cycles of
   clk to flush the bus stages, which have no reset. This can overlap the
   resets.
3. Release both resets, in either order.
4. Load every one of the 32 blocks with a full update of 64 beats. No element
   of a block is admitted before its update completes.
5. Write SIGMA2 and MF_SHIFT, and send the first samples no earlier than 16
   cfg_clk cycles after the last write's reg_ack rises, so that every element
   uses the written values.

Samples can be sent before step 5 ends, but elements admitted then may use
the reset values.

Bus
---

The pass-through bus enters on the west edge and leaves on the east edge,
with the lower half beside the lower row of tiles and the upper half beside
the upper row. Each output repeats its input exactly 10 clk cycles later. The
bus has no ready and no reset, and runs through either reset. Its first and
last stages are the edge registers, so the chip's routes to and from the bus
pins see a flop within the block's I/O budget.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - west
     - bus_in_lo_*, bus_in_hi_*, smp_*, scan_en, scan_in
   * - east
     - bus_out_lo_*, bus_out_hi_*, chn_*, scan_out
   * - south, at the centre
     - res_*, reg_*, clk, cfg_clk, rst_n, cfg_rst_n

Exact positions are in the block's LEF. The block is timed to the I/O delays
of :doc:`plan` (Timing budgets), and the chip's paths to these ports must fit
in those delays.

Hand-off views
--------------

``make tile`` writes the views of eq_tile into ``build/eq_tile/handoff/``, and
``make top`` those of both levels, the top's into ``build/sugarbird_eq/handoff/``
(flow/stages.mk, target handoff). The corners are the kit's SS, TT and FF, and
the modes func and shift. ASAP7 has one set of extraction rules, so the three
SPEF files of a level are one extraction under three names.

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - View
     - File
     - Written from
   * - layout
     - LEVEL.gds
     - the routed database, with the tiles' layouts merged into the top's
   * - abstract
     - LEVEL.lef
     - the routed database
   * - timing model
     - LEVEL_CORNER.lib, one for each corner
     - the routed database and its parasitics, one corner a session
   * - netlist
     - LEVEL.v
     - the routed database
   * - parasitics
     - LEVEL_CORNER.spef, one for each corner
     - extraction of the routed database
   * - constraints
     - LEVEL_MODE.sdc, one for each mode
     - the committed SDC

The Liberty views are written from an SDC without a driving cell on the clock
port, because that cell's delay would otherwise be counted into every arc.

Limits of the abstracts
-----------------------

The top is signed off with each tile represented by its LEF and Liberty, and
the timing model of a tile leaves out every path inside it. Paths that cross
a tile boundary are therefore checked once more in a flat run, which reads the
final netlist and parasitics of each level. The chip sees sugarbird_eq through
the same kind of abstract, so a flat run at the chip level must read the
netlists and parasitics of both levels.

The tile's LEF blocks M1 to M6 over its whole area, so the top routes over a
tile on M7 only. The top's LEF blocks M1 to M7, and M8 and M9 carry its power
mesh, so chip signals route around the block.

Estimates
---------

The SRAM has only a typical Liberty view and a LEF abstract. Every figure that
rests on them is an estimate: SRAM timing at the slow and fast corners, which
sign-off takes from the typical view with a 10% derate, the SRAM's power,
which is taken as 4 mW for each instance, and the static drop that follows from
it. The kit gives no layout of the SRAM, so nothing inside its outline is
covered by DRC or LVS.
