Design review
=============

Before design work the specification was checked by working concrete cases
through it: area and pin counts against the floorplan, timing budgets across
the levels and corners, the clock and power plans, and the design's own
hazards. Each row is a fault that a failing case showed, with its severity,
the fix now in the specification and the run or test that covers it. Rows R-1
to R-3 came from a second reading of the corrected specification. Runs named
test=... are those of the Verification section of :doc:`plan`.

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 29 18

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
     - test=burst_stop
   * - DR-2
     - The bus has valid and no ready. A 16-cycle core reset in mid-traffic
       cleared the ten stages of each half and lost every beat presented
       during the reset.
     - serious
     - The bus stages have no reset and run through a core reset. After
       power-up, 10 cycles of invalid input flush them.
     - test=core_reset
   * - DR-3
     - Settings read at each element's start reached an element already in
       flight through its thread's copy. σ² written at cycle 100 changed x₃ of
       an element admitted at cycle 0. A held configuration reset also stopped
       admission.
     - serious
     - Each element takes a snapshot of the settings at admission and keeps it
       to its end. The core's copy is refreshed by a crossing, and admission
       does not wait for that crossing.
     - test=registers, test=cfg_reset
   * - DR-4
     - At a slot boundary an element of block 7 was admitted because no
       update of block 7 was open, and in the same cycle the first update
       beat of block 7 was accepted because no element of block 7 was in
       flight. The element read one new row and 63 old ones.
     - serious
     - One arbiter in eq_scheduler decides admission and an update's first
       beat, and the update goes first.
     - test=update_race
   * - DR-5
     - In MF and P2 every row adds to all eight layer sums. At three lanes,
       two accumulators a lane held only six sums, and a row took 3 cycles,
       so a phase was 24 cycles and not 22.
     - serious at three lanes
     - Each lane has ⌈8/LANES⌉ accumulators. At three lanes an element takes
       144 cycles against the required 149.3.
     - trial synthesis at LANES = 4 and 3, and the top testbench built with
       LANES = 3
   * - DR-6
     - With the lower row in R0 and the upper row in MX, the south pins of the
       lower row lay on the die's south boundary and those of the upper row on
       its north boundary, 55 µm from the spine behind their own tiles.
     - serious
     - The lower row is in MX and the upper row in R0, so every south edge
       faces the spine.
     - floorplan check in CI
   * - DR-7
     - Over an SRAM only M6 routes horizontally. About 1,184 wires crossed the
       eastern SRAM of column 1 toward the centre, against about 1,385 usable
       tracks, before the centre's own wiring.
     - serious
     - Each column hub sums its two tiles before its register, and the
       energies share the product wires, which brings the worst crossing to
       about 750 wires. The spine is 100 µm tall, which leaves 8 µm of
       full-stack routing above and below every SRAM.
     - the top's global route without overflow, with its congestion map in
       the run record
   * - DR-8
     - A row's eight P1 products are spread over the lanes, so u needs a sum
       across the lanes before write port 0 and the energy. With those stages
       γ reaches the centre 13 cycles before the first q, not 16.
     - minor
     - eq_lane_sum forms and requantizes u in P1 and feeds eq_energy. The
       reciprocal and α are budgeted at 13 cycles.
     - assertion in eq_recursion that α is valid when the first q arrives,
       active in every top run
   * - DR-9
     - A count of 384 products for each lane would mean 384 cycles an
       element.
     - minor
     - The count is 384 products for each tile, which is 384/LANES cycles at
       four lanes.
     - element interval printed by test=workload
   * - DR-10
     - One feed point for each 50 µm bump puts a bump's whole current into
       one via stack. At about 1.6 W/mm² this is estimated to read 2.7% of
       drop against the 3% limit, where feed points on the straps under the
       pad read 1.3%.
     - minor
     - Each bump is modelled as several feed points on the M9 straps of its
       net under its pad.
     - the top's IR run with bump feed points
   * - R-1
     - After power-up the core's copy of the settings has no defined value,
       and after a core reset it may be stale. An element admitted before the
       first crossing ran with that copy.
     - serious
     - The copy is refreshed after every core reset, and admission is held
       until the first refresh.
     - test=power_up
   * - R-2
     - A core reset in the middle of a channel update closed it with some rows
       of the slice new and the rest old, and a later element of that block
       used the mix.
     - serious
     - Each block has a valid bit, which a core reset clears and only a full
       update of 64 beats sets. Elements of an invalid block wait.
     - test=core_reset_update
   * - R-3
     - A core reset in the middle of an element discarded its first beats, and
       the sample buffer took the remaining beats as the start of the next
       element, so every later element was misaligned.
     - serious
     - smp_tlast ends every element, and an element of any length other than
       32 beats is discarded and counted in DROPPED.
     - test=element_length
