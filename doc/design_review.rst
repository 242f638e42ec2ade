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
       beat, and the update goes first.
     - test=hazard presents an update's first beat and the last sample beat
       of an element of the same block in one cycle, eight times (half of
       them behind an element of that block in flight), and requires the new
       slice in each element. It also runs the update case, whose new slice
       arrives while its elements are sent.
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
The sum is now registered a cycle before that step. For layer 0 the adder
tree's first stage reduces the four column sums, doubled, and σ²p + 128 of
layer 0 to two rows in carry-save form, and its second stage adds them. The
recursion unit supplies σ²p + 128 from its product buffer while the first
beat enters the tree's first stage. For layers 1 to 7 the recursion unit adds
the coming layer to its σ²p + 128 in the step before, from layer 1 of the
first beat at the tree output (step 0), from layer 4 at the tree output
(step 3), and otherwise from entry 1 of the beat buffer. The step of q keeps
its cycle, so the fusion loop stays at 30 cycles, and the tiles do not
change.

The cases were worked through the RTL of eq_adder_tree, eq_recursion and
sugarbird_eq at three lanes (R = 3) and at four (R = 2), where R is the number
of cycles a row takes. A P2 is in step k in cycle V + k, V being the cycle in
which its first beat is at the adder tree output, and the energy of its P1 is
at the tree output in cycle E = V − 8R + 4. The product buffer shifts toward
entry 0, taking σ²p + 128 of layer l of a P1 into entry 7 at the end of
energy step 5 + l, and it shifts again at the end of each of the P2's steps 0
to 6. The other thread's jobs lie 16R cycles earlier and later. Each
assertion named below stops any of the fusion-loop check's top runs in which
its case fails. Each was
seen to fail on a copy of the RTL with the fault given, and all of them pass
in the 12 top runs at three lanes and, in a copy of the RTL with LANES set to
4, in the same 12 runs at four lanes. The bench cannot set LANES itself.

The assertions and the tags they read were first written into eq_recursion
(commit e6a5422) and run there. Their logic, although unused by the design,
changed the synthesized netlist of the recursion unit (50 µm² more), and a
guard that keeps it from synthesis is refused by sign-off's design check. They
now stand in the checker tb/sim/eq_recursion_checks.sv, which is bound to
eq_recursion and takes NEXT_ENTRY and TREE_ENTRY from the unit's own
localparams, so it checks the entries that the RTL reads. The RTL is
unchanged. Sign-off's design check also refuses a bench that binds into the
design, so the checker is not in the bench of design.json. It is built with
the fusion-loop probe instead (scripts/sim.mk check-fusion-latency), whose 12
top runs execute it, and a failed assertion fails that check. Sign-off's
bench, gate-level, coverage and mutant runs do not execute it.

The checker was compared with the assertions of e6a5422 in one build that
held both, at three lanes. Its tags, step flag and sums equalled theirs in
every cycle after the first reset of all 12 top runs, and on four faulty
copies of the RTL both sets failed test=workload at the same edges, with
Verilator's error limit raised to 20:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Fault in the copy
     - First failure
     - Assertions failed in the first 20 errors
   * - the product buffer also shifts in step 14 of the π job
     - 4,894 ns, product_for_tree
     - product_for_tree, product_for_next, product_for_step
   * - the coming layer's sum reads the entry above
     - 324 ns, sum_for_q
     - sum_for_q
   * - no shift at the end of step 0 of a P2
     - 324 ns
     - product_for_next, product_for_step, sum_for_q
   * - no shift at the end of step 6 of a P2
     - 330 ns
     - product_for_step, sum_for_q

The copy with LANES set to 4 was not run with the checker.

