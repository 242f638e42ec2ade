Specification
=============

sugarbird-EQ equalizes one resource element at a time for eight uplink layers
received on 64 antennas. For each element it solves
(HᴴH + σ²I) x = Hᴴy with three conjugate-gradient iterations started from
x = 0, where y holds the element's 64 samples and H is the 64 by 8 channel
slice of its resource block. The block is built in ASAP7 for a 943 ps core
clock at SS, 0.63 V and 100 C. It consists of eight hardened tiles (eq_tile)
placed around a spine of eight SRAMs in the top level (sugarbird_eq).

Every width, shift and rounding is fixed in :doc:`arithmetic`, and everything
seen at the ports and registers in :doc:`interface`. The tile's ports and
internal pipeline are described in :doc:`tile`. The faults found in this
specification before design work (DR-1 to DR-10 and R-1 to R-3) are
listed with their fixes and covering runs in :doc:`design_review`.

Algorithm
---------

The antennas are grouped into eight clusters of eight, and tile k
(u_tile_k) serves cluster k with its own 8 by 8 slice H_k. A tile applies its
slice to one vector at a time, in phases of 64 complex products, and the top
sums the eight partial results and runs the recursion.

.. list-table::
   :header-rows: 1
   :widths: 10 35 55

   * - Phase
     - Tile k computes
     - The top forms
   * - MF
     - v_k = H_kᴴ y_k
     - b as the sum of the v_k, then r = p = b and ρ = ‖b‖²
   * - P1
     - u = H_k p, written to the register file, and its energy ‖u‖²
     - γ from the summed energies and σ²‖p‖², then α = ρ/γ and x ← x + αp
   * - P2
     - v_k = H_kᴴ u
     - q as the sum of the v_k plus σ²p

After P2 the recursion unit updates r ← r − αq, forms ρ' = ‖r‖² and
β = ρ'/ρ, updates p ← r + βp and broadcasts the new p to every tile. The step
size α depends only on the energies of P1, so it is known before q arrives.
The reciprocal of ρ is formed one iteration ahead, so no reciprocal lies
between the last partial product of P2 and the new direction. The third
iteration ends after its P1 because only x is needed. An element therefore
takes six phases (MF, two P1 and P2 pairs, and a final P1), which is 384
products in each tile. A zero γ or ρ gives a zero step, because the
reciprocal of zero is defined as zero.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - Unit
     - Level
     - Function
   * - eq_lane (LANES instances)
     - tile
     - 8 by 16 bit complex multiplier with conjugate option and ⌈8/LANES⌉
       accumulators
   * - eq_lane_sum
     - tile
     - sum across the lanes and requantization of u in P1
   * - eq_regfile
     - tile
     - 32 entries of 32 bits, LANES read ports, two write ports
   * - eq_row_buffer
     - tile
     - two 128-bit channel rows ahead of the lanes
   * - eq_tile_ctrl
     - tile
     - phase sequencer, started by a command from the top
   * - eq_energy
     - tile
     - ‖u‖² during P1
   * - eq_bus_stage
     - tile
     - two register stages of one half of the pass-through bus
   * - eq_sram_feeder (8)
     - top
     - SRAM read and write registers and the row stream to its tile
   * - eq_col_hub (4)
     - top
     - sum of its column's two tiles and the register stage between the
       centre and those tiles
   * - eq_adder_tree
     - top
     - sum of the four column results (partial products or energies)
   * - eq_recursion
     - top
     - regularization, step sizes, reciprocals, and x, r and p of both threads
   * - eq_scheduler
     - top
     - slots, tile commands, SRAM read addresses, admission and update
       arbitration
   * - eq_sample_in
     - top
     - sample stream, element length check and a one-element buffer
   * - eq_result_out
     - top
     - result stream and a four-element buffer with reservation
   * - eq_chan_in
     - top
     - channel update port, slice writes and block valid bits
   * - eq_regs
     - top
     - register port and registers in the configuration clock domain
   * - eq_bus_edge
     - top
     - bus registers at the west and east edges

Clock gates (ICGx1) are instantiated only through eq_clock_gate, synchronizers
through eq_sync and each SRAM through eq_sram. LANES is the one sizing
parameter, and the trial synthesis set it to 3 (see LANES).

The register file holds the directions of both threads, the product u and
the samples. Write port 0 takes u from the lanes and the samples from the top,
and write port 1 takes the broadcast directions. Its entry map, read latency
and bypass are given in :doc:`tile` (Register file). Each entry is clock-gated
by its write enable, which is decoded a cycle early so that every gate enable
comes from a flop.

