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

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - ID
     - Case to work through
     - Check that covers it
   * - C-1
     - Two cycles before the first beat of a P2 reaches the tree output, the
       product buffer entry given to the tree holds σ²p + 128 of layer 0 of
       that P2, at four lanes (entry 3, with the last two σ²p of the P1
       still to enter) and at three (entry 0).
     - every top run at three lanes; four lanes has no run
   * - C-2
     - In steps 0 to 6 of a P2, the entry read for the coming layer holds
       that layer's σ²p + 128, at both lane counts.
     - as C-1
   * - C-3
     - The coming layer is right in each of steps 0 to 6, with the second
       beat held at the tree output through steps 1 to 3 and the next job's
       first beat entering the tree's first stage in step 3 or later.
     - as C-1
   * - C-4
     - No job of the other thread, 16R cycles earlier or later, shifts the
       product buffer in the two cycles before a P2's first beat or in its
       steps 0 to 6. The tree's registers for the sum of layer 0 load in
       every cycle, so the sum is read in step 0 alone.
     - as C-1
   * - C-5
     - A core reset at any point of a P2 leaves no sum of an earlier job in
       use after the reset, since neither new register has a reset.
     - test=core_reset and test=reset_mid
   * - C-6
     - The new paths close at the slow corner: the product buffer in the
       recursion unit into the adder tree's first stage across the spine,
       and the tree's sum of layer 0 through the flags of q into the operand
       registers, whose gated clock arrived 91 ps early in run cts-top-8.
     - placement and sign-off of the top
