Design review
=============

Before design work the specification was checked by working concrete cases
through it: area and pin counts against the floorplan, timing budgets across
the levels and corners, the clock and power plans, and the design's own
hazards. Each row is a fault that a failing case showed, with its severity,
the fix now in the specification and the run or check that covers it. Rows R-1
to R-3 came from a second reading of the corrected specification. A name
test=... is a run of the top testbench, and tile test=... a run of the tile
testbench, as listed in the Verification section of :doc:`plan`. A row that
no run covers yet names the run that will.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 26 30

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The third iteration's P1 ran only in the slot that starts the thread's
       next element, and an idle thread's slots stayed empty. Two elements
       admitted just before the samples stopped never formed x₃, and an update
       waiting for either of them never started.
     - serious
     - A pending third-iteration P1 runs in the thread's next slot whether or
       not an element is admitted.
     - test=drain sends bursts of one to six elements, each followed by
       silence, and requires every result within 12 slots. In test=hazard an
       update of a block whose element has just been admitted, with no samples
       behind it, must be taken within 4,000 cycles.
   * - DR-2
     - The bus has valid and no ready. A 16-cycle core reset in mid-traffic
       cleared the ten stages of each half and lost every beat presented
       during the reset.
     - serious
     - The bus stages have no reset and run through a core reset. After
       power-up, 10 cycles of invalid input flush them.
     - test=core_reset resets the core for 12 to 30 cycles in mid-traffic
       while the bus carries a counting pattern, and checks every beat 10
       cycles later. Every top run checks the bus from its tenth cycle, while
       power-up holds the inputs invalid. Tile test=reset keeps the bus
       running at 50% through its resets.
   * - DR-3
     - Settings read at each element's start reached an element already in
       flight through its thread's copy. σ² written at cycle 100 changed x₃ of
       an element admitted at cycle 0. A held configuration reset also stopped
       admission.
     - serious
     - Each element takes a snapshot of the settings at admission and keeps it
       to its end. The core's copy is refreshed by a crossing, and admission
       does not wait for that crossing.
     - test=settings rewrites SIGMA2 and MF_SHIFT in the middle of the
       settings case and checks every element against the model at one
       version of the settings. test=config_reset holds the configuration
       reset for 150 cfg_clk cycles in mid-traffic and requires at least
       three elements to be accepted meanwhile.
   * - DR-4
     - At a slot boundary an element of block 7 was admitted because no
       update of block 7 was open, and in the same cycle the first update
       beat of block 7 was accepted because no element of block 7 was in
       flight. The element read one new row and 63 old ones.
     - serious
     - One arbiter in eq_scheduler decides admission and an update's first
       beat. A first beat already taken goes first, and the element waits for
       the end of the update. A first beat taken at the admission edge waits
       until the element has read its last row, and the element uses the old
       slice.
     - test=hazard presents an update's first beat and the last sample beat
       of an element of the same block in one cycle, so that the beat is
       taken before the admission edge, eight times (half of them behind an
       element of that block in flight), and requires the new slice in each
       element. It also runs the update case, whose new slice arrives while
       its elements are sent. A first beat taken at the admission edge has no
       test.
   * - DR-5
     - In MF and P2 every row adds to all eight layer sums. At three lanes,
       two accumulators a lane held only six sums, and a row took 3 cycles,
       so a phase was 24 cycles and not 22.
     - serious at three lanes
     - Each lane has ⌈8/LANES⌉ accumulators. At three lanes an element takes
       144 cycles against the required 149.3.
     - Trial synthesis at both lane counts (run synth-vt and its run record
       on the lane count). LANES is 3 in the RTL, so every run of both
       testbenches uses three lanes, and test=workload checks the element
       interval against 448/LANES.
   * - DR-6
     - With the lower row in R0 and the upper row in MX, the south pins of the
       lower row lay on the die's south boundary and those of the upper row on
       its north boundary, 55 µm from the spine behind their own tiles.
     - serious
     - The lower row is in MX and the upper row in R0, so every south edge
       faces the spine.
     - The floorplan check fails on a tile in the wrong orientation or with
       its clock pin away from the spine (damaged case
       sugarbird_eq_upper_tile_mirrored). It passed on the placed top of
       run place-top-5 and failed as expected on the damaged case. CI runs
       it on the tile only, because CI does not place the top. It also
       passes on the routed tile of run signoff-tile-2, with its damaged
       cases failing there; the routed top is not checked yet.
   * - DR-7
     - Over an SRAM only M6 routes horizontally. About 1,184 wires crossed the
       eastern SRAM of column 1 toward the centre, against about 1,385 usable
       tracks, before the centre's own wiring.
     - serious
     - Each column hub sums its two tiles before its register, and the
       energies share the product wires, which brings the worst crossing to
       about 750 wires. The spine is 100 µm tall, which leaves 8 µm of
       full-stack routing above and below every SRAM.
     - Run groute-top-1: the top's global route ends with no overflow on
       any layer (M6 at 22% of its tracks). With no overflowed gcell no
       congestion map is written, and the run record keeps the router's
       table by layer. The usage over each SRAM alone was not measured.
   * - DR-8
     - A row's eight P1 products are spread over the lanes, so u needs a sum
       across the lanes before write port 0 and the energy. With those stages
       γ reaches the centre 13 cycles before the first q, not 16.
     - minor
     - eq_lane_sum forms and requantizes u in P1 and feeds eq_energy. The
       reciprocal and α are budgeted at 13 cycles.
     - Assertion alpha_before_q in eq_recursion, which fails any top run in
       which the first q of a P2 meets no valid α of its thread and
       iteration.
   * - DR-9
     - A count of 384 products for each lane would mean 384 cycles an
       element.
     - minor
     - The count is 384 products for each tile, which is 384/LANES cycles at
       four lanes.
     - test=workload prints the element interval and LANES, and fails when
       their product exceeds 448.
   * - DR-10
     - One feed point for each 50 µm bump puts a bump's whole current into
       one via stack. At about 1.6 W/mm² this is estimated to read 2.7% of
       drop against the 3% limit, where feed points on the straps under the
       pad read 1.3%.
     - minor
     - Each bump is modelled as several feed points on the M9 straps of its
       net under its pad.
     - No run yet. The top's static IR run, with several feed points for
       each bump, will cover it.
   * - R-1
     - After power-up the core's copy of the settings has no defined value,
       and after a core reset it may be stale. An element admitted before the
       first crossing ran with that copy.
     - serious
     - The copy is refreshed after every core reset, and admission is held
       until the first refresh (settings_loaded from eq_regs).
     - test=config_reset resets the core inside a held configuration reset.
       An element of a valid block must then not be admitted for 100 cfg_clk
       cycles and, once the reset ends, must match the model at the reset
       settings. In test=core_reset the elements after the reset must use the
       SIGMA2 written before it. Power-up alone is not covered, because every
       run sends its first element after the first refresh.
   * - R-2
     - A core reset in the middle of a channel update closed it with some rows
       of the slice new and the rest old, and a later element of that block
       used the mix.
     - serious
     - Each block has a valid bit, which a core reset clears and only a full
       update of 64 beats sets. Elements of an invalid block wait.
     - test=reset_mid cuts an update by a core reset after 30 beats and after
       one, sends the rest as a short update, and requires an element of that
       block to wait 30 slots and finish only after a full update.
   * - R-3
     - A core reset in the middle of an element discarded its first beats, and
       the sample buffer took the remaining beats as the start of the next
       element, so every later element was misaligned.
     - serious
     - smp_tlast ends every element, and an element of any length other than
       32 beats is discarded and counted in DROPPED.
     - test=reset_mid cuts an element by a core reset after 12 beats and
       after 31, requires its remainder to be discarded and counted in
       DROPPED, and checks the elements that follow. test=lengths sends the
       lengths case and elements of 1 to 96 beats, and reads DROPPED after
       each group.