Schedule
--------

A phase covers the eight rows of the slice, and a row takes ⌈8/LANES⌉ cycles
because its eight products are spread over the lanes. Two elements are in
flight on threads A and B (cmd_thread 0 and 1 at the tile), which take turns in
slots of two phases.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Slot of a thread
     - First phase
     - Second phase
   * - 1
     - P1 of the previous element's third iteration
     - MF of a new element
   * - 2
     - P1 of iteration 1
     - P2 of iteration 1
   * - 3
     - P1 of iteration 2
     - P2 of iteration 2

A thread with a third iteration pending runs that P1 in its next slot whether
or not a new element is admitted (DR-1). Every element therefore finishes
within four slots of its thread, even when the samples stop. A slot of an idle
thread stays empty. An element is admitted only at the start of its thread's
slot, and only when its 32 sample beats are buffered, their load into the
register files has begun and a result place is reserved, so the lanes never
stall inside an element. The other admission conditions are given in
:doc:`interface` (Samples).

The scheduler reads the first beat of the load at the second edge after the
edge that takes the element's last beat, and sends one beat a cycle in pair
order, the beat of tile k and pair m at count 8m + k. The MF command leaves
the scheduler 8R + 5 cycles after the admission edge, on the same register
stages as the beats, and every beat must meet the sample rule of :doc:`tile`
(Samples). The load may therefore start no later than 3 cycles before the
admission edge at four lanes and 11 cycles after it at three, so an element is
admitted only once its load has run 3 cycles at four lanes and once it has
begun at three. The next element enters the sample buffer only after this
admission, so its load starts at least 35 cycles after it, by which time the
MF has read the first pair (10R + 4 cycles). The sample buffer writes each
element where the one before it is read from, so a new element can arrive
while the previous one is still being loaded.

A thread completes one element every three of its slots, and the two threads
interleave, so the block accepts one element every three slot lengths. At
four lanes this is 384/LANES cycles.

.. list-table::
   :header-rows: 1

   * - LANES
     - Cycles a row
     - Slot (cycles)
     - Element interval (cycles)
     - Required 448/LANES
     - Elements a second at 943 ps
   * - 4
     - 2
     - 32
     - 96
     - 112
     - 11.0 M
   * - 3
     - 3
     - 48
     - 144
     - 149.3
     - 7.4 M

The channel slice is read one row per row time, which is every second cycle at
four lanes and every third at three. Channel writes use the cycles between
reads, so a write never collides with a read.

Fusion loop
-----------

A thread's P2 ends one slot before the thread's next P1 starts, since the
other thread's slot runs in between. In that slot the partial sums of P2 must
be summed at the centre, the recursion must run, and the new direction must be
written into every register file. The loop is counted from the last
partial-sum beat on a tile's output port to the last direction entry written.

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - Step
     - Cycles
   * - column hub, sum of two tiles
     - 1
   * - adder tree, four column sums to one, and 2V + σ²p + 128 of layer 0
     - 2
   * - q from 2V + σ²p + 128, requantized, one layer a cycle to layer 7
     - 7
   * - r ← r − αq for layer 7, requantized and saturated
     - 3
   * - ρ' = ‖r‖², the squares of layer 7 and the sum over the layers
     - 2
   * - β = ρ' · (1/ρ)
     - 3
   * - p ← r + βp for layer 0, requantized and saturated, into the column hub
     - 3
   * - the seven further layers, one a cycle
     - 7
   * - tile input register and register-file write
     - 2
   * - total
     - 30

The steps do not depend on LANES, so the loop takes 30 of the 32 cycles of a
slot at four lanes and 30 of 48 at three. The tile's pipeline ahead of its
output port and the order in which P1 reads the layers take the rest of the
slot at four lanes, so the direction of layer 7 arrives in the last cycle that
P1 allows. The cycle of every step and the margin left for each layer are
derived in :doc:`tile` (Fusion loop). The assertion fusion_loop_in_slot in
eq_recursion counts the loop from the last P2 beat at the adder tree output to
the direction of layer 7, adds the six cycles of the loop outside the unit,
and fails any top run in which the total exceeds a slot. The fusion-loop probe
(scripts/sim.mk check-fusion-latency) prints the measured latency: 30 cycles in
every loop of the 12 top runs, 953 loops at three lanes and 953 on a copy of
the RTL with LANES set to 4.

