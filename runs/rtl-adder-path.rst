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
doc/design_review.rst) were worked through afterwards. C-1 to C-5 hold at
three and four lanes, and each is covered by an assertion (product_for_tree,
product_for_next, product_for_step, sum_for_q) that was seen to stop a run
on a faulty copy. The assertions were first written into eq_recursion and
now stand in a checker bound to it in the fusion-loop check. C-6, the timing
of the changed top, waits for its routed sign-off.

Second stage and p read
-----------------------

Routed slack of the top had fallen 80 to 120 ps below placed slack in the
earlier runs, and run rtl-adder-path-2 left two paths with less than that.
Run rtl-adder-path-3 placed dd07ff8 (the same RTL, with the top's grid and
clock tree changes merged since) at 3 threads and gave the same figures. The
worst path of the design ended on the top bit of the energy sum::

     2    3.1   50.6   71.8   71.8 ^ u_adder_tree/pair_data[242]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
     4   21.2   35.2   52.0  123.8 ^ u_adder_tree/place10135/Y (BUFx10_ASAP7_75t_R)
     2    1.2   19.4  109.0  232.8 v u_adder_tree/_11552_/Y (XNOR2x2_ASAP7_75t_R)
    ...
     1    0.8   20.9   48.2  872.7 v u_adder_tree/_12829_/Y (AO222x2_ASAP7_75t_L)
     1    0.7   15.4   12.8  885.5 ^ u_adder_tree/_12830_/Y (INVx1_ASAP7_75t_L)
                              0.9   slack (MET)

The pair registers of layer 0 fed three adders in the second stage: the
data add, the 38-bit energy add and the three-row add into tree_entry. Each
register was buffered for them, and tree_data took a select between the
energy, the data and its hold in front of every bit. The p read went from
the thread register (direction_thread, which carries vector_thread) through
two buffers for 41 loads and the select of one of eight entries, 800.7 ps
with +91.3 ps, into operand registers whose gated clock had arrived 91 ps
early after the tree.

Every sum now leaves the tree's first stage as two rows in carry-save form,
and the second stage is one carry-propagate add from two registers:

* each of the eight fields from its four column sums, two full-adder layers
  behind the hubs, held on column_valid, so tree_data loads in every cycle
  and still shows the second beat through step 3;
* layer 0's sum for q from the rows of its two fields, doubled, with
  σ²p + 128 as a third row, which the product bank now gives two cycles
  before the beat leaves the tree (entry 3 at four lanes, 0 at three);
* the four energies, whose sum leaves on a port of its own (energy_sum) for
  γ.

The recursion unit selects the p words for the scale operands by AND-OR,
under flags registered a cycle ahead for each thread and entry
(p_read_select) and for each thread in the fill of σ²p (fill_select). A word
is zero outside its steps, so the operand select no longer gates it.

A first placement with the pair stage kept (run rtl-adder-path-4, commits
8c91b0a and 9ea04b2) read 828.0 ps into tree_data, whose register sat
beside its loads in the recursion unit and took its hold select after
10.8 fF of wire, and 884.2 ps from the hubs into the pair registers. Commit
4e7f2e4 put the data fields in carry-save form as well and moved the hold to
the first stage.

Placement of the top from synthesis at 3 threads (slow corner, placement
parasitics, ideal clocks, cells counted as above):

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - rtl-adder-path-3 (dd07ff8)
     - rtl-adder-path-4 (9ea04b2)
     - rtl-adder-path-5 (4e7f2e4)
   * - worst path into the tree's second stage
     - 885.5 ps, 17 cells, +0.9 ps (tree_data[37])
     - 828.0 ps, 13 cells, +58.1 ps (tree_data[58])
     - 729.7 ps, 15 cells, +144.7 ps (energy_sum[37])
   * - into tree_data
     - the same
     - the same
     - 720.1 ps, 14 cells, +166.9 ps (tree_data[59])
   * - into tree_entry
     - 881.3 ps, 19 cells, +9.9 ps
     - 718.6 ps, 14 cells, +168.3 ps
     - 652.4 ps, 13 cells, +239.5 ps
   * - p read into the operand registers
     - 800.7 ps, 9 cells, +91.3 ps (direction_thread)
     - 556.4 ps, 5 cells, +329.9 ps (p_read_select[2])
     - 615.0 ps, 7 cells, +273.6 ps (p_read_select[5])
   * - worst path into the operand registers
     - the p read
     - 737.5 ps, 14 cells, +147.5 ps (layer_tree[0], the flags of q)
     - 656.5 ps, 10 cells, +221.9 ps (layer_tree[1])
   * - tree's first stage, from the hubs
     - 882.8 ps, 17 cells, +2.9 ps
     - 884.2 ps, 16 cells, +1.8 ps
     - 737.0 ps, 8 cells, +154.1 ps (entry_partial[40])
   * - worst path of the design
     - tree_data[37], +0.9 ps
     - pair_data[59] from the hubs, +1.8 ps
     - 887.7 ps, 18 cells, +3.9 ps (scale_carry into update_step[0][37])
   * - worst setup slack before repair at placement
     - −127.7 ps (pair stage from the hubs)
     - −76.6 ps (chn_ready)
     - −99.0 ps (scan_out[35])
   * - adder tree / recursion unit after synthesis
     - 6,990 cells, 961.3 µm² / 19,656 cells, 2,763.7 µm²
     - 6,849 cells, 1,003.8 µm² / 19,458 cells, 2,761.9 µm²
     - 6,032 cells, 896.7 µm² / 19,208 cells, 2,729.8 µm²
   * - placed design area
     - 77,207 µm²
     - 77,249 µm²
     - 77,255 µm²

The tree's second stage gained 155.8 ps at its worst endpoint and the p read
185.7 ps. What is left of the p read is mostly the sign of each word, which
drives the 15 upper bits of its operand (162 ps in one OA21x2). The worst
path of the design did not move. It is now the rounding step of the scale
pair in the recursion unit (832.2 ps in run rtl-adder-path-3), which no
commit here changed, and it stands with the rest of that unit between +4
and +60 ps. Note that the flow maps every module with ABC's speed script
after flip-flop mapping, even with SYNTH_ARGS = -noabc, so the adders
written here are restructured, and only a placement shows what a change
gains.

Checks at 4e7f2e4:

* python3 -m pytest -q tests/model: 84 passed.
* signoff --only design,bench,coverage,mutants -j 3 on sugarbird_eq: design
  (14 of 14), bench (16 of 16), coverage (lines 1,265 of 1,265, branches 365
  of 365) and mutants (28 of 30, one more proved equivalent and replaced,
  and 20 of 20) pass. The two survivors are the known ones. Lock was left
  out, since the worktree has no lock folder beside it.
* make -f scripts/sim.mk check-fusion-latency at LANES = 3: 30 cycles in all
  817 loops of the 12 top runs.
* The 12 top runs at LANES = 4, in a scratch copy of the RTL with the
  parameter changed: every run passes, 30 cycles in all 841 loops. These
  runs were made without the review's checker. With the checker as it stood
  then, test=workload stops at four lanes on product_for_tree, which still
  read the entry in V - 1; the checker reads it in V - 2 from 1fb2832 on, and
  all 12 runs pass with it at both lane counts (doc/design_review.rst).
* The top testbench fails (test=workload, the first element's result) on
  that copy with layer 0 taken from entry 2 of the product bank, the entry
  of the previous change.

Not run: the clock tree, routing and sign-off timing of the changed top,
the fast corner, gate-level simulation, equivalence, and the four-state and
scan-shift checks. Cases C-1 and C-4 of the design review were restated for
the new timing but have not been worked through again.