Changes to the architecture
---------------------------

A change to the architecture after the review gets the same reading. The
change and the cases that the reading must work through are listed here, and
its findings join the table above.

The sum for q is formed a cycle ahead
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off of the routed top before its repair round (run signoff-top-2) missed
setup by 82.8 ps at the slow corner from the adder tree output into the
operand registers of the scale pair. In the step of q the recursion unit
formed 2V + σ²p + 128 from the tree output or the beat buffer and then the
saturation and exact-half flags of q, 913 ps of logic in a 943 ps period.
The sum is now registered a cycle before that step. For layers 1 to 7 the
recursion unit adds the coming layer to its σ²p + 128 in the step before,
from layer 1 of the first beat at the tree output (step 0), from layer 4 at
the tree output (step 3), and otherwise from entry 1 of the beat buffer. The
sum of layer 0 is formed in the adder tree. The step of q keeps its cycle, so
the fusion loop stays at 30 cycles, and the tiles do not change.

The placement of that change left the tree's second stage and the p read into
the operand registers with less margin than routing had been seen to take
(run rtl-adder-path-2), so the tree and the p read changed again in commits
8c91b0a, 9ea04b2 and 4e7f2e4:

* Every sum leaves the tree's first stage as two rows in carry-save form, and
  the second stage is one carry-propagate add. The rows of the eight data
  fields load only with a beat (column_valid), and tree_data loads in every
  cycle.