The recursion unit handles one layer a cycle. Both threads share its
arithmetic at fixed steps: a pair of scale multipliers (σ²p, αq, β and βp, I
and Q side by side), a scalar multiplier (the reciprocal's Newton step, α, and
αp one part a cycle), a pair of squarers (‖r‖² and ‖p‖²), one normalizer and
one wide adder (γ and σ²π). σ²p of a P2 is formed during its P1 and held in an
eight-entry buffer, and x, r and p of each thread are eight-entry shift
registers. The sum 2V + σ²p + 128 that q rounds is registered a cycle before
the step that rounds it: for layer 0 in the adder tree, whose first stage
reduces the four column sums and σ²p of that layer from the buffer to two
rows and whose second stage adds them, and for each further layer in the
recursion unit, from the layer held for the next step. The step of q then
holds only its saturation and exact-half flags. A checker bound to
eq_recursion in the fusion-loop simulation checks in each of its 12 top runs
that every buffer entry read for a sum holds σ²p of the right layer, formed by
the P1 of the same thread and iteration since the last core reset, and that
every sum equals the one formed from the layer of its own step. Every product
leaves its multiplier in carry-save form, the next
step adds and rounds it, and the step after that adds it to the word that it
updates. The squares of a pass are summed in carry-save form and added up in
a step of their own. The scale multipliers hold their factor as Booth digits,
which are formed as the factor is loaded, and the saturation of q and the
correction of its exact negative half are applied in the product step.

The step size has a shorter path of its own. The energy of P1 is on the tile's
output port 8 cycles after P1's last address, and γ is formed at the centre 4
cycles later. The normalization of γ, the two products of the reciprocal's
Newton step and the product for α take 8 more cycles, so α is ready 3 cycles
before the first q of the same iteration needs it at four lanes and 11 cycles
before at three. An assertion in eq_recursion checks that α is valid when that
q arrives.

Formats and ordering
--------------------

Word formats, the register map and the ordering rules are given in
:doc:`interface`, and the number formats in :doc:`arithmetic`. A tile sends its
partial sums at full width, so each sum over the tiles is rounded once. The
energies of P1 and the partial sums of P2 use the same tile output wires at
different times.

Three rules of :doc:`interface` shape the top's control logic:

* Settings. eq_regs keeps the registers on cfg_clk, and the core holds a copy
  that a request and acknowledge crossing refreshes. eq_scheduler gives each
  admitted element a snapshot of that copy, which travels with its thread in
  eq_recursion until the element ends. Admission is held after a core reset
  until the first refresh (Settings crossing).
* Block valid bits. eq_chan_in keeps one valid bit for each of the 32 blocks.
  A core reset clears them, and only a complete update of 64 beats sets one.
  eq_scheduler admits no element of an invalid block (Channel updates).
* Element length. eq_sample_in closes an element on smp_tlast, keeps it only
  when it has exactly 32 beats and otherwise discards it and counts it in
  DROPPED (Samples).

Floorplan
---------

Tile
~~~~

The tile is a 2:1 rectangle, twice as wide as tall, whose core is sized for
58% utilization from the cell area A of the synthesized netlist with scan
flops. The floorplan script measures A in every run. The core height is
rounded to an even number of rows, so that the same rail runs along the top
and the bottom edge, and the width takes up the rounding. The utilization
therefore stays at 58% and the aspect ratio becomes 2.01. The die adds a
margin of 1.08 µm (four rows) on every side of the core, and the top's
channels are measured between tile dies.

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - Quantity
     - Formula
     - Value (run place-4)
   * - cell area A
     - synthesized netlist with scan flops
     - 3,895.3 µm²
   * - core area
     - A / 0.58
     - 6,716 µm²
   * - core height
     - √(A / 0.58 / 2), rounded to an even number of 0.27 µm rows
     - 57.95 µm, taken as 214 rows (57.780 µm)
   * - core width
     - A / 0.58 over the core height, rounded to whole 0.054 µm sites
     - 116.262 µm (2,153 sites)
   * - utilization
     - A over the core area
     - 58.0%
   * - die W × H
     - core plus 2 · 1.08 µm
     - 118.422 × 59.940 µm

The planned 27,000 cells had been estimated at 3,100 µm², which gave a core of
about 104 by 52 µm before the first synthesis.

The lanes and the register file sit at the middle of the tile and the row
buffer near the middle of the south edge. The two bus stages sit at the first
and last quarter of the width, and the bus runs on M6 over the datapath.

Top
~~~

