Sum for q a cycle ahead of its step
===================================

Sign-off of the routed top before its repair round (runs signoff-top-1 and
signoff-top-2) missed setup by 82.8 ps at the slow corner on 45 endpoints,
all of them operand registers of the scale pair. At global route of run
cts-top-8 the worst path read::

     3    2.8   43.6   82.0  756.8 v u_adder_tree/tree_data[40]$_SDFFCE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
     2   12.5  162.8   75.5  832.3 ^ u_adder_tree/_05804_/Y (INVx1_ASAP7_75t_L)
     1    1.0   48.5   71.3  903.6 v u_recursion/_25561_/Y (NOR2x1_ASAP7_75t_R)
    ...
                38.3    2.7 1587.6 ^ u_recursion/g_operand[1].operand[31]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                            -116.7   slack (VIOLATED)

Cause
-----

The path is the step of q in eq_recursion. Layer 0 of a P2 was taken
straight from the tree output (layer_sum), added to σ²p + 128 from the
product bank in a 34-bit carry-propagate add, and the saturation and
exact-half flags of q (q_code) were formed from the sum before the operand
select. That is an adder, a zero and range test after it and two selects in
one cycle. The operand registers are clocked through their clock gate, which
captured 91 ps ahead of the launching register group.

Wire is a small part of it. On the placed database of run place-top-6 the
tree_data[40] register stands at (319.8, 139.9) µm and its load in the
recursion unit (the NOR2) 28 µm to the west. The net carries 5.4 fF of wire
at placement. The INVx1 and the NOR2 took 108.2 ps there (6.8 fF) and 146.8
ps at global route (12.5 fF), so the wire between the units costs about
40 ps. Along the worst placed path (tree_data[7]) the buffered net runs about
40 µm to the recursion unit. The other 16 cells, about 680 ps at global
route, are logic in the recursion unit.

Fix
---

The sum 2V + σ²p + 128 is registered a cycle before the step of q, which
now holds only the flags and the operand select. The fusion loop keeps its
30 cycles.

* eq_adder_tree: the second stage adds the doubled pair sums of layer 0 to
  σ²p + 128 of that layer (layer_product, from the recursion unit) and
  registers it on first beats (tree_entry).
* eq_recursion: layer_product is the product bank entry that holds layer 0
  in the cycle before the first beat (entry 2 at four lanes, 0 at three).
  The sum of each further layer is registered in the step before its own
  (entry_sum), from layer 1 at the tree output in step 0, layer 4 at the
  tree output in step 3 and entry 1 of the beat bank otherwise. The register
  runs on the ungated clock, and its selects (coming_first, coming_second)
  serve P2 alone.
* sugarbird_eq: the two new connections. The tile does not change.

A first placement of the change (run rtl-adder-path-1, commit 72bc84a) had
the sum register on the beat bank's gated clock, with its select shared with
the bank's fill (alpha_factor_load after merging), and read 872.6 ps into it,
292 ps of that in the select's fanout. Commit 5678e45 gave it the ungated
clock and selects of its own.

Results
-------

Placement of the top at 4 threads from synthesis, on the tile views of the
main build. Slow corner, placement parasitics, ideal clocks, 28 ps
uncertainty. Arrival is from the launching clock edge, and cells count every
cell after the start register, buffers included. Run place-top-6 is the
placement of the routed database that sign-off read.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - place-top-6 (258238c)
     - rtl-adder-path-2 (5678e45)
   * - worst path, adder tree into the operand registers
     - 881.2 ps, 20 cells, +5.3 ps (tree_data[7])
     - 504.1 ps, 8 cells, +374.3 ps (tree_entry[25])
   * - worst path, adder tree into the recursion unit
     - the same
     - 778.4 ps, 18 cells, +113.5 ps (tree_data[0] into entry_sum[0][33])
   * - worst path into the operand registers, any start
     - the same
     - 800.7 ps, 9 cells, +91.3 ps (direction_thread, the p read)
   * - worst path within the adder tree's second stage
     - 792.6 ps, 15 cells, +93.4 ps (into tree_data[36])
     - 885.5 ps, 17 cells, +0.9 ps (into tree_data[37]); 881.3 ps, 19
       cells, +9.9 ps into tree_entry[30]
   * - worst path into the recursion unit
     - 876.1 ps, 20 cells, +1.7 ps (update_step into r_entries)
     - 874.8 ps, 15 cells, +12.0 ps (scalar_product into x_step)
   * - worst setup slack before and after repair at placement
     - −83.1 ps, +1.2 ps
     - −127.7 ps (pair stage from the hubs), +0.9 ps
   * - adder tree / recursion unit after synthesis
     - 6,009 cells, 851.6 µm² / 19,299 cells, 2,708.7 µm²
     - 6,990 cells, 961.3 µm² / 19,656 cells, 2,763.7 µm²
   * - placed design area
     - 77,062 µm²
     - 77,207 µm²

Run rtl-adder-path-1 read 702.6 ps into the operand registers (layer_tree[1],
the select of layer 0, 10 cells) and 883.6 ps into tree_entry.

The path that failed is now short. The extra adder took its place in the
adder tree's second stage, whose worst path rose from 792.6 to 885.5 ps and
is now the worst of the placed design. Both ends of it are on the ungated
register tree, so the early capture through a clock gate that sank the old
path does not apply, but it has no more margin than the rest of the
recursion unit. The p read into the operand registers (800.7 ps here) was
below 702.6 ps in run rtl-adder-path-1, and its spread comes from the
buffering of vector_thread.

Checks
------

* python3 -m pytest -q tests/model: 84 passed.
* signoff --only lock,design,bench,coverage,mutants -j 4 on sugarbird_eq at
  5678e45: design, bench (16 of 16), coverage (lines 1,245 of 1,245,
  branches 375 of 375) and mutants (28 of 30 and 20 of 20) pass. The two
  survivors are the known ones (a feeder's row_valid stuck at 1, and
  head.kind != KIND_P1 behind alpha_factor_load). Lock is N/A because the
  worktree has no lock folder beside it.
* make -f scripts/sim.mk check-fusion-latency at LANES = 3: 30 cycles in all
  817 loops of the 12 top runs.
* The 12 top runs at LANES = 4, in a scratch copy of the RTL with the
  parameter changed: every run passes, 30 cycles in every loop.
* The top testbench fails (test=workload and test=extremes, the first
  element's result) on a scratch copy with layer 0 taken from entry 1 of
  the product bank at three lanes.

Not run: the tile's sign-off checks (no tile file changed), the clock tree,
routing and sign-off timing of the changed top, the fast corner, the
four-state and scan-shift checks (they run on netlists of a routed level),
and equivalence at this commit. The cases of the change (C-1 to C-6 in
doc/design_review.rst) were worked through afterwards: C-1 to C-5 hold at
three and four lanes and have assertions of their own in eq_recursion
(product_for_tree, product_for_next, product_for_step, sum_for_q), each
seen to stop a run on a faulty copy; C-6, the timing of the changed top,
waits for its routed sign-off.