* The first stage reduces the two fields of layer 0 of each beat, doubled,
  and σ²p + 128 of layer 0 (layer_product, from the product buffer) to two
  rows. The recursion unit gives that entry two cycles before the first beat
  leaves the tree. These rows and tree_entry load in every cycle.
* The four energies are reduced in the same way and leave on a port of their
  own (energy_sum) for γ. tree_data no longer carries them.
* The p words of the scale operands are AND-OR selects under flags registered
  a cycle ahead, one for each thread and bank entry (p_read_select) and one
  for each thread in the σ²p fill (fill_select). The words are zero outside
  their steps and enter the operand select without its load flags.

The cases below were worked through the RTL of commit 4e7f2e4 (eq_adder_tree,
eq_recursion, eq_col_hub and sugarbird_eq) at three lanes (R = 3) and at four
(R = 2), where R is the number of cycles a row takes. A P2 is in step k in
cycle V + k, V being the cycle in which its first beat is at the adder tree
output, and the energy of its P1 is at the tree output in cycle E =
V − 8R + 4. A register loaded at the end of cycle c shows its new value in
cycle c + 1. The product buffer shifts toward entry 0, taking σ²p + 128 of
layer l of a P1 into entry 7 at the end of energy step 5 + l, and it shifts
again at the end of each of the P2's steps 0 to 6. The other thread's jobs
lie 16R cycles earlier and later, and the same thread's 32R cycles. A core
reset holds eq_recursion and the tree in reset for at least 16 cycles
(CORE_HOLD of sugarbird_eq).

Cases C-1 to C-5 and C-7 to C-9 hold at both lane counts, and C-6 holds
on the routed top at three lanes. No case fails.

Checker and runs
~~~~~~~~~~~~~~~~

The assertions named below stand in the checker
tb/sim/eq_recursion_checks.sv. It is bound to eq_recursion and takes
NEXT_ENTRY and TREE_ENTRY from the unit's own localparams, so it checks the
entries that the RTL reads. The assertions were first written into
eq_recursion (commit e6a5422), where their logic, although unused, changed
the synthesized netlist of the recursion unit, and sign-off's design check
refuses both a synthesis guard in the RTL and a bench that binds into the
design. The checker is therefore built only with the fusion-loop probe
(``make -f scripts/sim.mk check-fusion-latency``), whose 12 top runs execute
it, and a failed assertion fails that check. Sign-off's bench, gate-level,
coverage and mutant runs do not execute it.

The bench cannot set LANES. The four-lane runs use a copy of ``rtl/`` in the
build folder with the LANES parameter of sugarbird_eq set to 4, built by the
same make target with DESIGN_FILES naming the copy and SIM a folder of its
own.

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - LANES
     - Top runs
     - Fusion loops
     - Latency (limit 32 cycles)
   * - 3
     - 12 of 12 pass
     - 953
     - 30 cycles in every loop
   * - 4
     - 12 of 12 pass
     - 953
     - 30 cycles in every loop

The figures are from the RTL of commit 9c9cfb0 with the checker of commit
0f8b365. Before that checker, product_for_tree compared the entry given to
the tree in V − 1, the cycle in which the tree of commit 5678e45 read it. On
the carry-save tree it stopped test=workload at four lanes at the first P2
(262 ns), although the tree reads the right entry, because the fill shifts
the buffer between V − 2 and V − 1. It now compares the record that the
entry had in V − 2.

Each assertion was seen to fail on a copy of the RTL with one fault, in
test=workload, with Verilator's error limit raised to 20
(+verilator+error+limit+20). A run that reached 20 errors stopped before the
bench's verdict.

