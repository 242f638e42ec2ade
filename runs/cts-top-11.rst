Clock tree on the new RTL, trial on the tile's tree-stage views
===============================================================

The build folder was lost with the machine, so both levels are built again
from an empty folder. While the tile ran its routing stages, the top with the
RTL of 27a9bac (carry-save adder tree, four result data gates, here written
in the scratch tree with the registers still named res_tdata) was taken
through synthesis, placement and its clock tree in a scratch folder at 2 and
3 threads, on views of the rebuilt tile's tree-stage database
(``ABSTRACT_SOURCE=4_cts``, insertion delay 234.4 ps). The figures are the
flow's own, placement parasitics, slow corner. They judge the top's own tree
and logic only, since the tile's final views differ.

The tree stage stopped twice
----------------------------

With the register tree now arriving at 449 ps on average, tiles 4 and 7 stayed
late even when fed from the clock port, so the root-buffer path of
attach_macro_clocks ran for the first time::

    feed pass 3, g_tile\[7\].u_tile/clk: clk with 0 pads, arrives at 241.2 ps, +26.8 ps from its target
    feed pass 3: 9 feeds built, worst 27.5 ps from target
    Error: clock_tree.tcl, 42 invalid command name "NULL"

delay_root asked the timer for an arrival at the clock port, which is no pin
(commit 88da243), and then looked up the root net by the name it had asked
insert_buffer for, which the tool makes unique (clkroot_0 became
clkroot_03533; commit 5ed206d). The procedure now takes the new net from a
load. A probe that adds two root buffers on the tile's tree database fails
with the old procedure and gives 31.4 ps with the new one. Each stop cost one
run of the stage (about 55 minutes at 2 and 3 threads).

Result
------

::

    2 root buffers for 32.5 ps ahead of the top's own tree, which moves 43.2 ps
    mean register arrival 494.0 ps
    feed pass 2, tile clock pins                  -7.4 to +6.7 ps from their targets
    port alignment pass 3: mean 525.4 ps, worst group 8.3 ps off

.. list-table::
   :header-rows: 1

   * - Figure
     - cts-top-10 (RTL 5678e45)
     - cts-top-11 (RTL of 27a9bac, trial)
   * - worst setup / hold before repair
     - -166.1 / -103.0 ps
     - -147.0 / -100.4 ps
   * - worst setup / hold after repair and legalization
     - -49.6 / +8.3 ps
     - -62.9 / +7.1 ps
   * - setup endpoints missing after the tree
     - 3 (res_tready into the result data gate)
     - 1 (scan_in[32] into a res_tdata scan input)
   * - hold cells in all / on input port trees
     - 8,329 / 936
     - 7,958 / 931 (450 of 550 input ports take two)
   * - tile clock pins against their targets
     - -9.9 to +5.2 ps
     - -7.4 to +6.7 ps

The worst path before repair ended on the enable of an SRAM feeder's write
data gate (g_tile[0].u_sram/u_wdata_gate, -147.0 ps), which sizing took to
+5.3 ps. The res_tready path into the result data gates no longer shows
among the misses. The one miss left after legalization is a scan input whose
hold cell, a HB4xp67, drives 19 fF of wire to the register's SI pin (448 ps
of slew, 260 ps)::

    377.0  899.8 ^ input external delay
      7.7  907.6 ^ scan_in[32] (in)
    260.3 1167.8 ^ hold19522/Y (HB4xp67_ASAP7_75t_R)
    195.4 1363.2 ^ hold16328/Y (BUFx2_ASAP7_75t_R)
                 -62.9   slack (VIOLATED)

Global route of the trial
-------------------------

The trial's global route (3 threads) had no overflow on any layer, 21.23% of
the tracks and 1,052,714 um of wire. Its repair_design then found 324 slew
violations and inserted 509 buffers in 323 nets, after which repair_timing
started from a worst slack of -527.0 ps on 801 endpoints::

    0* | ... | -526.973 | -72718.3 | -72024.4 | 801 | u_adder_tree/field_partial\[218\]$_DFFE_PP_/D

A first probe that routed the tree stage's database the same way read
+205.1 ps at that endpoint before any repair, and the tree stage's placement
estimate +312.9 ps, but that was the slack of one endpoint at the slow
corner only. A second probe (the same global route, 2 threads) read the
worst path of the design before any repair at -653.4 ps, so the loss comes
from the routes themselves and not from the stage's repair_design::

    u_recursion/scale_digits[0]  ->  u_recursion/scale_sum[0][12]   slow corner

                                   placement estimate   global route
    register QN load (fF)                     12.8           35.7
    QN slew / wire delay (ps)          168.3 / 13.2    470.7 / 94.4
    place8820 load (fF), 16 loads             25.1           52.1
    slack (ps)                               +37.7         -653.4

The layers' capacitance per um differs little (0.15 to 0.19 fF/um on M2 to
M7), so these nets are routed two to three times longer than their placement
estimate. The router's total of 1,052,714 um stands against 754,049 um of
half-perimeter wire after the tree, and its log shows extra iterations to
remove overflow, so it detoured nets out of crowded regions that the final
report, with no overflow left, does not show. Where those regions lie is not
yet known.

Not checked: port skew at both corners and clock-pin slew. Hold on the input
ports still takes two delay cells on most bits, as in cts-top-10.
