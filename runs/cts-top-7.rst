Balancing the top's tree after it is built (trials at the tree stage)
=====================================================================

The routed top (run route-top-1) misses setup by 143.6 ps and hold by
88.4 ps, and both come from its clock tree rather than its logic. Read from
its extracted parasitics at the slow corner, the worst setup path launches at
626 ps and is captured at 449 ps, and the worst hold path launches at 415 ps
and is captured at 620 ps. Grouped by the buffer or clock gate that drives
them, the top's registers arrive as follows (mean of each group)::

    gated groups (behind a clock gate)      470 to 630 ps
    ungated leaves                          549 to 669 ps

The tree builder builds each gate's subtree apart from the register tree
(it reports "Clock net clk for macros has 69 sinks", the 69 gates) and
balances the two only coarsely. Its -balance_levels option changed nothing
here: a trial with it gave the same arrivals to the picosecond.

flow/scripts/clock_balance.tcl measures each group's mean arrival after the
tree, sets a target at the 90th percentile of the group means weighted by
their register counts, and puts a chain of BUFx2 ahead of the driver of
every group that arrives early. It runs in passes, each sized from the delay
that a stage took in the pass before. The trials below start from the same
placed top (3_place of run place-top-5) and stop before timing repair; their
figures use placement parasitics with the clock wires at M5, as the tree
stage does, and are read at the slow corner with the late derate.

Trial A took each leaf buffer as a group, and joined each SRAM's clock pin
straight to the node whose arrival fit, as the flow did. It added 1,823
buffers, and the SRAMs, joined to leaf nets, delayed those leaves' registers
by about 170 ps (822 ps against a target of 629 ps). Every macro now gets a
buffered feed whose first buffer stands at its node, so the node's net
carries one buffer input and no long wire (flow/scripts/macro_clocks.tcl).

Trial A with the feeds moved the worst setup path onto a clock gate's
enable: the balancing had delayed the registers behind each gate but not the
gate itself, whose own clock came 300 ps before theirs. Trial C therefore
takes all the registers behind a clock gate as one group, driven by the
gate, so that the delay goes ahead of the gate and moves its clock too; the
tree builder balances each gate's own subtree within about 15 ps.

.. list-table::
   :header-rows: 1

   * - Figure (estimated, slow corner)
     - tree as routed in route-top-1
     - trial C
   * - register arrival, 5th to 95th percentile
     - 549 to 690 ps
     - 623 to 655 ps
   * - register arrival, earliest and latest
     - 534 and 735 ps
     - 614 and 705 ps
   * - balancing buffers
     - none
     - 427 (245 groups)
   * - SRAM clock pins against target
     - -63.6 to +37.5 ps
     - -26.6 to +17.7 ps
   * - tile clock pins against target
     - -4.2 to +75.5 ps
     - -18.1 to +38.9 ps
   * - worst setup / hold slack before repair
     - -207.3 / -196.4 ps
     - -135.4 / -149.8 ps

Trial C is not yet routed; what it leaves is known from its paths:

- The worst setup path (-135.4 ps) is the enable of SRAM 0's write-data
  clock gate, which starts at u_chan_in at the east end and crosses the
  die through eight cells (790 ps) to a gate clocked at 437 ps. The result
  buffer's gate (-88.8 ps) is alike.
- The worst hold path (-149.8 ps) is bus_in_lo_valid into u_bus_west_lo:
  the register at the west die edge clocks at 700 ps through a leaf buffer
  with a long wire, while the port's budget counts from the registers' mean.
  The late groups (48 above the target by more than 8 ps) lie at the edges
  and in the column-0 hub, where the tree's upper BUFx4 drives leaves spread
  over 170 µm.
- The recursion unit's path from layer_tree into the operands is 880 ps of
  logic and wire, which repair has to shorten whatever the tree does.

Trial E repeated trial C with BUFx8 in place of BUFx4 as the root buffer,
since the tree's upper BUFx4 stages took 67 to 88 ps each where they drive
leaves across 170 µm (the tree builder puts the root buffer at the head of
every subtree). The registers then arrive 70 ps earlier and closer together
(551 to 578 ps, 5th to 95th percentile; latest 629 ps) with 241 balancing
buffers, and slack before repair is -116.6 ps setup (the same clock-gate
enable) and -129.4 ps hold (the same west bus edge, whose registers still
clock about 90 ps after the rest). The earlier target leaves tiles 4 and 7
82 and 94 ps late, for want of an early enough node near the east end, so
the root buffer stays BUFx4 in the flow until the tiles' feeds can start
earlier.

The balancing and the SRAM feeds are in the flow (CTS_BALANCE = 1 at the
top) for the top's next pass from its tree. The routed top of this pass was
built before them.