The top has two rows of four tiles on either side of a horizontal SRAM spine.
Tile u_tile_k sits in row ⌊k/4⌋ (0 is the lower row) and column k mod 4,
counted from the west. Every tile's south edge faces the spine. Tiles are 8 µm
apart and 3 µm from the spine, and the bus edge registers fill a 10 µm strip
at the west and at the east edge of the die.

The SRAM (fakeram_256x128, 16.72 by 84 µm) has all its pins on its left edge,
on M4. Over an SRAM only M6 routes horizontally, so the spine is made 8 µm
taller than the SRAM on each side for full-stack routing. The SRAMs stand in a
pair under each column, with their pin edges facing a 14 µm gap. The pairs of
columns 0 and 3 are centred on their columns, and those of columns 1 and 2
stand at the outer ends of theirs, flush with the tiles' outer edges, so that
the spine between them is 149 µm wide (flow/sugarbird_eq/config.mk,
SRAM_COLUMN_SHIFT; runs groute-top-6 and later). The gap holds the column's two
feeders and its hub, which reach both tiles of the column directly.

The die follows from the tile's die (W × H above), the edge strips, the
channels between tile columns, the spine and its clearances. The core keeps
0.54 µm (two rows) from the die edge, where the outer rails would lose their
vias. The tiles must lie in the core, so the die grows by that margin above
and below the tile rows. Both sides are then rounded up to the site grid.

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - Quantity
     - Formula
     - Value
   * - spine height
     - 84 + 2 · 8
     - 100 µm
   * - SRAM pair width
     - 2 · 16.72 + 14
     - 47.44 µm
   * - die width
     - 2 · 10 + 4 W + 3 · 8, rounded up to whole 0.054 µm sites
     - 517.688 µm, taken as 517.698 µm
   * - die height
     - 2 H + 2 · 3 + 100 + 2 · 0.54, rounded up to whole 0.27 µm rows
     - 226.960 µm, taken as 227.070 µm

The floorplan of run place-top-1 prints this die::

    tile 118.422 x 59.940 um, die 517.698 x 227.070 um

The first estimate of the tile's outline gave a die of about 460 by 210 µm.

The adder tree, recursion unit, scheduler, result buffer and registers sit in
the spine between the SRAM pairs of columns 1 and 2. With the pairs centred
that part was 79 µm wide, about 7,900 µm², where those units have about
4,950 µm² of cells; at the placement density of 0.35 the recursion unit spread
past SRAM column 2 and its nets crossed the column through the 11 µm bands
above and below the SRAMs, which global routing filled (run groute-top-6). With
the pairs at the outer ends the same happened at 0.35 once the sample buffer
had grown to 32 words (run groute-top-17), so the top is placed at 0.45, where
the recursion unit stays west of SRAM column 2 and the horizontal layers over
and beside the column keep their room (run place-top-17). The sample buffer sits at the west end of the spine and the
channel port at the east end. The spine's
logic is sparse and leaves room for hold buffers and decap.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - Level
     - Ports
     - Side and layer
   * - tile
     - bus_in_data, bus_in_valid
     - west, M4 and M6
   * - tile
     - bus_out_data, bus_out_valid
     - east, M4 and M6
   * - tile
     - every other port, with row_data and clk at the centre
     - south, M5
   * - top
     - bus_in_lo_*, bus_in_hi_*
     - west, beside the lower and upper row
   * - top
     - bus_out_lo_*, bus_out_hi_*
     - east, beside the lower and upper row
   * - top
     - smp_*
     - west, beside the spine
   * - top
     - chn_*
     - east, beside the spine
   * - top
     - res_*, reg_*, clk, cfg_clk, rst_n, cfg_rst_n
     - south, in the channel between u_tile_1 and u_tile_2, M5 and M7
   * - top
     - scan_in, scan_out of the tiles' chains (0 to 31)
     - beside their tile: the lower row's on the south edge, the upper row's
       on the north edge
   * - top
     - scan_en, scan_in of the top's chains (32 to 36)
     - south, in the channel between u_tile_0 and u_tile_1
   * - top
     - scan_out of the top's chains (32 to 36)
     - south, in the channel between u_tile_2 and u_tile_3

The south channel between u_tile_1 and u_tile_2 is 8 µm wide, and its 152
ports already take half of the M5 and M7 tracks at its mouth (166 and 125),
so the scan ports go elsewhere. A tile's chain port across the die would be
a path of over 600 ps in func, so each tile's chains leave on the die edge
beside it (flow/scripts/sugarbird_eq_pins.tcl). The top's own chains start
in the channel west of the centre and end in the one east of it, and the
flow cuts them by height and runs each west to east (SCAN_ORDER): on the
placement of run place-top-12, stitched so by a probe, each chain's last flop
lay 160 to 270 µm from its scan_out pin, where the row order had left chain
35's 520 µm away.

