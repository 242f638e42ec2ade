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
specification before design work (DR-1 to DR-10 and R-1 to R-3 below) are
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
parameter. It is 4 unless the trial synthesis rules it out (see LANES).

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
thread stays empty. An element is admitted only at the start of its thread's slot and
only when its 32 sample beats are buffered and a result place is reserved, so
the lanes never stall inside an element. The other admission conditions are
given in :doc:`interface` (Samples).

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
   * - adder tree, four column sums to one
     - 2
   * - q from the sum and σ²p, requantized, one layer a cycle to layer 7
     - 7
   * - r ← r − αq for layer 7, requantized and saturated
     - 3
   * - ρ' = ‖r‖²
     - 1
   * - β = ρ' · (1/ρ)
     - 3
   * - p ← r + βp for layer 0, requantized and saturated, into the column hub
     - 3
   * - the seven further layers, one a cycle
     - 7
   * - tile input register and register-file write
     - 2
   * - total
     - 29

The steps do not depend on LANES, so the loop takes 29 of the 32 cycles of a
slot at four lanes and 29 of 48 at three. The tile's pipeline ahead of its
output port and the order in which P1 reads the layers take part of the slot.
The cycle of every step and the margin left for each layer are derived in
:doc:`tile` (Fusion loop). The top testbench measures the loop latency and
prints it in test=workload.

The recursion unit handles one layer a cycle. Both threads share its
arithmetic at fixed steps: a pair of scale multipliers (σ²p, αq, β and βp, I
and Q side by side), a scalar multiplier (the reciprocal's Newton step, α, and
αp one part a cycle), a pair of squarers (‖r‖² and ‖p‖²), one normalizer and
one wide adder (γ and σ²π). σ²p of a P2 is formed during its P1 and held in an
eight-entry buffer, and x, r and p of each thread are eight-entry shift
registers. Every product leaves its multiplier in carry-save form and is added
in the next step.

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
58% utilization from the cell area A of its first synthesis with scan flops.
Its die equals its core, so that the top's channels are measured from the
tile's cells.

.. list-table::
   :header-rows: 1
   :widths: 40 35 25

   * - Quantity
     - Formula
     - Estimate
   * - cell area A
     - from synthesis
     - 3,100 µm²
   * - core area
     - A / 0.58
     - 5,345 µm²
   * - width W
     - √(2 A / 0.58)
     - 103.4 µm, taken as 104 µm
   * - height H
     - W / 2
     - 51.7 µm, taken as 52 µm

The estimated cell area follows from the planned cell count and holds only
until the first synthesis, whose cell area then sets W and H, rounded up to
whole placement sites and rows.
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
pair under each column, centred on it, with their pin edges facing a 14 µm
gap. The gap holds the column's two feeders and its hub, which reach both tiles
of the column directly.

.. list-table::
   :header-rows: 1
   :widths: 35 40 25

   * - Quantity
     - Formula
     - Estimate
   * - spine height
     - 84 + 2 · 8
     - 100 µm
   * - SRAM pair width
     - 2 · 16.72 + 14
     - 47.44 µm
   * - die width
     - 2 · 10 + 4 W + 3 · 8
     - 460 µm
   * - die height
     - 2 H + 2 · 3 + 100
     - 210 µm

The adder tree, recursion unit, scheduler, result buffer and registers sit in
the spine between the SRAM pairs of columns 1 and 2. The sample buffer sits at
the west end of the spine and the channel port at the east end. The spine's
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
     - scan_en, scan_in
     - west, beside the spine
   * - top
     - scan_out
     - east, beside the spine

The south channel is 8 µm wide, and its 152 ports already take half of the M5
and M7 tracks at its mouth (166 and 125). The 75 scan ports therefore go to
the west and east edges beside the spine, where the sample and channel ports
leave ample room.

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

The core clock enters at the south centre and rises to the spine centre. Two
matched trunks run west and east along the spine to the four column hubs. At
each hub one branch feeds the clock pins of the column's two tiles, which lie
at equal distance at the centres of their south edges, and a later tap feeds
the SRAMs and the hub's own flops. The top's sinks are delayed by the tile's
measured insertion delay, so that every register of both levels falls within
the skew target. The SRAM clock pins are taken off the macro tree before the
tree is built and joined to the register tree afterwards. The configuration
clock has a small tree of its own around eq_regs.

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

