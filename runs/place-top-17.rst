Top placement density and band rows, judged at global route (run place-top-17)
==============================================================================

The top on the RTL of 9c9cfb0 did not converge in global routing at a
placement density of 0.35 (run groute-top-17): the overflow sat over the
SRAMs of column 2, where only M6 routes horizontally, and in the 11 um bands
above and below them. Its tree-stage database had about 1,073 nets whose
pins lie on both sides of the column (x 333.3 to 380.8 um); 258 of them are
the tiles' bus chain from tile 2 to 3 and 6 to 7, which runs in the channel
beside the SRAMs, so about 815 cross the column. The largest groups were
283 nets inside the adder tree (about 3,500 of its cells west of the column,
2,100 east) and 131 inside the recursion unit, whose cells spilled east of
the column because the spine between SRAM columns 1 and 2 could not hold
them at that density.

Five builds from the floorplan of the same synthesis, each placed with 4
threads (E with 2) in a scratch work tree at commit 345d5c0, then a scratch session
on the placement: the global-route stage's layer adjustments, its slew and
capacitance repair on the placement estimate, and global routing with three
extra iterations (a short route, not the stage). Overflow by layer::

    build                          M2   M3   M4   M5   M6   M7  total  WNS ps
    C  0.35 (the flow's placement) 11   85   40   31   93   74    334  -136.5
    A  0.35, no rows in the bands   9   91   36   19  137   46    338   -82.4
    B  0.40, no rows in the bands   8  126   31   37   42   89    333  -135.8
    D  0.40                        12  114    1   14    3   56    200  -119.0
    E  0.45 (2 threads)             6  118    0   34    0   53    211   -36.0

(WNS is the router's estimate before any setup repair.) In A and B the rows
were cut from the bands above and below every SRAM pair, over its width and
10 um beyond it, so that the bands carry only wires; the placer then put
those cells beside the bands and the crossing moved onto M6 over the SRAMs.
Build D, at a density of 0.40 alone, kept more of the recursion unit and
adder tree west of the column: 864 nets with pins on both sides (606 without
the bus chain), 230 inside the adder tree and 100 inside the recursion unit,
and its overflow on the horizontal layers M4 and M6 fell from 133 to 4.
Build E, at 0.45, left 639 such nets (381 without the bus chain; 197 inside
the adder tree, none inside the recursion unit), no overflow on M4 and M6,
and the shortest worst path. What is left in D and E lies on the vertical
layers M3, M5 and M7, spread over the spine between columns 1 and 2 and at
its west end, where the sample buffer stands. The flow first took 0.40
(commit 12261b1, whose build was stopped after its placement) and then 0.45
(flow/sugarbird_eq/config.mk, commit d389471); the rows in the bands are
kept.