Orientation
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Instances
     - Orientation
   * - u_tile_0 to u_tile_3 (lower row)
     - MX
   * - u_tile_4 to u_tile_7 (upper row)
     - R0
   * - u_sram_0 to u_sram_3 (western SRAM of each pair)
     - MY
   * - u_sram_4 to u_sram_7 (eastern SRAM of each pair)
     - R0

The rows mirror each other, and since the tile's ports lie on its south edge
the lower row carries the mirror (DR-6). Column c holds u_sram_c and
u_sram_(c+4), the SRAMs of its two tiles. The floorplan check in CI holds
these orientations and the side that each tile's south pins face.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Mode func
     - Mode shift
   * - core_clk
     - clk
     - 943 ps
     - 10 ns
   * - cfg_clk
     - cfg_clk
     - 5 ns, asynchronous to core_clk
     - 10 ns

In mode shift, scan_en is 1. The crossings between the two clocks go through
eq_sync (single bits) and a request and acknowledge handshake (the settings
copy and DROPPED). Each crossing is bounded by a set_max_delay of one core_clk
period with its hold check removed, and the SDC gives the reason beside it.

The core clock enters at the south centre. The tile's tree is built by the
tree builder over the tile's registers, with its clock gates as inner nodes,
and the tile's mean insertion delay at the slow corner is measured after its
tree and handed to the top's flow. At the top the tree builder builds the
tree over the top's own registers, which lie in the spine, after the SRAM and
tile clock pins have been taken off the clock net. The tree builder builds
each clock gate's subtree apart from the register tree and balances the two
only coarsely, so after it the flow measures every group of registers (those
behind one leaf buffer, or all those behind one clock gate) and puts a chain
of buffers ahead of the driver of each group that arrives before a common
target (flow/scripts/clock_balance.tcl). Each SRAM and each tile then joins
the ungated part of the tree through a feed of its own, a chain of buffers
about 50 µm apart whose first buffer stands at the chosen node: an SRAM at
the node whose arrival, with its feed, comes nearest the mean arrival of the
top's registers, and a tile at a node that lets it clock its own insertion
delay ahead of them. A second pass measures every macro's arrival and
corrects the choice of node by the error, and the balancing runs again. No
macro is joined behind a clock gate. The plan's matched trunks from the
spine centre to the column hubs are not built as such, because the tree
builder's own trunk and the feeds serve the same sinks. The routed top of
the first pass was built before the balancing and the SRAM feeds (runs
route-top-1 and cts-top-7). The second pass was built with them (run
cts-top-8): the top's registers then arrive at 613 to 643 ps (5th to 95th
percentile, at the tree stage) against 549 to 690 ps before. Two things
are left. The macros' feeds load the upper nets of the register tree, so
127 groups come out more than 8 ps late once the macros have joined, and
the last balancing pass can only delay early groups; and the registers
at the sample, channel and west bus ports lie in leaves that clock 70 to
80 ps after the register that their port budgets count from, which one
call of hold repair after the tree does not make up (a second call does).
The configuration clock has a small tree of its own around eq_regs.

.. list-table::
   :header-rows: 1

   * - Skew target
     - Limit
   * - within a tile
     - 80 ps
   * - across both levels
     - 100 ps

Resets
------

The reset behaviour at the ports is specified in :doc:`interface` (Resets).
Each reset passes an eq_sync two-flop synchronizer in its own domain and then
acts synchronously, because the ASAP7 scan flop has no asynchronous reset. The
bus stages in eq_bus_stage and eq_bus_edge have no reset.

Scan
----

Every flop is scanned, in chains that each stay in one clock domain. A tile
has four chains on core_clk. The top has four chains of its own on core_clk
and one on cfg_clk. Every chain starts and ends on top-level ports.

.. list-table::
   :header-rows: 1

   * - scan_in and scan_out bits
     - Chain
   * - 4k + j (0 to 31)
     - chain j of u_tile_k
   * - 32 to 35
     - the top's core_clk chains
   * - 36
     - the top's cfg_clk chain

The test enable of every clock gate is scan_en.

Timing budgets
--------------

