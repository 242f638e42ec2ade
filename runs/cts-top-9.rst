Clock tree with port registers at the mean arrival (trial)
=========================================================

The tree stage of the top was tried on the placed database of run
place-top-6 (the RTL before the change of run rtl-adder-path, so its setup
figures are not those of the current design) with the clock hooks of commit
bede52d, at 8 and 4 threads in scratch folders. Trial A ran the whole stage
with the first version of the hooks (leaf split, balance, port alignment,
macro feeds of 50 um stages, delay cells for hold). Trial B ran the hooks
alone on the same tree with the committed version (late groups fed from
earlier nodes, 100 um feed stages, root delay when a macro cannot be
reached). Figures are placement estimates at the slow corner with the late
derate unless a corner is named; the port figures are midway between early
and late, as sign-off measures them.

Cause
-----

Sign-off counts every port budget from the register nearest the mean arrival
of all the top's registers, and holds the registers on port paths within
47.2 ps of that mean at every corner. The tree builder hangs the bus edge,
sample and channel registers on whatever leaf is near, and after balancing
their groups sat up to 63 ps after the mean. Together with the early and
late derates on two clock paths that share only the port, each input bit then
needed 100 ps or more of data delay, which hold repair built from three BUFx2
in a row (1,369 cells on port nets at the tree stage of run cts-top-8, and
532 more at the west edge in the repair round of run eco-top-4).

Fix
---

* Registers on a net that also drives tree buffers get a leaf buffer of
  their own at their centroid (105 nets on the placed top), so that no
  register sits on an upper level of the tree.
* The groups (one leaf buffer, or one clock gate with its subtree) that hold
  registers on port paths are brought to the mean of all registers. An early
  group gets BUFx2 ahead of its driver, a late group a feed of its own from an
  earlier node of the tree: a chain of BUFx12 every 100 um, with BUFx2 pads at
  its start, corrected over three passes by the error measured.
* Every other group later than the balance target gets such a feed too (24
  groups before the macros join, 93 after).
* Tiles and SRAMs join through the same feeds, the clock port's own net among
  the candidate nodes, so that the far tiles of the upper row can be reached.
* The balance and everything after it use 0.095 fF/um for clock wire, the
  extracted figure of the routed top's clock nets (run est-top-1), in place
  of the 0.17 fF/um of the M5 estimate.
* Hold repair may use the kit's HB delay cells.
* Leaf clusters of at most 16 registers within 30 um (24 within 40 before).

Results
-------

::

                                          cts-top-8       trial A          trial B
    port registers against the mean, SS   -16.1..+62.7    -14.3..+30.0     -12.8..+21.7 ps
    port registers against the mean, FF   -11.5..+43.8    -14.4..+22.3     -9.6..+27.2 ps
    port registers over 47.2 ps            47 of 834       0                0
    tile clock pins against their target  -19.7..+45.6    -3.5..+74.8      -7.5..+3.9 ps
    SRAM clock pins against their target  -32.5..+6.3     -7.6..+5.4       -7.0..+7.7 ps
    group means after the macros joined    613.6..693.5    600.2..670.7     598.9..640.6 ps
    hold cells on port nets               1,369           972              not repaired
    hold cells in all                     10,935 BUFx2    6,526 HB4xp67    not repaired
    worst hold after repair               -75.0           -4.6             not repaired

Trial A left two cells on most bus and channel data bits: the port registers
at the mean still see about 60 ps at the slow corner from the derates alone
(0.95 on the reference register's clock path against 1.05 on the capturing
one, about 600 ps each, with no common path to credit) plus their residual
offset. In trial A the worst input path before repair was bus_in_lo_data[73]
into u_bus_west_lo, -108.9 ps, against a reference register 10 ps before the
mean and a capturing register 30 ps after it.

The feeds settle to about 10 ps of their targets: a BUFx2 pad takes 18 to
22 ps, so a feed cannot be trimmed finer. The SDC is read before the stage's
parasitics exist in every stage but the tree stage, so its reference register
is picked on arrivals without wire delay; on the routed top of run
route-top-2 that register clocked 7.5 ps (slow) and 11.9 ps (fast) before the
mean once the global-route parasitics were loaded. This is not changed yet.

Not checked: the trial's setup figures (old RTL), clock-pin slew, and any
stage after the tree.
