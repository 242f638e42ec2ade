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

The constraints are written from sign-off's copy of the layout, its
parasitics and its Liberty views, so they follow the level's sign-off run
and are not written by ``make tile`` or ``make top``. After ``make
signoff-tile`` or ``make signoff-top`` they are written into the same folder
by::

    make -f flow/stages.mk LEVEL=eq_tile handoff-sdc
    make -f flow/stages.mk LEVEL=sugarbird_eq handoff-sdc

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
     - LEVEL_MODE_CORNER.sdc, one for each mode and corner
     - sign-off's write-out of the constraints that its timer held
       (timing/MODE/CORNER/effective.sdc in the run's folder), on sign-off's
       copy of the routed database and its parasitics
       (flow/scripts/handoff_sdc.tcl)

The Liberty views are written from an SDC without a driving cell on the clock
port, because that cell's delay would otherwise be counted into every arc.

Constraints
-----------

Each hand-off SDC holds the constraints that sign-off's timer held for one
mode at one corner, and reads alike in any timing session, without the
project's scripts or variables. Times are in ps and loads in fF. The
committed SDCs under ``constraints/`` serve the flow and are not handed off,
because they take part of their content from the session: the mode that
sign-off sets, whether the clock tree is built, and the clock arrivals that
they measure while they are read.

Clocks are propagated, with on-chip variation and derates of 5% early and
late on cells and nets (10% on the SRAM at the top). The port delays count
from the mean arrival of the clock at the registers, which sign-off takes at
the register nearest that mean, chosen in its own timing session. Each file
adds that register's early arrival to every -min delay and its late arrival
to every -max delay of an input, and takes them from the delays of an
output, so a file holds for its own corner only. Its first comment lines
name the register and give both arrivals. The register is the one that
sign-off's run chose, read from its write-out of the constraints: a session
of its own that reads the committed SDC can choose a different register
whose arrivals differ by about a picosecond.

.. list-table::
   :header-rows: 1
   :widths: 30 22 14 34

   * - File
     - Clocks
     - Case analysis
     - Delays outside the block
   * - eq_tile_func_CORNER.sdc
     - core_clk 943 ps
     - scan_en at 0
     - 660 ps on every signal port
   * - eq_tile_shift_CORNER.sdc
     - core_clk 10 ns
     - scan_en at 1
     - 7 ns on every signal port
   * - sugarbird_eq_func_CORNER.sdc
     - core_clk 943 ps, cfg_clk 5 ns
     - scan_en at 0
     - those of :doc:`plan` (Timing budgets), 377 ps on the scan ports of
       core_clk and 2.5 ns on those of cfg_clk
   * - sugarbird_eq_shift_CORNER.sdc
     - core_clk and cfg_clk 10 ns
     - scan_en at 1
     - 5 ns on every signal port

At the top, rst_n, cfg_rst_n and every path between the two clocks are
bounded by one core_clk period in func and by 10 ns in shift, without a hold
check. Sign-off also times recovery and removal and the clock-gating checks,
which OpenSTA enables by the variables sta_recovery_removal_checks_enabled
and sta_gated_clock_checks_enabled. Note that in the kit's Liberty view of
ICGx1_ASAP7_75t_R a clock gate whose SE is held at 1 passes no rising edge in
OpenSTA, so in shift the registers behind the clock gates are unclocked there.
Sign-off reads that cell without the condition on its falling arc, and the
hand-off files were written with that view.

``make -f flow/stages.mk LEVEL=eq_tile check-handoff-sdc`` reads each file in
plain sta on sign-off's netlist, Liberty views and parasitics, and compares
the worst setup and hold slack over every endpoint and through every port
with those of sign-off's write-out of the same mode and corner, read in a
second plain sta session. Every slack must agree within 0.01 ps.
``check-handoff-sdc-cases`` runs the same check on the bad inputs under
``tests/cases/handoff_sdc``, each of which must fail. The run record of each
sign-off names the result of this check for its files.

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