Every signal port of the tile goes straight to or from a flop inside it, so
each path between the levels is a flop, two pins, a top wire and a flop.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Path
     - Budget
   * - inside the tile, between a flop and a signal port
     - 30% of the period, 283 ps
   * - at the top, between a tile pin and a top flop
     - the rest of the period, 660 ps, set as the tile's port delays
   * - outside bus_* and chn_*
     - 377 ps
   * - outside smp_* and res_*
     - 472 ps
   * - outside reg_*
     - 2.5 ns
   * - SRAM clock to output
     - 218 ps in its typical-only view, 240 ps with the 10% derate
   * - SRAM input hold
     - 50 ps at every corner

Port delays count from the mean clock arrival at the port registers. SRAM
read data is registered in the feeder beside the macro's pins. A register
file read runs in one cycle from the address flop through the decoder, a
32-to-1 multiplexer and the bypass into the lane's operand flop. Each 16 by 16
multiplier of the recursion unit takes one stage and its adder the next.

Power grid
----------

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Level
     - Grid
   * - tile
     - M1 and M2 rails, M5 and M6 straps, supply pins on the M6 straps
   * - top
     - M7 straps over the whole die, landing on the tiles' M6 pins and the
       spine's grid, M5 straps across every SRAM to its M4 rails, and an M8
       and M9 mesh fed from bumps

VDD and VSS bumps each lie on a 50 µm grid, with the VSS grid offset from the
VDD grid by 25 µm in both directions. Each bump is modelled in the IR run as
several feed points on the M9 straps of its net under its pad, not as one
point (DR-10). The static drop of each rail is limited to 3% of the supply,
divided as 0.75% in the tile and 2.25% at the top because the two drops add.
Each SRAM is taken as 4 mW.

The top's M8 and M9 mesh has a strap of each supply every 12.5 µm, built with
the rest of the floorplan's grid (flow/scripts/sugarbird_eq_pdn.tcl). With a
pitch of 25 µm the routed top read 2.79% of drop on both rails, gathered where
the tiles and SRAMs take their current from the M7 straps; with the denser mesh
the same analysis read 2.00% (run ir-top-1, where a metal-only stage after the
repair round added the second half of the mesh).

Cells and layers
----------------

Cells come from the RVT, LVT and SLVT libraries, with SLVT cells at most 25% of
the cells of each level. The tile routes signals on M1 to M6. The top routes
signals on M1 to M7, and M8 and M9 carry only power.

LANES
-----

LANES was set from the first synthesis of the tile at four and at three lanes
(SS corner, LVT and RVT, before scan replacement). A tile was planned at
27,000 placed cells, with three lanes allowed if the four-lane tile overran.
Both counts overran, and three lanes come nearest to 27,000, so LANES is 3.

.. list-table::
   :header-rows: 1

   * - LANES
     - Tile cells
     - eq_regfile cells
     - Source
   * - 4
     - 38,770
     - 8,998
     - run synth-vt
   * - 3
     - 33,380
     - 6,886
     - scratch synthesis of the same RTL, in the run record on the lane count

At three lanes the placed tile (run place-4, commit cef1f1b) has 28,260
cells, of which 860 are well taps. Its 27,400 other cells are 1.5% over the
planned 27,000.

Top logic
---------

The top's own logic was planned at about 18,000 cells. Its synthesis in run
synth-top-4 (commit 258238c) gives 50,376 cells without the tiles and SRAMs,
and the sign-off size check counts 48,433 of them, leaving out buffers and
ties. The check allows 1.5 times the specification's 36,000 cells, that is
54,000, so the top stays under its bar, but it is close to three times the
plan's estimate.

.. list-table::
   :header-rows: 1

   * - Unit
     - Instances
     - Cells each
     - Flops each
   * - eq_recursion
     - 1
     - 19,299
     - 3,648
   * - eq_adder_tree
     - 1
     - 6,009
     - 734
   * - eq_col_hub
     - 4
     - 2,424
     - 354
   * - eq_result_out
     - 1
     - 3,809
     - 1,197
   * - eq_sample_in
     - 1
     - 2,703
     - 2,130
   * - eq_scheduler
     - 1
     - 1,209
     - 267
   * - eq_sram_feeder
     - 8
     - 580
     - 269
   * - eq_reciprocal, eq_chan_in, eq_regs, four eq_bus_edge and the glue
       between units
     -
     - 3,011 in all
     - 889 in all
   * - total
     -
     - 50,376
     - 12,433