.. list-table::
   :header-rows: 1
   :widths: 34 8 18 22 18

   * - Fault in the copy
     - LANES
     - First failure
     - Assertions failed in the first 20 errors
     - Bench verdict
   * - the tree is given entry 1 of the product buffer
     - 3
     - 322 ns, product_for_tree
     - product_for_tree, sum_for_q
     - fails
   * - the tree is given entry 2, the entry for a read in V − 1
     - 4
     - 262 ns, product_for_tree
     - product_for_tree, sum_for_q
     - fails
   * - the product buffer also shifts in step 14 of the π job
     - 3
     - 4,894 ns, product_for_tree
     - product_for_tree, product_for_next, product_for_step
     - stopped
   * - the coming layer's sum reads the entry above
     - 3
     - 324 ns, sum_for_q
     - sum_for_q
     - fails
   * - no shift at the end of step 0 of a P2
     - 3
     - 324 ns, sum_for_q
     - product_for_next, product_for_step, sum_for_q
     - stopped
   * - no shift at the end of step 6 of a P2
     - 3
     - 330 ns, sum_for_q
     - product_for_step, sum_for_q
     - stopped
   * - the first P1 after every core reset (power-up among them) does not
       fill the product buffer
     - 3
     - 322 ns, product_for_tree
     - product_for_tree, product_for_next, product_for_step
     - fails
   * - the p select of entry 3 stays set in step 23
     - 3
     - 254 ns, p_selects_in_step
     - p_selects_in_step, p_words_in_step
     - stopped, and passes with the limit lifted (390 errors)
   * - the same
     - 4
     - 224 ns, p_selects_in_step
     - p_selects_in_step, p_words_in_step
     - fails
   * - each p select takes its word from the other thread's bank
     - 3
     - 250 ns, p_words_in_step
     - p_words_in_step
     - fails
   * - gamma_step in energy step 1
     - 3
     - 305 ns, energy_for_gamma
     - energy_for_gamma
     - fails
   * - column 3's energy left out of energy_sum
     - 3
     - none
     - none
     - fails, first result
   * - the first stage's data fields load on early_valid, a cycle late
     - 3
     - 323 ns, sum_for_q
     - sum_for_q
     - fails
   * - the first stage's data fields load in every cycle
     - 3
     - none
     - none
     - all 12 top runs pass at three lanes (C-7)