Cells and layers
----------------

Cells come from the RVT, LVT and SLVT libraries, with SLVT cells at most 25% of
the cells of each level. The tile routes signals on M1 to M6. The top routes
signals on M1 to M7, and M8 and M9 carry only power.

LANES
-----

LANES is set from the trial synthesis of the tile with scan flops at LANES = 4
and LANES = 3. It stays 4 when the four-lane tile fits in 27,000 cells, and
becomes 3 otherwise. The three-lane tile is also built and run on the top
testbench before the choice (DR-5).

.. list-table::
   :header-rows: 1

   * - LANES
     - Tile cells
     - Cell area (µm²)
     - Register-file area (µm²)
     - Worst setup slack (ps)
     - Commit and run
   * - 4
     - not yet measured
     - not yet measured
     - not yet measured
     - not yet measured
     - not yet measured
   * - 3
     - not yet measured
     - not yet measured
     - not yet measured
     - not yet measured
     - not yet measured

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
drives the whole block with the tiles as RTL. Every
run checks every result and every bus beat, and the assertion of the Fusion
loop section is active in all of them.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Top run
     - Covers
   * - test=workload
     - sustained elements on all 32 blocks at full rate, printing the element
       interval, the lane count and the fusion-loop latency, and giving the
       activity for power
   * - test=stalls
     - random gaps on smp_tvalid and res_tready, with updates of other blocks
       interleaved
   * - test=burst_stop
     - a burst of elements and then no samples, with every result required
       within the bound of :doc:`interface` (DR-1)
   * - test=update_race
     - an update's first beat and an element of the same block in one cycle,
       an update of a block in use and an element of a block being updated
       (DR-4)
   * - test=block_valid
     - updates shorter and longer than 64 beats, and elements of an invalid
       block waiting until a full update
   * - test=registers
     - every register address read and written, and SIGMA2 and MF_SHIFT
       written in mid-traffic with each element checked at its own settings
       (DR-3)
   * - test=cfg_reset
     - a configuration reset held in mid-traffic, and a register access in
       the first cycle after it ends (DR-3)
   * - test=core_reset
     - a core reset in mid-traffic with a counting pattern on the bus checked
       10 cycles later, and a sample, update and register access in the
       first cycle after it ends (DR-2)
   * - test=power_up
     - elements presented from the first cycle after power-up and after a
       core reset while the configuration reset is held, none admitted before
       the settings copy is loaded (R-1)
   * - test=core_reset_update
     - a core reset in the middle of a channel update, with the block's
       elements waiting until a full update (R-2)
   * - test=element_length
     - a core reset in the middle of an element, elements of 31 and 33 beats,
       and the DROPPED count (R-3)
   * - test=extremes
     - the model's extreme cases, including zero steps

The tile testbench drives one eq_tile through the tile ports described in
:doc:`tile`, so that its gate-level runs and mutants stay short.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Tile run
     - Covers
   * - test=phases
     - MF, P1 and P2 of both threads on random slices against the model,
       back to back and with a phase cut short by a new command
   * - test=regfile
     - every entry on every read port, bypass of a write in the address cycle,
       both write ports in one cycle
   * - test=extremes
     - saturation and ties in u, the largest partial sums and energies
   * - test=bus
     - two-cycle delay of the bus half, data held while valid is low, and
       running through a core reset
   * - test=reset
     - a core reset in the middle of a phase, sample and direction writes in
       the first cycle after it ends, and a command in the first cycle that
       allows one

The top testbench is also built with LANES = 3 and runs test=workload and
test=extremes in that build (DR-5).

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
   * - floorplan check (CI)
     - utilization, keep-outs, pin sides, macro and tile orientation, chains
       and routing layers of the placed design and the flow's settings
   * - cell and clock figures
     - SLVT share, skew within a tile and across the levels, register-file
       area and its worst read and write slacks at both corners