Most of the difference lies in storage and wide registers, whose 12,433
flops alone are two thirds of the estimate. eq_recursion keeps x, r and p of
both threads as eight-entry shift registers of 32-bit words, σ²p of the coming
P2 as eight 64-bit words and a beat from the tree, beside its scale
multipliers, scalar multiplier, squarers, normalizer, rounding shifters and
reciprocal. eq_sample_in holds a whole element of 32 beats of 64 bits, and
eq_result_out four elements of eight 32-bit words. eq_adder_tree registers
eight complex sums in each of its two stages, in carry-save form in the
first. Each eq_col_hub adds the 224-bit beats of its two tiles into a
register and registers the commands, samples and directions on their way to
the tiles, and each eq_sram_feeder registers a 128-bit row on each side of
its SRAM.

The table predates the sample buffer of commit 9c9cfb0, which keeps its 32
words at addresses, so that a new element can be written while the last one
is read, and reads them through a 64-bit multiplexer of 32 words. Its
synthesis at that commit gives eq_sample_in 4,989 cells and 2,140 flops,
eq_scheduler 1,142 and 260, and the top 53,134 cells without the tiles and
SRAMs.

Verification
------------

The reference model in ``model/`` implements :doc:`arithmetic` and writes the
test cases into ``tests/cases/``, one folder of channel updates, samples,
settings and expected results for each case. The cases use fixed seeds. They
cover random slices with modulated samples, sustained traffic over all 32
blocks, extremes (zero, full-scale and constant slices, single-layer and
rank-one slices, zero and saturating samples), settings changed between
elements with σ² = 0 among them, an update of a block in use, and elements of
wrong lengths. The testbenches read the cases with $readmemh and compare every
result word.

The top testbench is written from this specification and :doc:`interface`, and
drives the whole block with the tiles as RTL. Every run checks every result
against the bench's own copy of the arithmetic at the slice and settings that
the element may have used, checks every bus beat 10 cycles after it entered,
and holds each element to the 12-slot bound of :doc:`interface` unless result
back-pressure, a recent reset or an update of its block came between. The
assertions in the RTL, among them those of the Fusion loop section, are active
in every run.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Top run
     - Covers
   * - test=workload
     - the workload case, all 32 blocks loaded and then 64 elements at full
       rate, printing the element interval and LANES and failing when their
       product exceeds 448 (DR-9), and giving the activity for power
   * - test=core_reset
     - a core reset of 12 to 30 cycles in mid-traffic, with updates of other
       blocks moving, res_tready at 80% and a counting pattern on the bus
       (DR-2), a register read during the reset and an update, an element and
       a register read in the first cycle after it, and SIGMA2 and DROPPED
       kept through it (R-1)
   * - test=config_reset
     - a configuration reset held for 150 cfg_clk cycles in mid-traffic, with
       elements still accepted (DR-3) and a request held across it, the
       register reset values, a SIGMA2 write in the first cycle after a short
       reset, and a core reset inside a held configuration reset, after which
       no element is admitted until the settings copy is refreshed (R-1)
   * - test=settings
     - the settings case three times, with SIGMA2 and MF_SHIFT rewritten in
       the second pass and every element checked at one version of the
       settings (DR-3)
   * - test=back_pressure
     - random res_tready and long result stalls, during which smp_tready must
       stay low and at most five elements may be accepted
   * - test=drain
     - bursts of one to six elements, each followed by silence, with every
       result required within 12 slots (DR-1), then elements with spaced
       beats, single elements 5 to 34 cycles ahead of a slot start and pairs
       after silence, each required at its first free slot start (C-10)
   * - test=hazard
     - the update case, an update's first beat and an element of its block
       in one cycle (DR-4), an update of a block in flight, an element of a
       block whose update is open, and mixed traffic with updates
   * - test=extremes
     - the extremes case, full-scale and most negative slices and samples
       with σ² and MF_SHIFT at their limits, and slices of unit entries at
       σ² = 0 and MF_SHIFT 12, where γ is zero while ρ is not, so that α must
       be zero
   * - test=bus
     - the bus alone at densities from 0 to 100%, and a counting pattern with
       and without gaps
   * - test=registers
     - reset values, field masks, read-only registers, unused addresses and
       120 random accesses, then settings carried into the core and the basic
       case
   * - test=lengths
     - the lengths case, elements of 1 to 96 beats and 300 single-beat
       elements, with DROPPED read after each group (R-3)
   * - test=reset_mid
     - an element cut after 12 or 31 beats and an update cut after 30 beats
       or one by a core reset, the rest of each taken from edge 3 after it,
       DROPPED, the block of the cut update kept invalid by an update of 192
       or 65 beats and then waiting for a full update (R-2, R-3), and the
       alignment of later elements