No top run aims its core reset at a job step. test=core_reset was also run by
hand through the same builds with seeds 13 to 60 at both lane counts, 48
runs each. Every one of those runs passed with every assertion, and their
resets reached eq_recursion at these points:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Core reset reaches eq_recursion in
     - Runs at three lanes
     - Runs at four lanes
   * - V − 2 or V − 1 of a P2
     - 3
     - 4
   * - steps 0 to 7 of a P2
     - 9
     - 15
   * - steps 15 to 22 of an MF or P2 (the p read)
     - 2
     - 13
   * - energy steps 3 to 10 of a P1 that fills (the σ²p operands)
     - 11
     - 9
   * - energy steps 5 to 12 of a P1 that fills (the fill's shifts)
     - 8
     - 13

In the 12 top runs, the reset of test=core_reset reaches energy step 6 of a
filling P1 at three lanes and step 20 of a P2 at four, where it cuts one
fusion loop. The resets of test=config_reset and test=reset_mid fall between
jobs.

Cases
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 6 30 34 30

   * - ID
     - Case to work through
     - Outcome
     - Covered by
   * - C-1
     - In V − 2 the product buffer entry given to the tree (TREE_ENTRY)
       holds σ²p + 128 of layer 0 from the P1 of the P2's thread and
       iteration, at four lanes (entry 3) and at three (entry 0).
     - Holds. The first stage registers layer_product at the end of V − 2,
       ahead of any shift at that edge, and tree_entry shows it in V. At four
       lanes V − 2 = E + 10 follows the fill's shifts at the ends of E + 5 to
       E + 9, so layer 0 is in entry 3, and layers 5 to 7 enter at the ends
       of V − 2, V − 1 and V (the last shift also serves step 0). At three
       lanes V − 2 = E + 18, the fill ended at E + 12 and nothing shifts
       before step 0, so layer 0 is in entry 0.
     - Assertions product_for_tree (the record of the entry in V − 2) and
       sum_for_q in step 0 (tree_entry against 2V of the first beat plus
       the entry that step 0 reads).
   * - C-2
     - In steps 0 to 6 of a P2, the entry read for the coming layer
       (NEXT_ENTRY) holds that layer's σ²p + 128, at both lane counts.
     - Holds, as at 5678e45, since this read did not change. In step k
       layer k + 1 is in entry 1 at three lanes, after the k shifts of
       steps 0 to k − 1, and in entry 2 at four lanes, where the fill's
       last shift is step 0's.
     - Assertions product_for_next and sum_for_q (every sum used in steps
       0 to 7 equals 2V of the step's own layer plus σ²p + 128 of that
       layer).
   * - C-3
     - The coming layer is right in each of steps 0 to 6, with the second
       beat held at the tree output through steps 1 to 3 and the next job's
       first beat entering the tree's first stage in step 3 or later.
     - Holds. The coming layer is layer 1 of the first beat at the tree
       output in step 0, entry 1 of the beat buffer loaded at the end of
       step 0 in steps 1 and 2 (layers 2 and 3), layer 0 of the second beat
       at the tree output in step 3, and entry 1 of the buffer reloaded at
       the end of step 3 in steps 4 to 6. The second beat's rows load at the
       end of V − 1 and reach tree_data in V + 1. The hold through V + 3 is
       C-7. The next beat into the first stage is the other thread's energy,
       in cycle E + 16R − 1, which is step 8R + 3.
     - Assertion sum_for_q, with second_beat_in_step and second_beat_held in
       eq_recursion.
   * - C-4
     - No job of the other thread shifts the product buffer from V − 2 to
       V + 6. The tree's sum of layer 0 is formed anew in every cycle and
       read in step 0 alone.
     - Holds. From the first fill shift to the last read the buffer is used
       from E + 5 to V + 6, and the read in V − 2 lies inside. The other
       thread's fill shifts at E ± 16R + 5 to E ± 16R + 12 and its MF or P2
       steps 0 to 6 at V ± 16R to V ± 16R + 6, all outside that span at
       R = 2 and R = 3. At four lanes the buffer shifts in every cycle of
       the span, and at three in all but E + 13 to V − 1, where the other
       thread's π job runs its steps 13 to 16. The same thread's MF is in the
       slot before its P1 of iteration 1, and its P1 of iteration 3 does not
       fill. tree_entry in cycle c comes from the hubs' column_data and
       layer_product of c − 2, so it is right in V alone, and its one reader
       is the layer 0 select (layer_tree), which is set in step 0 only.
     - Assertions product_for_tree, product_for_next and product_for_step,
       whose record of each entry's layer, thread and iteration moves with
       every shift of the buffer. sum_for_q fails a read of tree_entry in
       any other step.
   * - C-5
     - A core reset at any point of a P1, of its P2 or between them leaves
       no value of an earlier job in use after the reset, although the
       product buffer, the tree's rows, tree_data, tree_entry, energy_sum
       and the sum register have no reset.
     - Holds. The reset clears the job steps, the queue and the valid bits of
       the hubs and the tree. A step 0 after it needs a beat taken by a hub
       after the reset, so V − 2 lies after it and tree_entry is formed from
       the new beat. The next P2 of a thread follows that element's MF and
       its own P1, which refills all eight entries of the buffer. tree_data
       and the entry rows take the new beats, energy_sum is formed in every
       cycle from the hubs' registers, and the sum register is written at
       every edge and read only in steps 1 to 7.
     - Assertions product_for_tree, product_for_next and product_for_step.
       A reset clears their record, so an entry filled before a reset fails
       them. The reset points reached are listed above.
   * - C-6
     - The new paths close at the slow corner: the product buffer, on its
       gated clock, into the tree's first stage across the spine, the hubs
       into the first stage, the second stage's adds, and the p words and
       the flags of q into the operand registers, whose gated clock arrived
       91 ps early in run cts-top-8.
     - Holds. Sign-off of the routed top on the RTL of 9c9cfb0 (run
       signoff-top-11) reads a worst setup slack of +19.0 ps at the slow
       corner over every path of the top, these among them; its worst path
       runs from tile 7 into column hub 3. Before the layout, placed with
       ideal clocks (run rtl-adder-path-5), the first stage from the hubs
       read +154.1 ps, the second stage +144.7 ps, and the p read +273.6 ps
       and the flags of q +221.9 ps into the operand registers.
     - Sign-off of the routed top, with the tile of run signoff-tile-12
       (run signoff-top-11).
   * - C-7
     - The rows of the first stage's data fields hold the second beat while
       no beat arrives, so that tree_data, which loads in every cycle, shows
       it from step 1 to step 3.
     - Holds. The rows load at the end of a cycle with column_valid and
       hold otherwise, and tree_data follows them a cycle later. No beat is
       taken at the ends of V and V + 1 (early_valid is low in steps 1 and
       2), so the rows keep the second beat, taken at the end of V − 1,
       through V + 2, and tree_data shows it in V + 1 to V + 3. Note that
       eq_col_hub holds column_data between beats as well, so the enable
       repeats that hold. A copy whose rows load in every cycle passes all
       12 top runs at three lanes, and the enable is not needed for the
       function.
     - Assertion sum_for_q in steps 1 to 7 and second_beat_held in
       eq_recursion.
   * - C-8
     - γ takes energy_sum in the cycle in which it holds the energy of its
       own P1, and nothing reads the energy's bits in tree_data.
     - Holds. gamma_step is set in energy step 0 alone, the cycle E in which
       the energy is at the tree output. The energy rows load in every cycle
       from the hubs' column_data, which holds the energy from E − 2 to the
       next beat, so energy_sum in E is the sum of the four column energies.
       Four energies below 2^36 sum to less than 2^38, so the 38-bit rows
       drop no carry. tree_data holds the energy's bits read as fields from
       E to the next beat, and it is read only from V to V + 3.
     - Assertion energy_for_gamma, and every bench run's comparison of every
       result with the bench's arithmetic.
   * - C-9
     - The p selects, decoded a cycle ahead and without a reset, are set
       exactly in the steps of their own job and thread, after a core reset
       and where the two threads' jobs meet.
     - Holds. Each select is registered from the same next step and thread
       as p_read_step and fill_load, so in every cycle it equals the decode
       of the current step. vector_thread does not change in steps 15 to 22,
       nor energy_thread in steps 3 to 10, because the next job of either
       kind starts 16R cycles later. At four lanes the p read of one thread
       ends in E + 34 and the σ²p fill of the other starts in E + 35, so a
       select left set one cycle longer would add one thread's p to the
       other's σ²p operand. The selects registered at the first edge of a
       core reset may still come from a running job, but the job flags and
       early_valid clear at that edge, so from the second edge on the
       selects decode inactive jobs and are clear when the reset ends.
     - Assertions p_selects_in_step (the selects against the step, thread
       and entry of their cycle) and p_words_in_step (the words against the
       bank entries they stand for, zero outside their steps), with
       scale_operands_free in eq_recursion. At three lanes a select left set
       in step 23 meets no operand load, so only the assertions find it.

Samples are loaded across the admission
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The scheduler loads an element's samples into the register files from the
second edge after its last beat, and admits it once the load has begun (at
three lanes) or run 3 cycles (at four). The sample buffer writes each element
where the one before it is read from, turning its map by one transpose an
element, so the port takes the next element while the load still runs. The
tiles do not change.

.. list-table::
   :header-rows: 1
   :widths: 6 30 34 30

   * - ID
     - Case to work through
     - Outcome
     - Covered by
   * - C-10
     - Beats one every four cycles at three lanes and every two at four, each
       element complete before the next free slot start. Single elements whose
       last beat comes 5 to 34 cycles before a free slot start. A second
       element sent at full rate behind the first, at three lanes.
     - Failed. The load started two cycles after the element was complete
       and had to finish before admission, and a hold of a slot after each
       admission kept the next load back. An element needed its last beat 35
       cycles before a slot start, the spaced elements were admitted every 240
       cycles at three lanes and 160 at four instead of 144 and 96, and the
       second element missed the slot after the first. Fixed as above. Each
       beat is checked against the tile's rule for the MF command of its own
       element (C + 2R·m − 4 at the latest) and of the element before
       (C + 2R·(m + 1) at the earliest). An element is now admitted at a free
       slot start 2 or more cycles after its last beat at three lanes and 5
       or more at four.
     - Assertions sample_before_read, sample_lead_on_mf, sample_after_read
       and admit_after_load_start in eq_scheduler, and write_after_read,
       read_before_next, read_while_loaded and read_count_in_step in
       eq_sample_in. Top bench test=spaced_samples, at three lanes and at
       four.