.. list-table::
   :header-rows: 1
   :widths: 6 30 34 30

   * - ID
     - Case to work through
     - Outcome
     - Covered by
   * - C-1
     - Two cycles before the first beat of a P2 reaches the tree output, the
       product buffer entry given to the tree holds σ²p + 128 of layer 0 of
       that P2, at four lanes (entry 3, with the last two σ²p of the P1
       still to enter) and at three (entry 0).
     - Held at 5678e45, where the tree read its entry a cycle later, in
       V − 1. In that cycle the buffer has taken six layers at four lanes
       (V − 1 = E + 11), so layer 0 is in entry 2 and layers 6 and 7 enter
       at the ends of V − 1 and V. At three lanes (V − 1 = E + 19) the fill
       ended at E + 12, so layer 0 is in entry 0. The shift at the end of
       E + 12 at four lanes serves the fill and step 0 at once. Not yet
       worked through for the read in V − 2.
     - Assertion product_for_tree: the entry given to the tree holds layer 0
       from the P1 of the P2's thread and iteration. At 5678e45 it stopped
       test=workload and test=core_reset at the first P2 on a copy that
       gives the tree entry 1.
   * - C-2
     - In steps 0 to 6 of a P2, the entry read for the coming layer holds
       that layer's σ²p + 128, at both lane counts.
     - Holds. In step k layer k + 1 is in entry 1 at three lanes, after the
       k shifts of steps 0 to k − 1, and in entry 2 at four lanes, where the
       fill's last shift is step 0's.
     - Assertions product_for_next (the entry read for the coming layer) and
       sum_for_q (every sum used in steps 0 to 7 equals 2V of the step's own
       layer plus σ²p + 128 of that layer). sum_for_q stopped test=workload
       in step 1 of the first P2 on a copy that reads the entry above.
   * - C-3
     - The coming layer is right in each of steps 0 to 6, with the second
       beat held at the tree output through steps 1 to 3 and the next job's
       first beat entering the tree's first stage in step 3 or later.
     - Holds. The coming layer is layer 1 of the first beat at the tree
       output in step 0, entry 1 of the beat buffer loaded at the end of
       step 0 in steps 1 and 2 (layers 2 and 3), layer 0 of the second beat
       at the tree output in step 3, and entry 1 of the buffer reloaded at
       the end of step 3 in steps 4 to 6. The second beat is at the tree
       output from step 1 and stays there to step 3 because the first stage
       is empty in steps 1 and 2. The next beat into the first stage is the
       other thread's energy, in cycle E + 16R − 1, which is step 8R + 3.
     - Assertion sum_for_q, with the existing second_beat_in_step and
       second_beat_held. sum_for_q stopped test=workload in step 3 of the
       first P2 on a copy that takes the second beat at the tree output in
       step 2.
   * - C-4
     - No job of the other thread, 16R cycles earlier or later, shifts the
       product buffer in the two cycles before a P2's first beat or in its
       steps 0 to 6. The tree's registers for the sum of layer 0 load in
       every cycle, so the sum is read in step 0 alone.
     - Held at 5678e45. From the first fill shift to the last read the
       buffer is used from E + 5 to V + 6. The other thread's fill shifts at
       E ± 16R + 5 to E ± 16R + 12 and its P2 or MF steps 0 to 6 at
       V ± 16R to V ± 16R + 6, all outside that span at R = 2 and R = 3. At
       four lanes the buffer shifts in every cycle of the span, and at three
       in all but E + 13 to V − 1, where the other thread's π job runs its
       steps 13 to 16. The same thread's MF is in the slot before its P1 of
       iteration 1, and its P1 of iteration 3 does not fill. At 5678e45 the
       tree wrote its sum of layer 0 only for a first beat of an MF or P2 in
       the first stage, the cycle before that job's step 0, and only step 0
       of a P2 read it, so no write could fall between. Not yet worked
       through for the carry-save tree.
     - Assertions product_for_tree, product_for_next and product_for_step,
       whose record of each entry's layer, thread and iteration moves with
       every shift of the buffer. At 5678e45 product_for_tree stopped
       test=workload (at 4.9 µs, with both threads running) on a copy that
       also shifts the buffer in step 14 of the π job. The same shift in
       step 11 or 12 falls in a fill, where the buffer shifts anyway, and
       every run passed.
   * - C-5
     - A core reset at any point of a P2 leaves no sum of an earlier job in
       use after the reset, since neither new register has a reset.
     - Holds. The tree's sum is read only in step 0, one cycle after its own
       write, and the core reset clears the job steps and the tree's valid
       bits, so no step 0 follows a reset without that write. The recursion's
       sum register is written at every edge and read in steps 1 to 7 only.
       Its sources have no reset either, but after a core reset the core
       stays in reset to edge 17, the next P2 of a thread comes after that
       element's MF and its own P1, and that P1 refills all eight entries.
     - Assertions product_for_tree, product_for_next and product_for_step.
       A reset clears their record, so an entry filled before a reset fails
       them. They pass in every top run, among them test=core_reset,
       test=reset_mid and test=config_reset. Their core resets are not aimed
       at a P2, and the fusion-loop probe counts two elements and no loop cut
       by a reset in test=core_reset, so no run yet resets the core inside
       the steps of a P2. They stopped test=workload at the first
       P2 on a copy that leaves the buffer as it was at the first fill after
       each reset.
   * - C-6
     - The new paths close at the slow corner: the product buffer in the
       recursion unit into the adder tree's first stage across the spine,
       and the tree's sum of layer 0 through the flags of q into the operand
       registers, whose gated clock arrived 91 ps early in run cts-top-8.
     - Open. The changed top has been placed (run rtl-adder-path-2, ideal
       clocks): the tree's sum into the operand registers read +374.3 ps,
       which leaves about 283 ps after an early capture of 91 ps, and the
       worst path into the tree's sum read +9.9 ps, a run record that does
       not name its start. The product buffer's gated launch clock and the
       wire across the spine are not measured until the clock tree and
       routing of the changed top.
     - Clock tree, routing and sign-off timing of the changed top, not run
       yet.