Every run starts with a full update of block 0 and an element of that block,
both waiting at the ports through the power-up reset and taken from edge 3.
The element is admitted only after the update, so no top run has an element
wait for the first settings refresh after power-up. No top run sends an update
of other than 64 beats apart from test=reset_mid. The fusion-loop latency is
printed by the fusion-loop probe, which wraps the same runs.

The tile testbench drives one eq_tile through the tile ports described in
:doc:`tile`, so that its gate-level runs and mutants stay short. Every run
compares each output beat with the bench's own copy of the arithmetic in the
cycle that :doc:`tile` gives, and checks the bus half two cycles after its
input, with the data held while valid is low.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Tile run
     - Covers
   * - test=mf
     - 80 MF phases with random gaps, one in four at full-scale samples
   * - test=p1_p2
     - 60 P1 and P2 pairs of both threads, with energies and full-range rows
   * - test=schedule
     - the top's slot pattern of both threads for 240 slots, phases back to
       back
   * - test=gaps
     - the slot pattern with random gaps of up to five cycles between phases
   * - test=bypass
     - the slot pattern with the directions on the port as late as P1
       allows, so that they reach the reads through the bypass
   * - test=cut
     - phases ended by the next command, among them a P1 ended six cycles
       after its command by a P2 that reads each finished u in the cycle of
       its write
   * - test=extremes
     - the slot pattern with full-scale, most negative and alternating
       entries and samples
   * - test=reset
     - a reset of one to six cycles in the middle of each phase, with the bus
       running, then the next command in one of the first four cycles that
       allow one, and
       register-file entries written before the reset read after it
   * - test=bus
     - the bus at densities of 0, 100, 3, 97 and 50% beside a few MF phases

LANES is 3 in the RTL, so every run of both testbenches is at three lanes
(DR-5). Both benches find the lane count themselves, the top from register
LANES and the tile from the timing of its first MF, but no four-lane build
is run.

Both levels are signed off with ``signoff`` against the specification's
limits, the tile first and then the top: the benches on RTL and netlists,
coverage from RTL freeze and mutants, equivalence, clock-domain crossings,
timing in modes func and shift at the slow and fast corners, layout, power
grid, static IR drop, DRC and LVS. The project's own scripts cover the rest.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Own check
     - Scope
   * - scan shift simulation
     - a pattern through every chain of both levels in mode shift
   * - four-state simulation (Icarus)
     - no control output unknown after reset
   * - flat timing
     - the top with each tile's final netlist and parasitics in place of its
       abstract
   * - floorplan check
     - utilization, keep-outs, pin sides, macro and tile orientation, chains
       and routing layers of the placed design and the flow's settings, run
       in CI on the tile after global placement
   * - cell and clock figures
     - SLVT share, skew within a tile and across the levels, register-file
       area and its worst read and write slacks at both corners

Of these, only the floorplan check has been written so far, and it has not yet
run on a placed top.

RTL freeze
----------

The RTL is frozen at commit 9c9cfb0, the RTL from which both levels are
built and signed off. Coverage is measured from the freeze on, in every CI
run. A later change to ``rtl/`` needs a reason from a sign-off report, a
review finding or a failing test, named in its commit.

The freeze was first declared at commit 258238c. It moved to 5678e45 because
sign-off of the routed top (runs signoff-top-1 and signoff-top-2) missed setup
by 82.8 ps on 913 ps of logic from the adder tree into the recursion unit's
operand registers, which sizing cannot close: the sum for q is now formed a
cycle ahead (run rtl-adder-path), with the fusion loop still at 30 cycles.
The same finding moved it to 27a9bac, and a corrected comment in the recursion unit to 07375a8. At 5678e45 the tree's second stage
still took 885 ps at placement, so the tree now leaves its first stage in
carry-save form and the recursion unit reads its p words by selects decoded a
cycle ahead (runs rtl-adder-path-3 to -5), and the design review was worked
again for the new timing of the sum for q. The result data register was
split behind four clock gates on the tree stage's and global route's reports
(runs cts-top-10 and groute-top-3: res_tready into the one gate's enable
missed setup by 49.6 and 54.7 ps), not on a sign-off report, because sign-off
of the final top hid that path behind the west bus paths.
It moved from 07375a8 to 9c9cfb0 for a failing test: an element completed
less than 35 cycles before a free slot start waited up to two slots, which
the top bench sequence spaced_samples found (case C-10 of
:doc:`design_review`). The tile's RTL did not change.
